// Vectoring CORDIC phase

module cordic_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] i_in,
  input  logic [15:0] q_in,
  input  logic        start_in,
  output logic [15:0] phase,
  output logic        start_out
);

  // One iteration per stage after the quadrant stage
  // Iteration 15 adds an angle of zero, so it has no stage.
  localparam int STAGES = 15;
  localparam int LATENCY = STAGES + 1;

  // Arctangent of 2^-i in units of 2^-16 turn
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic signed [19:0] x_in;
  logic signed [19:0] y_in;
  logic signed [19:0] x [STAGES+1];
  logic signed [19:0] y [STAGES+1];
  logic [15:0]        z [STAGES+1];
  logic [LATENCY-1:0] start_delay;

  assign x_in = {{2{i_in[15]}}, i_in, 2'b00};
  assign y_in = {{2{q_in[15]}}, q_in, 2'b00};

  // Fold the left half plane
  // The stages hold no state from one sample to the next, so only the start mark is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else if (x_in < 0) begin
      x[0] <= -x_in;
      y[0] <= -y_in;
      z[0] <= 16'h8000;
    end else begin
      x[0] <= x_in;
      y[0] <= y_in;
      z[0] <= 16'h0000;
    end
  end

  // Rotate toward the x axis
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int SHIFT = stage - 1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x[stage] <= '0;
        y[stage] <= '0;
        z[stage] <= '0;
      end else if (y[stage-1] >= 0) begin
        x[stage] <= x[stage-1] + (y[stage-1] >>> SHIFT);
        y[stage] <= y[stage-1] - (x[stage-1] >>> SHIFT);
        z[stage] <= z[stage-1] + atan_step(SHIFT);
      end else begin
        x[stage] <= x[stage-1] - (y[stage-1] >>> SHIFT);
        y[stage] <= y[stage-1] + (x[stage-1] >>> SHIFT);
        z[stage] <= z[stage-1] - atan_step(SHIFT);
      end
    end
  end

  assign phase = z[STAGES];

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
