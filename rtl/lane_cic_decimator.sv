// Lane CIC decimator

module lane_cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic signed [17:0] sample_i,
  input  logic signed [17:0] sample_q,
  input  logic               start_in,
  output logic signed [17:0] decimated_i,
  output logic signed [17:0] decimated_q,
  output logic               decimated_strobe
);

  logic        input_active;
  logic [17:0] input_i;
  logic [17:0] input_q;
  logic [37:0] integrator_i [4];
  logic [37:0] integrator_q [4];
  logic [2:0]  start_delayed;
  logic [4:0]  phase;
  logic        active;
  logic        decimate;
  logic [3:1]  comb_step;
  logic        comb_enable;
  logic        comb_clock;
  logic [37:0] operand_i;
  logic [37:0] operand_q;
  logic [37:0] history_i [4];
  logic [37:0] history_q [4];
  logic [37:0] work_i;
  logic [37:0] work_q;

  // Take samples from the stream start on
  // The rotator pipeline is not cleared, so this also blocks what it
  // still holds from before a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_active <= 1'b0;
    end else if (clear) begin
      input_active <= 1'b0;
    end else begin
      input_active <= input_active | start_in;
    end
  end

  assign input_i = (input_active | start_in) ? sample_i : 18'd0;
  assign input_q = (input_active | start_in) ? sample_q : 18'd0;

  // Integrate at the full rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        integrator_i[k] <= '0;
        integrator_q[k] <= '0;
      end
    end else if (clear) begin
      for (int k = 0; k < 4; k++) begin
        integrator_i[k] <= '0;
        integrator_q[k] <= '0;
      end
    end else begin
      integrator_i[0] <= integrator_i[0] + {{20{input_i[17]}}, input_i};
      integrator_q[0] <= integrator_q[0] + {{20{input_q[17]}}, input_q};
      for (int k = 1; k < 4; k++) begin
        integrator_i[k] <= integrator_i[k] + integrator_i[k - 1];
        integrator_q[k] <= integrator_q[k] + integrator_q[k - 1];
      end
    end
  end

  // Track the sample index at the last integrator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= '0;
      phase <= '0;
      active <= 1'b0;
    end else if (clear) begin
      start_delayed <= '0;
      phase <= '0;
      active <= 1'b0;
    end else begin
      start_delayed <= {start_delayed[1:0], start_in};
      phase <= start_delayed[2] ? 5'd0 : phase + 5'd1;
      active <= active | start_delayed[2];
    end
  end

  assign decimate = active && phase == 5'd31;

  // Sequence the four comb steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step <= '0;
      decimated_strobe <= 1'b0;
    end else if (clear) begin
      comb_step <= '0;
      decimated_strobe <= 1'b0;
    end else begin
      comb_step <= {comb_step[2:1], decimate};
      decimated_strobe <= comb_step[3];
    end
  end

  assign comb_enable = decimate | (|comb_step) | clear;

  clock_gate u_comb_clock_gate (
    .clk         (clk),
    .enable      (comb_enable),
    .test_enable (scan_en),
    .gclk        (comb_clock)
  );

  // Run the combs serially through one subtractor per channel
  // The history registers rotate by one place per step, so each step
  // subtracts the delayed value of its own comb stage.
  assign operand_i = decimate ? integrator_i[3] : work_i;
  assign operand_q = decimate ? integrator_q[3] : work_q;

  always_ff @(posedge comb_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      work_i <= '0;
      work_q <= '0;
    end else if (clear) begin
      for (int k = 0; k < 4; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      work_i <= '0;
      work_q <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        history_i[k] <= history_i[k + 1];
        history_q[k] <= history_q[k + 1];
      end
      history_i[3] <= operand_i;
      history_q[3] <= operand_q;
      work_i <= operand_i - history_i[0];
      work_q <= operand_q - history_q[0];
    end
  end

  // Drop the CIC gain of 2^20
  assign decimated_i = work_i[37:20];
  assign decimated_q = work_q[37:20];

endmodule
