// Sweep overrange flags

module overrange_flags (
  input  logic clk,
  input  logic rst_n,
  input  logic sample_start,
  input  logic running,
  input  logic main_ovr,
  input  logic aux_ovr,
  output logic main_ovr_sticky,
  output logic aux_ovr_sticky
);

  // Restart at the first word of a sweep and collect every word read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_ovr_sticky <= 1'b0;
      aux_ovr_sticky <= 1'b0;
    end else if (sample_start) begin
      main_ovr_sticky <= main_ovr;
      aux_ovr_sticky <= aux_ovr;
    end else if (running) begin
      main_ovr_sticky <= main_ovr_sticky | main_ovr;
      aux_ovr_sticky <= aux_ovr_sticky | aux_ovr;
    end
  end

endmodule
