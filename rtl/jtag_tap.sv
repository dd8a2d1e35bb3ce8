// JTAG test access port

module jtag_tap #(
  parameter int NUM_MACROS = 9
) (
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic [36:0]           boundary_input,
  input  logic [11:0]           boundary_core,
  output logic [11:0]           boundary_update,
  output logic                  extest,
  input  logic                  tck_core_rst_n,
  output logic                  bist_request_toggle,
  output logic [NUM_MACROS-1:0] bist_mask,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_pass,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  localparam int BOUNDARY_LENGTH = 49;
  localparam int CONTROL_LENGTH = NUM_MACROS + 1;
  localparam int STATUS_LENGTH = NUM_MACROS + 4;
  localparam logic [31:0] IDENTIFIER = 32'h14E50001;

  // Instruction codes
  localparam logic [3:0] INSTRUCTION_EXTEST = 4'b0000;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SAMPLE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

  // Controller states in the encoding of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  // Advance the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift the instruction register
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0000;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  logic [3:0] instruction;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      extest <= (instruction_shift == INSTRUCTION_EXTEST);
    end
  end

  // Decode the data register
  logic select_boundary;
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_bypass;

  assign select_boundary = (instruction == INSTRUCTION_EXTEST) | (instruction == INSTRUCTION_SAMPLE);
  assign select_idcode = (instruction == INSTRUCTION_IDCODE);
  assign select_control = (instruction == INSTRUCTION_MBIST_CTRL);
  assign select_status = (instruction == INSTRUCTION_MBIST_STATUS);
  assign select_bypass = ~(select_boundary | select_idcode | select_control | select_status);

  logic capture_dr;
  logic shift_dr;

  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr = (state == SHIFT_DR);

  // Bypass register
  logic bypass_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && capture_dr) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && shift_dr) begin
      bypass_shift <= tdi;
    end
  end

  // Identification register
  logic [31:0] idcode_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= 32'd0;
    end else if (select_idcode && capture_dr) begin
      idcode_shift <= IDENTIFIER;
    end else if (select_idcode && shift_dr) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // Boundary-scan register
  logic [BOUNDARY_LENGTH-1:0] boundary_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_shift <= '0;
    end else if (select_boundary && capture_dr) begin
      boundary_shift <= {boundary_input, boundary_core};
    end else if (select_boundary && shift_dr) begin
      boundary_shift <= {tdi, boundary_shift[BOUNDARY_LENGTH-1:1]};
    end
  end

  // Update the output cells on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_update <= 12'd0;
    end else if (select_boundary && state == UPDATE_DR) begin
      boundary_update <= boundary_shift[11:0];
    end
  end

  // MBIST control register
  logic [CONTROL_LENGTH-1:0] control_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control_shift <= '0;
    end else if (select_control && capture_dr) begin
      control_shift <= {1'b0, bist_mask};
    end else if (select_control && shift_dr) begin
      control_shift <= {tdi, control_shift[CONTROL_LENGTH-1:1]};
    end
  end

  // Store the mask and toggle the request
  // This stage belongs to the core reset, so TRST leaves a requested run alone.
  logic control_update;

  assign control_update = select_control & (state == UPDATE_DR) & control_shift[CONTROL_LENGTH-1];

  always_ff @(negedge tck or negedge tck_core_rst_n) begin
    if (!tck_core_rst_n) begin
      bist_mask <= '0;
      bist_request_toggle <= 1'b0;
    end else if (control_update) begin
      bist_mask <= control_shift[NUM_MACROS-1:0];
      bist_request_toggle <= ~bist_request_toggle;
    end
  end

  // Synchronise the engine status
  logic busy_synced;
  logic done_synced;

  sync_2ff u_sync_busy (
    .clk   (tck),
    .rst_n (tck_core_rst_n),
    .d     (bist_busy),
    .q     (busy_synced)
  );

  sync_2ff u_sync_done (
    .clk   (tck),
    .rst_n (tck_core_rst_n),
    .d     (bist_done),
    .q     (done_synced)
  );

  // Mark the core side out of reset
  logic core_ready;

  always_ff @(posedge tck or negedge tck_core_rst_n) begin
    if (!tck_core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Sample pass and fail while done is seen
  logic                  pass_sampled;
  logic [NUM_MACROS-1:0] fail_sampled;

  always_ff @(posedge tck or negedge tck_core_rst_n) begin
    if (!tck_core_rst_n) begin
      pass_sampled <= 1'b0;
      fail_sampled <= '0;
    end else if (done_synced) begin
      pass_sampled <= bist_pass;
      fail_sampled <= bist_fail;
    end else begin
      pass_sampled <= 1'b0;
      fail_sampled <= '0;
    end
  end

  // MBIST status register
  logic [STATUS_LENGTH-1:0] status_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_shift <= '0;
    end else if (select_status && capture_dr) begin
      status_shift <= {~core_ready, busy_synced, done_synced, pass_sampled, fail_sampled};
    end else if (select_status && shift_dr) begin
      status_shift <= {tdi, status_shift[STATUS_LENGTH-1:1]};
    end
  end

  // Select the serial output
  logic serial_output;

  assign serial_output = (select_bypass & bypass_shift)
                       | (select_idcode & idcode_shift[0])
                       | (select_boundary & boundary_shift[0])
                       | (select_control & control_shift[0])
                       | (select_status & status_shift[0]);

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= serial_output;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
