// Sweep overrange flags

module overrange_flags (
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_begin,
  input  logic running,
  input  logic main_ovr,
  input  logic aux_ovr,
  output logic main_ovr_sticky,
  output logic aux_ovr_sticky
);

  // Clear as the sweep starts running and collect every word read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_ovr_sticky <= 1'b0;
      aux_ovr_sticky <= 1'b0;
    end else if (sweep_begin) begin
      main_ovr_sticky <= 1'b0;
      aux_ovr_sticky <= 1'b0;
    end else if (running) begin
      main_ovr_sticky <= main_ovr_sticky | main_ovr;
      aux_ovr_sticky <= aux_ovr_sticky | aux_ovr;
    end
  end

endmodule
