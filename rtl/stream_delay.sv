// Stream delay line

module stream_delay #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  // Shift the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        stage[index] <= '0;
      end
    end else if (clear) begin
      for (int index = 0; index < DEPTH; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= data_in;
      for (int index = 1; index < DEPTH; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule
