// Memory BIST engine

module mbist #(
  parameter int LANES = 3,
  localparam int NUM_MACROS = 6 + LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_toggle,
  input  logic [NUM_MACROS-1:0] mask,
  output logic                  busy,
  output logic                  done,
  output logic                  pass,
  output logic [NUM_MACROS-1:0] fail,
  output logic [NUM_MACROS-1:0] bist_select,
  output logic [NUM_MACROS-1:0] bist_men,
  output logic [NUM_MACROS-1:0] bist_a_men,
  output logic [NUM_MACROS-1:0] bist_b_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [9:0]            bist_address,
  output logic [63:0]           bist_data,
  output logic [NUM_MACROS-1:0] bist_check,
  output logic [63:0]           bist_expect,
  output logic                  bist_clear,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // Macro index order
  localparam int FIRST_LANE = 4;
  localparam int MAIN_DELAY = 4 + LANES;

  // Address ranges in words
  localparam logic [10:0] HISTORY_WORDS = 11'd1024;
  localparam logic [10:0] TWO_PORT_WORDS = 11'd256;
  localparam logic [10:0] OUTPUT_WORDS = 11'd512;

  function automatic logic [10:0] macro_words(int index);
    if (index < FIRST_LANE) begin
      return HISTORY_WORDS;
    end
    if (index <= MAIN_DELAY) begin
      return TWO_PORT_WORDS;
    end
    return OUTPUT_WORDS;
  endfunction

  // Synchronise the request toggle
  logic toggle_synced;
  logic toggle_seen;
  logic request;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  // Ignore a request that arrives while a run is busy
  assign request = (toggle_synced ^ toggle_seen) & ~busy;

  // Run phases
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    MARCH,
    TAIL
  } phase_t;

  phase_t phase;

  // Sequencer position
  logic       background;
  logic [2:0] element;
  logic       operation;
  logic [9:0] address;
  logic [2:0] tail_count;

  // Decode the March C- element
  logic element_down;
  logic element_single;
  logic operation_write;
  logic operation_invert;
  logic last_operation;
  logic last_address;
  logic last_element;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_single = (element == 3'd0) | (element == 3'd5);
  assign operation_write = (element == 3'd0) | operation;
  assign operation_invert = (((element == 3'd1) | (element == 3'd3)) & operation) | (((element == 3'd2) | (element == 3'd4)) & ~operation);
  assign last_operation = element_single | operation;
  assign last_address = element_down ? (address == 10'd0) : (address == 10'd1023);
  assign last_element = (element == 3'd5);

  // Step the run
  logic [NUM_MACROS-1:0] mask_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      mask_captured <= '0;
      bist_select <= '0;
      bist_clear <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      operation <= 1'b0;
      address <= 10'd0;
      tail_count <= 3'd0;
    end else begin
      bist_clear <= 1'b0;
      case (phase)
        IDLE: begin
          if (request) begin
            phase <= SELECT;
            busy <= 1'b1;
            done <= 1'b0;
            mask_captured <= mask;
            bist_select <= mask;
            bist_clear <= 1'b1;
          end
        end

        // Give the wrappers one cycle to raise BIST_EN before the first access
        SELECT: begin
          phase <= MARCH;
          background <= 1'b0;
          element <= 3'd0;
          operation <= 1'b0;
          address <= 10'd0;
        end

        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else if (!last_address) begin
            operation <= 1'b0;
            address <= element_down ? address - 10'd1 : address + 10'd1;
          end else if (!last_element) begin
            operation <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? 10'd1023 : 10'd0;
          end else if (!background) begin
            operation <= 1'b0;
            element <= 3'd0;
            background <= 1'b1;
            address <= 10'd0;
          end else begin
            phase <= TAIL;
            tail_count <= 3'd0;
          end
        end

        // Keep two idle cycles before the select falls, then collect the flags
        TAIL: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == 3'd2) begin
            bist_select <= '0;
          end
          if (tail_count == 3'd4) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= bist_fail & mask_captured;
            pass <= ~|(bist_fail & mask_captured);
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Form the background pattern
  // Checkerboard bits alternate with the bit index and flip with the address LSB.
  logic pattern_even;
  logic pattern_odd;

  assign pattern_even = (background & ~address[0]) ^ operation_invert;
  assign pattern_odd = (background & address[0]) ^ operation_invert;

  // Register the access controls
  logic                  access;
  logic [NUM_MACROS-1:0] macro_access;
  logic                  data_even;
  logic                  data_odd;

  assign access = (phase == MARCH);

  for (genvar index = 0; index < NUM_MACROS; index++) begin : gen_macro_access
    assign macro_access[index] = access & mask_captured[index] & ({1'b0, address} < macro_words(index));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_a_men <= '0;
      bist_b_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_address <= 10'd0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else begin
      bist_men <= macro_access;
      bist_a_men <= macro_access & {NUM_MACROS{operation_write}};
      bist_b_men <= macro_access & {NUM_MACROS{~operation_write}};
      bist_wen <= access & operation_write;
      bist_ren <= access & ~operation_write;
      bist_address <= address;
      data_even <= pattern_even;
      data_odd <= pattern_odd;
    end
  end

  assign bist_data = {32{data_odd, data_even}};

  // Delay the compare to the wrapper's read register
  logic [NUM_MACROS-1:0] check_delayed;
  logic                  expect_even_delayed;
  logic                  expect_odd_delayed;
  logic                  expect_even;
  logic                  expect_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delayed <= '0;
      expect_even_delayed <= 1'b0;
      expect_odd_delayed <= 1'b0;
      bist_check <= '0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      check_delayed <= bist_b_men;
      expect_even_delayed <= data_even;
      expect_odd_delayed <= data_odd;
      bist_check <= check_delayed;
      expect_even <= expect_even_delayed;
      expect_odd <= expect_odd_delayed;
    end
  end

  assign bist_expect = {32{expect_odd, expect_even}};

endmodule
