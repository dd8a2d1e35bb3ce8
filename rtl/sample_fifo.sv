// ADC to core sample FIFO

module sample_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [29:0] write_data,
  input  logic        read_run,
  input  logic        read_flush,
  output logic        ready,
  output logic [29:0] read_data,
  output logic        overflow,
  output logic        underflow
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = 5;
  localparam logic [POINTER_WIDTH-1:0] START_LEVEL = 5'd6;

  logic                     write_reset_request_n;
  logic                     write_reset_n;

  logic [DEPTH-1:0][29:0]   memory;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     full;
  logic                     overflow_sticky;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] write_pointer_synced;
  logic [POINTER_WIDTH-1:0] level;
  logic                     empty;
  logic                     flush_settle;

  // Reset the write side on its domain reset or a flush
  assign write_reset_request_n = write_rst_n & ~flush;

  reset_sync u_write_reset_sync (
    .clk       (write_clk),
    .rst_n_in  (write_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (write_reset_n)
  );

  // Write side

  sync_2ff #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_reset_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_pointer_next = write_pointer + 1'b1;

  // Advance the write pointer unless full
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_sticky <= 1'b0;
    end else if (full) begin
      overflow_sticky <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Store the word
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      memory <= '0;
    end else if (!full) begin
      memory[write_pointer[3:0]] <= write_data;
    end
  end

  // Read side

  sync_2ff #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_2ff u_overflow_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (overflow_sticky),
    .q     (overflow)
  );

  // Convert the synchronized pointer to binary
  always_comb begin
    write_pointer_synced[POINTER_WIDTH-1] = write_gray_synced[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      write_pointer_synced[i] = write_pointer_synced[i+1] ^ write_gray_synced[i];
    end
  end

  assign level = write_pointer_synced - read_pointer;
  assign empty = write_gray_synced == read_gray;
  assign read_pointer_next = read_pointer + 1'b1;

  // Ignore the level for a cycle after a flush
  // The pointer synchroniser's second stage can still hold a word taken while the write pointer
  // was reset.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      flush_settle <= 1'b0;
    end else begin
      flush_settle <= read_flush;
    end
  end

  // Hold off reading until the start level is reached
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      ready <= 1'b0;
    end else if (read_flush) begin
      ready <= 1'b0;
    end else if (!flush_settle && level >= START_LEVEL) begin
      ready <= 1'b1;
    end
  end

  // Read one word a cycle, repeating the last word when empty
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_data <= '0;
      underflow <= 1'b0;
    end else if (read_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      underflow <= 1'b0;
    end else if (read_run && empty) begin
      underflow <= 1'b1;
    end else if (read_run) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_data <= memory[read_pointer[3:0]];
    end
  end

endmodule
