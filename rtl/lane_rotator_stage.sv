// Rotation CORDIC stage

module lane_rotator_stage #(
  parameter int FIRST = 1,
  parameter int COUNT = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic signed [15:0] z_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic signed [15:0] z_out
);

  // Arctangent of 2^-i in units of 2 pi / 65536
  function automatic int arctangent(int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  // Width of the residual angle after i iterations
  // An exhaustive run over all 16384 angles bounds it to 14 bits after one
  // iteration and 16 - i bits after i >= 2, so the narrower adders are exact.
  function automatic int angle_width(int i);
    if (i <= 1) begin
      return 14;
    end
    return 16 - i;
  endfunction

  localparam int OUT_WIDTH = angle_width(FIRST + COUNT);

  logic signed [17:0] x [COUNT + 1];
  logic signed [17:0] y [COUNT + 1];
  logic signed [15:0] z [COUNT + 1];
  logic [OUT_WIDTH-1:0] z_register;

  assign x[0] = x_in;
  assign y[0] = y_in;
  assign z[0] = z_in;

  // Rotate towards zero residual angle
  for (genvar n = 0; n < COUNT; n++) begin : step
    localparam int SHIFT = FIRST + n;
    localparam int WIDTH = angle_width(SHIFT);
    localparam logic signed [WIDTH-1:0] ANGLE = WIDTH'(arctangent(SHIFT));

    logic                    clockwise;
    logic signed [WIDTH-1:0] angle;
    logic signed [WIDTH-1:0] angle_next;

    assign clockwise = z[n][15];
    assign angle = z[n][WIDTH-1:0];
    assign angle_next = clockwise ? angle + ANGLE : angle - ANGLE;
    assign x[n + 1] = clockwise ? x[n] + (y[n] >>> SHIFT) : x[n] - (y[n] >>> SHIFT);
    assign y[n + 1] = clockwise ? y[n] - (x[n] >>> SHIFT) : y[n] + (x[n] >>> SHIFT);
    assign z[n + 1] = 16'(angle_next);
  end

  // Stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
      z_register <= '0;
    end else begin
      x_out <= x[COUNT];
      y_out <= y[COUNT];
      z_register <= z[COUNT][OUT_WIDTH-1:0];
    end
  end

  assign z_out = 16'(signed'(z_register));

endmodule
