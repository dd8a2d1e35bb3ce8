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

  logic signed [17:0] wide;
  logic signed [17:0] narrow;
  logic signed [17:0] wide_negated;
  logic signed [17:0] narrow_negated;
  logic               x_negative;
  logic               y_negative;
  logic               wide_x;
  logic signed [17:0] x_wide;
  logic signed [17:0] x_narrow;
  logic signed [17:0] y_wide;
  logic signed [17:0] y_narrow;
  logic signed [17:0] x_second;
  logic signed [17:0] y_second;
  logic [13:0]        z_clockwise;
  logic [13:0]        z_counterclockwise;
  logic [13:0]        z_second;
  logic [13:0]        z_register;
  logic signed [17:0] x_stage [LATENCY];
  logic signed [17:0] y_stage [LATENCY];
  logic signed [15:0] z_stage [LATENCY];
  logic [LATENCY-1:0] start_delayed;

  // Form the four values of x and y after iteration 1
  // Iteration 0 leaves x and y at plus or minus 4 m for the main sample m,
  // and iteration 1 adds or subtracts half of that, so each ends at 6 m or
  // 2 m with a sign. The angle only selects among them, which keeps the
  // angle adder out of the iteration 1 carry chain.
  assign wide = 18'(signed'(sample)) * 18'sd6;
  assign narrow = 18'(signed'(sample)) <<< 1;
  assign wide_negated = -wide;
  assign narrow_negated = -narrow;

  // Select by quadrant and turn
  assign x_negative = angle[15] ^ angle[14];
  assign y_negative = angle[15];
  assign wide_x = angle[13] ~^ angle[14];
  assign x_wide = x_negative ? wide_negated : wide;
  assign x_narrow = x_negative ? narrow_negated : narrow;
  assign y_wide = y_negative ? wide_negated : wide;
  assign y_narrow = y_negative ? narrow_negated : narrow;
  assign x_second = wide_x ? x_wide : x_narrow;
  assign y_second = wide_x ? y_narrow : y_wide;

  // Step the residual angle of iteration 1
  // After iteration 0 the 14-bit residual is the angle with bit 13 inverted,
  // so iteration 1 adds 8192 + 4836 or 8192 - 4836 to the low angle bits.
  assign z_clockwise = angle[13:0] + 14'd13028;
  assign z_counterclockwise = angle[13:0] + 14'd3356;
  assign z_second = angle[13] ? z_counterclockwise : z_clockwise;

  // Register iteration 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_stage[0] <= '0;
      y_stage[0] <= '0;
      z_register <= '0;
    end else begin
      x_stage[0] <= x_second;
      y_stage[0] <= y_second;
      z_register <= z_second;
    end
  end

  assign z_stage[0] = 16'(signed'(z_register));

  // Iterations 2 to 13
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
