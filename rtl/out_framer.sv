// Output byte framer

module out_framer #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_all,
  input  logic        read_slot,
  output logic        read_request,
  output logic [7:0]  read_word,
  input  logic [31:0] read_data,
  input  logic        frame_ready,
  input  logic [7:0]  frame_sweep,
  input  logic [7:0]  frame_first,
  input  logic [3:0]  frame_status,
  output logic        frame_start,
  output logic [15:0] frame_count,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        out_valid
);

  localparam int SAMPLES = 256 / LANES;
  localparam logic [7:0] LAST_WORD = 8'(LANES * SAMPLES - 1);

  // Request one word per read slot
  logic       requesting;
  logic [7:0] word_index;

  assign frame_start = read_slot & ~requesting & frame_ready & ~clear_all;
  assign read_request = read_slot & requesting;
  assign read_word = word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      word_index <= 8'd0;
    end else if (clear_all) begin
      requesting <= 1'b0;
      word_index <= 8'd0;
    end else if (frame_start) begin
      requesting <= 1'b1;
      word_index <= 8'd0;
    end else if (read_request) begin
      word_index <= word_index + 8'd1;
      if (word_index == LAST_WORD) begin
        requesting <= 1'b0;
      end
    end
  end

  // Form the header
  logic [31:0] header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      header <= 32'd0;
    end else if (frame_start) begin
      frame_count <= frame_count + 16'd1;
      header <= {frame_count[7:0], frame_sweep, frame_first, 4'd0, frame_status};
    end
  end

  // Follow each slot to the read register
  // A word read in the cycle after its slot is held by the memory wrapper two
  // cycles later. The header takes the same path so that its bytes line up.
  logic [2:0] word_valid;
  logic [2:0] word_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 3'd0;
      word_header <= 3'd0;
    end else if (clear_all) begin
      word_valid <= 3'd0;
      word_header <= 3'd0;
    end else begin
      word_valid <= {word_valid[1:0], frame_start | read_request};
      word_header <= {word_header[1:0], frame_start};
    end
  end

  // Hold the word and send it most significant byte first
  logic [31:0] hold;
  logic [2:0]  bytes_left;
  logic        hold_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 32'd0;
      bytes_left <= 3'd0;
      hold_header <= 1'b0;
    end else if (clear_all) begin
      hold <= 32'd0;
      bytes_left <= 3'd0;
      hold_header <= 1'b0;
    end else if (word_valid[2]) begin
      hold <= word_header[2] ? header : read_data;
      bytes_left <= 3'd4;
      hold_header <= word_header[2];
    end else if (bytes_left != 3'd0) begin
      hold <= {hold[23:0], 8'd0};
      bytes_left <= bytes_left - 3'd1;
      hold_header <= 1'b0;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear_all || bytes_left == 3'd0) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_data <= hold[31:24];
      out_frame <= hold_header;
      out_valid <= 1'b1;
    end
  end

endmodule
