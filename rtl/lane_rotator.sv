// Lane rotator

module lane_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [15:0]        angle,
  input  logic [13:0]        sample,
  input  logic               start_in,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q,
  output logic               start_out
);

  localparam int LATENCY = 7;

  logic signed [17:0] scaled;
  logic signed [17:0] negated;
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic signed [15:0] z_first;
  logic signed [17:0] x_stage [LATENCY];
  logic signed [17:0] y_stage [LATENCY];
  logic signed [15:0] z_stage [LATENCY];
  logic [LATENCY-1:0] start_delayed;

  // Scale the main sample by four
  assign scaled = {{2{sample[13]}}, sample, 2'b00};
  assign negated = -scaled;

  // Map the quadrant and do iteration 0
  // The angle below the quadrant is never negative, so iteration 0 always
  // turns the same way and only sets the signs of x and y.
  assign x_first = (angle[15] ^ angle[14]) ? negated : scaled;
  assign y_first = angle[15] ? negated : scaled;
  assign z_first = 16'(signed'({~angle[13], angle[12:0]}));

  // Iterations 1 to 13
  lane_rotator_stage #(.FIRST(1), .COUNT(1)) u_stage_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .x_in  (x_first),
    .y_in  (y_first),
    .z_in  (z_first),
    .x_out (x_stage[0]),
    .y_out (y_stage[0]),
    .z_out (z_stage[0])
  );

  for (genvar s = 1; s < LATENCY; s++) begin : stage
    lane_rotator_stage #(.FIRST(2 * s), .COUNT(2)) u_stage (
      .clk   (clk),
      .rst_n (rst_n),
      .x_in  (x_stage[s - 1]),
      .y_in  (y_stage[s - 1]),
      .z_in  (z_stage[s - 1]),
      .x_out (x_stage[s]),
      .y_out (y_stage[s]),
      .z_out (z_stage[s])
    );
  end

  assign rotated_i = x_stage[LATENCY - 1];
  assign rotated_q = y_stage[LATENCY - 1];

  // Carry the stream start along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= '0;
    end else if (clear) begin
      start_delayed <= '0;
    end else begin
      start_delayed <= {start_delayed[LATENCY-2:0], start_in};
    end
  end

  assign start_out = start_delayed[LATENCY-1];

endmodule
