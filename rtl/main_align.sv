// Main-channel delay

module main_align #(
  parameter int DELAY = 327
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [13:0] main,
  input  logic        start_in,
  output logic [13:0] main_out,
  output logic        start_out,

  input  logic        bist_select,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [7:0]  bist_a_address,
  input  logic [31:0] bist_a_data,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_address,
  input  logic        bist_check,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int GROUP_DELAY = 285;
  // DELAY must lie in 287..516: the start mark needs a count above zero, and above 516 a word
  // is overwritten before it is read.
  localparam int COUNT_WIDTH = 10;
  localparam logic [COUNT_WIDTH-1:0] OUTPUT_COUNT = COUNT_WIDTH'(DELAY - 1);
  localparam logic [COUNT_WIDTH-1:0] START_COUNT = COUNT_WIDTH'(DELAY - GROUP_DELAY - 1);

  // Start the read index so that each sample pair is read three cycles before its first output
  localparam logic [8:0] READ_INDEX_START = 9'(4 - DELAY);

  logic [COUNT_WIDTH-1:0] elapsed;
  logic                   active;
  logic [13:0]            main_input;
  logic                   input_valid;
  logic [8:0]             write_index;
  logic [13:0]            even_sample;
  logic [8:0]             read_index;
  logic                   write_enable;
  logic [31:0]            write_data;
  logic                   read_enable;
  logic [31:0]            read_data;

  // Count cycles since the sweep start up to the first output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
      start_out <= 1'b0;
    end else if (clear) begin
      elapsed <= '0;
      start_out <= 1'b0;
    end else begin
      start_out <= elapsed == START_COUNT;
      if (start_in) begin
        elapsed <= COUNT_WIDTH'(1);
      end else if (elapsed != '0 && elapsed != OUTPUT_COUNT) begin
        elapsed <= elapsed + 1'b1;
      end
    end
  end

  assign active = elapsed != '0;

  // Register the input sample with its index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_input <= '0;
      input_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
    end else if (clear) begin
      main_input <= '0;
      input_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      main_input <= main;
      input_valid <= start_in || active;
      if (start_in) begin
        write_index <= '0;
        read_index <= READ_INDEX_START;
      end else begin
        write_index <= write_index + 1'b1;
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Hold the even sample until its odd partner arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else if (clear) begin
      even_sample <= '0;
    end else if (!write_index[0]) begin
      even_sample <= main_input;
    end
  end

  // Write sample pairs, read each pair three cycles before its first output
  // The read data leaves the macro wrapper's read register two cycles after the read, and
  // main_out registers it a cycle later.
  assign write_enable = input_valid && write_index[0];
  assign write_data = {2'b00, main_input, 2'b00, even_sample};
  assign read_enable = active && !read_index[0];

  sram_2p_256x32 u_delay_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_enable   (write_enable),
    .write_address  (write_index[8:1]),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_index[8:1]),
    .read_data      (read_data),
    .bist_select    (bist_select),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_b_men     (bist_b_men),
    .bist_b_ren     (bist_b_ren),
    .bist_b_address (bist_b_address),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Select the half and read words from before the sweep as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_out <= '0;
    end else if (clear) begin
      main_out <= '0;
    end else if (elapsed != OUTPUT_COUNT) begin
      main_out <= '0;
    end else if (read_index[0]) begin
      main_out <= read_data[29:16];
    end else begin
      main_out <= read_data[13:0];
    end
  end

endmodule
