// Phase unwrap and ramp removal

module phase_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] phase,
  input  logic        start_in,
  input  logic [31:0] ramp_rate,
  output logic [15:0] increment,
  output logic        start_out
);

  localparam int LATENCY = 3;
  localparam logic [9:0] SETTLE_INDEX = 10'd640;
  localparam logic [9:0] RAMP_INDEX = 10'd641;

  logic        input_active;
  logic        input_valid;
  logic [15:0] phase_previous;
  logic [15:0] delta;
  logic [9:0]  index;
  logic [31:0] unwrapped;
  logic [31:0] unwrapped_next;
  logic [47:0] ramp;
  logic        ramp_running;
  logic [LATENCY-1:0] start_delay;

  // Ignore the input until the sweep starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_active <= 1'b0;
    end else if (clear) begin
      input_active <= 1'b0;
    end else if (start_in) begin
      input_active <= 1'b1;
    end
  end

  assign input_valid = start_in || input_active;

  // Take the phase step and count samples up to the ramp start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_previous <= '0;
      delta <= '0;
      index <= '0;
    end else if (clear) begin
      phase_previous <= '0;
      delta <= '0;
      index <= '0;
    end else if (input_valid) begin
      phase_previous <= phase;
      delta <= phase - phase_previous;
      if (start_in) begin
        index <= '0;
      end else if (index != RAMP_INDEX) begin
        index <= index + 1'b1;
      end
    end
  end

  assign unwrapped_next = unwrapped + {{16{delta[15]}}, delta};

  // Accumulate the unwrapped phase and step the ramp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
      ramp <= '0;
      ramp_running <= 1'b0;
    end else if (clear) begin
      unwrapped <= '0;
      ramp <= '0;
      ramp_running <= 1'b0;
    end else begin
      unwrapped <= unwrapped_next;
      ramp_running <= index == RAMP_INDEX;
      if (index == SETTLE_INDEX) begin
        ramp <= {unwrapped_next, 16'h0000};
      end else if (index == RAMP_INDEX) begin
        ramp <= ramp + {{16{ramp_rate[31]}}, ramp_rate};
      end
    end
  end

  // Remove the ramp once it runs
  // Only bits 15:0 of the difference are kept, so synthesis trims the upper half of the
  // unwrapped phase and the top 16 bits of the ramp.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (clear) begin
      increment <= '0;
    end else if (ramp_running) begin
      increment <= 16'(unwrapped - ramp[47:16]);
    end else begin
      increment <= '0;
    end
  end

  // Carry the start mark along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else if (clear) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[LATENCY-2:0], start_in};
    end
  end

  assign start_out = start_delay[LATENCY-1];

endmodule
