// Nokoue-PNC top-level testbench
module nokoue_pnc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Specification constants
  localparam logic [31:0] INVALID = 32'h8000_8000;
  localparam logic [31:0] ID_BASE = 32'h4E50_4300;
  localparam logic [31:0] IDCODE = 32'h14E5_0001;
  localparam realtime CORE_RESET_LENGTH = 100.0;
  localparam realtime TAP_RESET_LENGTH = 40.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime REGISTER_SETTLE = 1200.0;

  // Register map
  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_N0 = 8'h01;
  localparam int ADDRESS_FRAC = 8'h02;
  localparam int ADDRESS_RAMP_RATE = 8'h03;
  localparam int ADDRESS_STATUS = 8'h04;
  localparam int ADDRESS_COUNTS = 8'h05;

  // STATUS bits (also used as masks: 0x10 running, 0x20 BIST busy, 0x40 sweep_bad)
  localparam int STATUS_OVERFLOW = 0;
  localparam int STATUS_UNDERFLOW = 1;

  // TAP instructions
  localparam bit [3:0] IR_EXTEST = 4'b0000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SAMPLE = 4'b0010;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam int BSR_LENGTH = 49;

  // Sample checking modes
  localparam int MODE_CLEAN = 0;
  localparam int MODE_ERROR = 1;
  localparam int MODE_VALIDITY = 2;
  localparam int MODE_ALL_INVALID = 3;

  // ADC driver modes
  localparam int DRIVE_STREAM = 0;
  localparam int DRIVE_RANDOM = 1;
  localparam int DRIVE_MANUAL = 2;

  // Case storage
  localparam int SLOTS = 6;
  localparam int ADC_DEPTH = 65536;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int LANE_LIMIT = 5;
  localparam int REGISTER_DEPTH = 64;
  localparam int RECORDS = 128;
  localparam int FRAME_LOG = 1024;

  // Pins
  logic clk_core;
  logic adc_clk;
  logic jtag_tck;
  logic [13:0] adc_main_data;
  logic adc_main_ovr;
  logic [13:0] adc_aux_data;
  logic adc_aux_ovr;
  logic rst_n;
  logic sweep_start;
  logic jtag_trst_n;
  logic test_mode;
  logic scan_en;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;
  wire out_clk;
  wire [7:0] out_data;
  wire out_frame;
  wire out_valid;

  // Design under test
  nokoue_pnc dut (
    .clk_core(clk_core),
    .adc_clk(adc_clk),
    .adc_main_data(adc_main_data),
    .adc_main_ovr(adc_main_ovr),
    .adc_aux_data(adc_aux_data),
    .adc_aux_ovr(adc_aux_ovr),
    .rst_n(rst_n),
    .sweep_start(sweep_start),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_frame(out_frame),
    .out_valid(out_valid),
    .spi_miso(spi_miso),
    .jtag_tdo(jtag_tdo)
  );

  // Host interfaces
  spi_host u_spi (
    .clk_core(clk_core),
    .miso(spi_miso),
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi)
  );

  jtag_host #(
    .HALF_PERIOD(TCK_PERIOD / 2)
  ) u_jtag (
    .tck(jtag_tck),
    .tdo(jtag_tdo),
    .tms(jtag_tms),
    .tdi(jtag_tdi)
  );

  // Run state
  string test_name;
  bit failed = 1'b0;
  int lanes = 0;
  int samples_per_frame = 0;
  int frame_length = 0;
  int num_macros = 0;

  // Report the first failure and stop
  // Later failures in the same time step are listed below the first
  int later_failures = 0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (at %0.3f us, test %s)", message, $realtime / 1000.0, test_name);
      $finish;
    end else if (later_failures < 12) begin
      later_failures++;
      $display("  then: %s", message);
    end
  endfunction

  // Print a progress line
  function automatic void progress(input string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endfunction

  //--------------------------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------------------------

  realtime core_period = 10.0;
  realtime adc_half = 5.0;
  realtime adc_phase = 3.3;
  bit adc_stop = 1'b0;
  bit adc_realign = 1'b0;
  longint adc_edges = 0;

  initial begin
    real period;

    // Read the core period that sign-off passes
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    adc_half = core_period / 2;
    adc_phase = 0.33 * core_period;
    clk_core = 1'b0;
    adc_clk = 1'b0;
    jtag_tck = 1'b0;

    fork
      forever begin
        #(core_period / 2);
        clk_core = ~clk_core;
      end

      // ADC clock, a fixed phase after clk_core unless a test moves it
      begin
        #(core_period / 2 + adc_phase);
        forever begin
          if (adc_stop) wait (!adc_stop);
          if (adc_realign) begin
            @(posedge clk_core);
            #(adc_phase);
            adc_realign = 1'b0;
          end
          adc_clk = 1'b1;
          #(adc_half);
          adc_clk = 1'b0;
          #(adc_half);
        end
      end

      forever begin
        #(TCK_PERIOD / 2);
        jtag_tck = ~jtag_tck;
      end
    join
  end

  // Move the ADC clock back to its nominal period and phase
  task automatic restore_adc_clock();
    adc_half = core_period / 2;
    adc_stop = 1'b0;
    adc_realign = 1'b1;
    wait (!adc_realign);
    @(posedge adc_clk);
  endtask

  // Step to a fixed point after a rising core edge
  task automatic align_core(input realtime offset);
    @(posedge clk_core);
    #(offset);
  endtask

  //--------------------------------------------------------------------------------------------
  // Test cases
  //--------------------------------------------------------------------------------------------

  logic [31:0] adc_words [SLOTS * ADC_DEPTH];
  logic [31:0] lane_words [SLOTS * LANE_LIMIT * OUTPUT_DEPTH];
  logic [39:0] register_words [SLOTS * REGISTER_DEPTH];
  logic [31:0] info_words [SLOTS * 8];
  string slot_case [SLOTS];
  int slot_length [SLOTS];
  int slot_outputs [SLOTS];
  int slot_n0 [SLOTS];
  bit [7:0] slot_flags [SLOTS];

  // Check that a case file exists
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  // Tell whether a case folder exists
  function automatic bit case_exists(input string name);
    int handle;
    handle = $fopen({"tests/cases/", name, "/info.hex"}, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // First lane output that the filling rule of the specification marks valid
  function automatic int first_valid(input int n0, input int lane);
    return 30 + 8 * (n0 + lane);
  endfunction

  function automatic int lane_index(input int slot, input int lane, input int m);
    return (slot * LANE_LIMIT + lane) * OUTPUT_DEPTH + m;
  endfunction

  // Load one case into a slot and check its header against the specification
  task automatic load_case(input int slot, input string name);
    string folder;
    int length;
    int outputs;
    int marker;
    int file_first;

    folder = {"tests/cases/", name, "/"};
    require_file({folder, "info.hex"});
    require_file({folder, "registers.hex"});
    require_file({folder, "adc.hex"});
    for (int k = 0; k < lanes; k++) require_file({folder, $sformatf("lane%0d.hex", k)});

    // Read the header
    for (int i = 0; i < 8; i++) info_words[slot * 8 + i] = '1;
    $readmemh({folder, "info.hex"}, info_words, slot * 8);
    length = info_words[slot * 8];
    outputs = info_words[slot * 8 + 1];
    if (info_words[slot * 8 + 2] != lanes)
      fail($sformatf("case %s is for %0d lanes, the chip has %0d", name, info_words[slot * 8 + 2], lanes));
    if (info_words[slot * 8 + 3] != samples_per_frame)
      fail($sformatf("case %s gives S = %0d, expected %0d", name, info_words[slot * 8 + 3], samples_per_frame));
    if (length < 64 || length > ADC_DEPTH) fail($sformatf("case %s: sweep length %0d out of range", name, length));
    if (outputs != length / 32)
      fail($sformatf("case %s: %0d outputs per lane for %0d samples, expected %0d", name, outputs, length, length / 32));
    if (outputs > OUTPUT_DEPTH) fail($sformatf("case %s: too many outputs", name));
    if (info_words[slot * 8 + 4] < 1 || info_words[slot * 8 + 4] > 64)
      fail($sformatf("case %s: N0 %0d out of range", name, info_words[slot * 8 + 4]));
    if (info_words[slot * 8 + 5] != first_valid(info_words[slot * 8 + 4], 0))
      fail($sformatf("case %s: first valid output %0d, the filling rule gives %0d", name,
                     info_words[slot * 8 + 5], first_valid(info_words[slot * 8 + 4], 0)));

    // Read the words
    $readmemh({folder, "adc.hex"}, adc_words, slot * ADC_DEPTH);
    for (int k = 0; k < lanes; k++)
      $readmemh({folder, $sformatf("lane%0d.hex", k)}, lane_words, lane_index(slot, k, 0));
    for (int i = 0; i < REGISTER_DEPTH; i++) register_words[slot * REGISTER_DEPTH + i] = '1;
    $readmemh({folder, "registers.hex"}, register_words, slot * REGISTER_DEPTH);

    // Check the register list ends with its marker
    marker = -1;
    for (int i = 0; i < REGISTER_DEPTH; i++) begin
      if (marker < 0 && register_words[slot * REGISTER_DEPTH + i] == 40'hFF_FFFF_FFFF) marker = i;
    end
    if (marker < 0) fail($sformatf("case %s: register list has no end marker", name));

    // Note the overrange flags that the words carry
    slot_flags[slot] = 8'h00;
    for (int t = 0; t < length; t++) begin
      if (adc_words[slot * ADC_DEPTH + t][29]) slot_flags[slot][2] = 1'b1;
      if (adc_words[slot * ADC_DEPTH + t][14]) slot_flags[slot][3] = 1'b1;
    end

    // Check that the expected files follow the filling rule
    for (int k = 0; k < lanes; k++) begin
      file_first = -1;
      for (int m = 0; m < outputs; m++) begin
        if (file_first < 0 && lane_words[lane_index(slot, k, m)] != INVALID) file_first = m;
      end
      if (file_first >= 0 && file_first != first_valid(info_words[slot * 8 + 4], k))
        fail($sformatf("case %s lane %0d: first valid output in the file is %0d, the filling rule gives %0d",
                       name, k, file_first, first_valid(info_words[slot * 8 + 4], k)));
    end

    slot_case[slot] = name;
    slot_length[slot] = length;
    slot_outputs[slot] = outputs;
    slot_n0[slot] = info_words[slot * 8 + 4];
    progress($sformatf("case %s in slot %0d: %0d samples, %0d outputs per lane, N0 = %0d, %0d register writes",
                       name, slot, length, outputs, slot_n0[slot], marker));
  endtask

  //--------------------------------------------------------------------------------------------
  // Registers over SPI
  //--------------------------------------------------------------------------------------------

  logic [31:0] shadow [128];
  int spi_transfers = 0;

  function automatic bit is_tap_register(input int address);
    return address[3] && address[7:4] >= 1 && address[7:4] <= lanes;
  endfunction

  function automatic bit is_frequency_register(input int address);
    return address[3:0] == 0 && address[7:4] >= 1 && address[7:4] <= lanes;
  endfunction

  function automatic bit is_mapped(input int address);
    return address <= ADDRESS_COUNTS || is_tap_register(address) || is_frequency_register(address);
  endfunction

  function automatic bit is_read_only(input int address);
    return address == ADDRESS_ID || address == ADDRESS_STATUS || address == ADDRESS_COUNTS;
  endfunction

  function automatic bit is_per_sweep(input int address);
    return address == ADDRESS_N0 || address == ADDRESS_FRAC || address == ADDRESS_RAMP_RATE ||
           is_frequency_register(address);
  endfunction

  function automatic logic [31:0] register_mask(input int address);
    if (!is_mapped(address)) return 32'h0;
    if (address == ADDRESS_N0) return 32'h0000_007F;
    if (address == ADDRESS_FRAC) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    if (address == ADDRESS_ID) return ID_BASE + lanes;
    if (address == ADDRESS_N0) return 32'd1;
    if (is_tap_register(address) && address[2:0] == 0) return 32'h4000_0000;
    return 32'h0;
  endfunction

  // Return the register file to its reset values
  function automatic void reset_shadow();
    for (int a = 0; a < 128; a++) shadow[a] = reset_value(a);
  endfunction

  // Write one register
  task automatic spi_write(input int address, input logic [31:0] data);
    bit [31:0] unused;
    string problem;
    u_spi.transfer({1'b0, address[6:0], data}, 40, 1'b0, unused, problem);
    if (problem != "") fail($sformatf("SPI write to 0x%02h: %s", address, problem));
    if (is_mapped(address) && !is_read_only(address)) shadow[address] = data & register_mask(address);
    spi_transfers++;
  endtask

  // Read one register
  task automatic spi_read(input int address, output logic [31:0] data);
    bit [31:0] value;
    string problem;
    u_spi.transfer({1'b1, address[6:0], $urandom}, 40, 1'b0, value, problem);
    if (problem != "") fail($sformatf("SPI read of 0x%02h: %s", address, problem));
    data = value;
    spi_transfers++;
  endtask

  // Read one register and compare it
  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Read STATUS and compare the bits under a mask
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(ADDRESS_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
  endtask

  // Compare every mapped register with the shadow
  task automatic expect_register_file(input string what);
    for (int a = 0; a < 128; a++) begin
      if (is_mapped(a) && a != ADDRESS_STATUS && a != ADDRESS_COUNTS) expect_register(a, shadow[a], what);
    end
  endtask

  // Write the registers of a case that differ from the register file
  // Kind 0 writes all, 1 only per-sweep registers, 2 only deskew taps.
  task automatic apply_registers(input int slot, input int kind);
    logic [39:0] entry;
    int address;
    int written;
    int unchanged;

    written = 0;
    unchanged = 0;
    for (int i = 0; i < REGISTER_DEPTH; i++) begin
      entry = register_words[slot * REGISTER_DEPTH + i];
      if (entry == 40'hFF_FFFF_FFFF) break;
      address = entry[39:32];
      if (address > 127 || !is_mapped(address) || is_read_only(address))
        fail($sformatf("case %s writes register 0x%02h, which is not writable", slot_case[slot], address));
      if (kind == 1 && !is_per_sweep(address)) continue;
      if (kind == 2 && is_per_sweep(address)) continue;
      if (shadow[address] == (entry[31:0] & register_mask(address))) begin
        unchanged++;
      end else begin
        spi_write(address, entry[31:0]);
        written++;
      end
    end
    progress($sformatf("registers of %s: %0d written, %0d already set", slot_case[slot], written, unchanged));
  endtask

  // Tell whether the register file holds every tap of a case
  function automatic bit taps_match(input int slot);
    logic [39:0] entry;
    for (int i = 0; i < REGISTER_DEPTH; i++) begin
      entry = register_words[slot * REGISTER_DEPTH + i];
      if (entry == 40'hFF_FFFF_FFFF) break;
      if (is_tap_register(entry[39:32]) && shadow[entry[39:32]] != entry[31:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Keep the per-sweep registers clear of the next sweep start
  task automatic wait_register_settle();
    if ($realtime < u_spi.last_end + REGISTER_SETTLE) #(u_spi.last_end + REGISTER_SETTLE - $realtime);
  endtask

  //--------------------------------------------------------------------------------------------
  // ADC driver
  //--------------------------------------------------------------------------------------------

  int drive_mode = DRIVE_STREAM;
  int stream_slot = -1;
  int stream_next = 0;
  int stream_captured = 0;
  int pending_slot = -1;
  int pending_edges = -1;
  int next_slot = -1;
  int release_edges = 0;
  logic start_sampled = 1'b0;
  int inject_main_first = -1;
  int inject_aux_first = -1;
  bit overrange_all = 1'b0;
  int sweep_edges_seen = 0;

  // Word that the stream puts on the pins for the next edge
  function automatic logic [31:0] stream_word();
    int index;
    logic [31:0] word;
    if (stream_slot < 0) return 32'h0;
    index = stream_next < slot_length[stream_slot] ? stream_next : slot_length[stream_slot] - 1;
    word = adc_words[stream_slot * ADC_DEPTH + index];
    if (inject_main_first >= 0 && stream_next >= inject_main_first && stream_next < inject_main_first + 10) word[29] = 1'b1;
    if (inject_aux_first >= 0 && stream_next >= inject_aux_first && stream_next < inject_aux_first + 10) word[14] = 1'b1;
    if (overrange_all) begin
      word[29] = 1'b1;
      word[14] = 1'b1;
    end
    return word;
  endfunction

  task automatic drive_adc(input logic [31:0] word);
    adc_main_ovr = word[29];
    adc_main_data = word[28:15];
    adc_aux_ovr = word[14];
    adc_aux_data = word[13:0];
  endtask

  // Follow the sweep start as the ADC domain sees it, and stream the case words
  // Sample t = 0 of a sweep is the word at the pins at the sixth edge after the first edge that
  // samples sweep_start high. The ADC synchroniser samples only from the third edge after rst_n rises.
  initial begin
    forever begin
      @(posedge adc_clk);
      adc_edges++;

      // Track the ADC reset synchroniser
      if (!rst_n) release_edges = 0;
      else if (release_edges < 3) release_edges++;

      // Detect the sweep start edge
      if (release_edges >= 3) begin
        if (sweep_start === 1'b1 && !start_sampled) begin
          pending_slot = next_slot;
          pending_edges = 0;
          sweep_edges_seen++;
        end else if (pending_edges >= 0) begin
          pending_edges++;
        end
        start_sampled = sweep_start;
      end else begin
        start_sampled = 1'b0;
        pending_edges = -1;
      end

      // Advance the stream
      stream_captured = stream_next;
      if (pending_edges == 5) begin
        stream_slot = pending_slot;
        stream_next = 0;
        pending_edges = -1;
      end else begin
        stream_next = stream_next + 1;
      end

      // Drive the next word after the ADC output delay
      #(0.2 * core_period);
      if (drive_mode == DRIVE_STREAM) drive_adc(stream_word());
      else if (drive_mode == DRIVE_RANDOM) drive_adc($urandom);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Sweeps
  //--------------------------------------------------------------------------------------------

  int record_count = 0;
  int record_slot [RECORDS];
  int record_number [RECORDS];
  int record_mode [RECORDS];
  int record_budget [RECORDS];
  int record_n0 [RECORDS];
  bit [7:0] record_flags_allowed [RECORDS];
  bit [7:0] record_flags_seen [RECORDS];
  bit [7:0] record_error [RECORDS];
  int record_boundary [RECORDS];
  int record_frames [RECORDS];
  int record_received [RECORDS][LANE_LIMIT];
  int record_compared [RECORDS][LANE_LIMIT];
  int record_first_valid [RECORDS][LANE_LIMIT];
  int record_onset [RECORDS][LANE_LIMIT];
  int record_tail [RECORDS][LANE_LIMIT];
  logic [31:0] record_tail_expected [RECORDS][LANE_LIMIT];
  int record_of_number [256];
  int sweep_number = 0;

  // Open the record of a sweep that the chip will accept
  function automatic int new_record(input int slot, input int mode, input int budget, input int n0);
    int record;
    record = record_count;
    if (record >= RECORDS) fail("too many sweeps in one run");
    record_count++;
    sweep_number++;
    record_of_number[sweep_number & 255] = record;
    record_slot[record] = slot;
    record_number[record] = sweep_number;
    record_mode[record] = mode;
    record_budget[record] = budget;
    record_n0[record] = n0;
    record_flags_allowed[record] = slot >= 0 ? slot_flags[slot] : 8'h00;
    if (mode == MODE_ERROR) record_flags_allowed[record] = 8'h0F;
    record_flags_seen[record] = 8'h00;
    record_error[record] = 8'h00;
    record_boundary[record] = -1;
    record_frames[record] = 0;
    for (int k = 0; k < LANE_LIMIT; k++) begin
      record_received[record][k] = 0;
      record_compared[record][k] = 0;
      record_first_valid[record][k] = -1;
      record_onset[record][k] = -1;
      record_tail[record][k] = 0;
    end
    return record;
  endfunction

  // Forget every sweep, as a core reset does
  function automatic void forget_sweeps();
    sweep_number = 0;
    for (int i = 0; i < 256; i++) record_of_number[i] = -1;
  endfunction

  // Raise sweep_start in the middle of an ADC cycle and hold it for eight cycles
  task automatic pulse_sweep_start(input int slot, input bit immediate);
    next_slot = slot;
    if (!immediate) begin
      @(posedge adc_clk);
      #(0.35 * core_period);
    end
    sweep_start = 1'b1;
    repeat (8) @(posedge adc_clk);
    #(0.35 * core_period);
    sweep_start = 1'b0;
  endtask

  // Write a case's registers and start its sweep
  task automatic start_sweep(input int slot, input int mode, input int budget, output int record);
    apply_registers(slot, 0);
    wait_register_settle();
    record = new_record(slot, mode, budget < slot_outputs[slot] ? budget : slot_outputs[slot], slot_n0[slot]);
    frames_forbidden = 1'b0;
    progress($sformatf("sweep %0d: %s, comparing %0d outputs per lane", sweep_number, slot_case[slot],
                       record_budget[record]));
    pulse_sweep_start(slot, 1'b0);
  endtask

  // Start a sweep so that its sample 0 directly follows sample end_index - 1 of the running one
  task automatic start_sweep_back_to_back(input int slot, input int budget, input int end_index,
                                          output int record);
    if (!taps_match(slot)) fail($sformatf("case %s needs other taps than the running sweep", slot_case[slot]));
    apply_registers(slot, 1);
    wait_register_settle();
    if (stream_captured >= end_index - 7)
      fail($sformatf("back-to-back start at sample %0d is already past", end_index));
    wait (stream_captured == end_index - 7);
    record = new_record(slot, MODE_CLEAN, budget < slot_outputs[slot] ? budget : slot_outputs[slot], slot_n0[slot]);
    progress($sformatf("sweep %0d: %s, starting after sample %0d of the running sweep", sweep_number,
                       slot_case[slot], end_index - 1));
    #(0.35 * core_period);
    next_slot = slot;
    sweep_start = 1'b1;
    repeat (8) @(posedge adc_clk);
    #(0.35 * core_period);
    sweep_start = 1'b0;
  endtask

  function automatic bit all_received(input int record, input int count);
    for (int k = 0; k < lanes; k++) begin
      if (record_received[record][k] < count) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait until every lane has delivered the given number of outputs of a sweep
  task automatic wait_received(input int record, input int count);
    int waited;
    int limit;
    waited = 0;
    limit = (count + 2 * samples_per_frame) * 32 + 4000;
    while (!all_received(record, count)) begin
      repeat (64) @(posedge clk_core);
      waited += 64;
      if (waited > limit)
        fail($sformatf("sweep %0d: lane 0 delivered %0d of %0d outputs within %0d cycles",
                       record_number[record], record_received[record][0], count, limit));
    end
  endtask

  // Wait for a sweep's budget and report it
  task automatic finish_sweep(input int record);
    wait_received(record, record_budget[record]);
    report_sweep(record);
  endtask

  function automatic void report_sweep(input int record);
    string line;
    line = $sformatf("sweep %0d (%s): ", record_number[record],
                     record_slot[record] >= 0 ? slot_case[record_slot[record]] : "reset values");
    for (int k = 0; k < lanes; k++) begin
      line = {line, $sformatf("lane %0d %0d received, %0d compared, first valid %0d", k,
                              record_received[record][k], record_compared[record][k],
                              record_first_valid[record][k])};
      if (record_onset[record][k] >= 0) line = {line, $sformatf(", invalid from %0d", record_onset[record][k])};
      if (k + 1 < lanes) line = {line, "; "};
    end
    line = {line, $sformatf("; flags 0x%02h", record_flags_seen[record])};
    progress(line);
  endfunction

  // Check that each lane's first valid output is where the filling rule puts it
  function automatic void check_first_valid(input int record);
    for (int k = 0; k < lanes; k++) begin
      if (record_first_valid[record][k] != first_valid(record_n0[record], k))
        fail($sformatf("sweep %0d lane %0d: first valid output %0d, the filling rule gives %0d with N0 = %0d",
                       record_number[record], k, record_first_valid[record][k],
                       first_valid(record_n0[record], k), record_n0[record]));
    end
  endfunction

  //--------------------------------------------------------------------------------------------
  // Output bus monitor
  //--------------------------------------------------------------------------------------------

  bit monitor_enabled = 1'b0;
  bit abort_allowed = 1'b0;
  bit frames_forbidden = 1'b0;
  bit monitor_in_frame = 1'b0;
  int monitor_count = 0;
  logic [7:0] frame_bytes [1040];
  int monitor_current = -1;
  int expected_frame_number = -1;
  longint out_cycles = 0;
  longint frame_start_cycle = 0;
  int frames_checked = 0;
  int frames_aborted = 0;
  int frame_log_count = 0;
  longint frame_log_cycle [FRAME_LOG];
  int frame_log_record [FRAME_LOG];
  int frame_log_boundary [FRAME_LOG];
  int frame_log_number [FRAME_LOG];
  bit boundaries_at_zero = 1'b0;

  // Settle the open end of a sweep at a boundary, a reset or the end of a run
  // An invalid code is accepted only as the last output of a lane other than lane 0 before the
  // next sweep's boundary, where the sweep start has cut that output off in the lane pipeline.
  function automatic void close_sweep(input int record, input bit at_boundary);
    if (record < 0) return;
    for (int k = 0; k < lanes; k++) begin
      if (record_tail[record][k] > 0) begin
        if (!at_boundary || k == 0 || record_tail[record][k] > 1)
          fail($sformatf("sweep %0d lane %0d output %0d: 0x%08h, expected 0x%08h",
                         record_number[record], k, record_received[record][k] - record_tail[record][k],
                         INVALID, record_tail_expected[record][k]));
        progress($sformatf("sweep %0d lane %0d: last %0d outputs before the boundary not emitted",
                           record_number[record], k, record_tail[record][k]));
      end
    end
  endfunction

  // Check one lane output against the model
  function automatic void check_sample(input int record, input int lane, input logic [31:0] value);
    int m;
    int first;
    int slot;
    logic [31:0] expected;
    string where;

    m = record_received[record][lane];
    record_received[record][lane]++;
    first = first_valid(record_n0[record], lane);
    slot = record_slot[record];
    where = $sformatf("sweep %0d lane %0d output %0d", record_number[record], lane, m);
    if (value != INVALID && record_first_valid[record][lane] < 0) record_first_valid[record][lane] = m;
    if ((value[31:16] == 16'h8000) != (value[15:0] == 16'h8000))
      fail($sformatf("%s: 0x%08h carries half of the invalid code", where, value));

    // Accept only the invalid code in a chain of short bad sweeps, checked by the frame
    if (record_mode[record] == MODE_ALL_INVALID) return;

    // Reject anything after a held invalid code
    if (record_tail[record][lane] > 0) begin
      if (value != INVALID)
        fail($sformatf("sweep %0d lane %0d output %0d: 0x%08h, expected 0x%08h", record_number[record], lane,
                       m - record_tail[record][lane], INVALID, record_tail_expected[record][lane]));
      record_tail[record][lane]++;
      return;
    end

    // Error sweeps turn invalid for good once the error is seen
    if (record_mode[record] == MODE_ERROR) begin
      if (record_onset[record][lane] >= 0) begin
        if (value != INVALID) fail($sformatf("%s: 0x%08h after the FIFO error, expected the invalid code", where, value));
        return;
      end
      if (value == INVALID && m >= first) begin
        record_onset[record][lane] = m;
        return;
      end
    end

    if (m >= record_budget[record]) return;
    if (slot >= 0 && m >= slot_outputs[slot]) return;

    // Compare with the model, or with the filling rule alone
    if (slot >= 0) expected = lane_words[lane_index(slot, lane, m)];
    else expected = m < first ? INVALID : value;
    if (slot < 0 && m >= first && value == INVALID) expected = 32'h0;
    if (value == expected) begin
      record_compared[record][lane]++;
      return;
    end
    if (value == INVALID && m >= first && record_mode[record] != MODE_ERROR) begin
      record_tail[record][lane] = 1;
      record_tail_expected[record][lane] = expected;
      return;
    end
    if (slot >= 0) describe_mismatch(slot, lane, m, value);
    fail($sformatf("%s: 0x%08h, expected 0x%08h", where, value, expected));
  endfunction

  // Tell whether a wrong output equals a nearby expected output
  function automatic void describe_mismatch(input int slot, input int lane, input int m, input logic [31:0] value);
    for (int shift = -64; shift <= 64; shift++) begin
      if (m + shift >= 0 && m + shift < slot_outputs[slot] && shift != 0 &&
          lane_words[lane_index(slot, lane, m + shift)] == value)
        progress($sformatf("output %0d of lane %0d equals expected output %0d", m, lane, m + shift));
    end
    for (int k = 0; k < LANE_LIMIT; k++) begin
      if (k < lanes && k != lane && lane_words[lane_index(slot, k, m)] == value)
        progress($sformatf("output %0d of lane %0d equals expected output of lane %0d", m, lane, k));
    end
  endfunction

  // Check a complete frame
  function automatic void check_frame();
    int number;
    int sweep;
    int boundary;
    int record;
    int old_record;
    logic [31:0] value;
    int base;

    number = frame_bytes[0];
    sweep = frame_bytes[1];
    boundary = frame_bytes[2];
    frames_checked++;

    // Frame number
    if (expected_frame_number >= 0 && number != expected_frame_number)
      fail($sformatf("frame number %0d, expected %0d", number, expected_frame_number));
    expected_frame_number = (number + 1) & 255;

    // Sweep number and boundary
    record = record_of_number[sweep];
    old_record = monitor_current;
    if (record < 0) fail($sformatf("frame %0d names sweep %0d, which was not started", number, sweep));
    if (boundary == 8'hFF) begin
      if (record != old_record)
        fail($sformatf("frame %0d names sweep %0d without a boundary while sweep %0d was filling", number, sweep,
                       old_record >= 0 ? record_number[old_record] : -1));
      boundary = 0;
    end else begin
      if (boundary >= samples_per_frame) fail($sformatf("frame %0d: boundary index %0d out of range", number, boundary));
      if (old_record < 0 && boundary != 0)
        fail($sformatf("frame %0d: boundary at %0d after an empty buffer, expected 0", number, boundary));
      if (record == old_record) fail($sformatf("frame %0d: boundary without a new sweep number", number));
      if (old_record >= 0 && record_number[record] <= record_number[old_record])
        fail($sformatf("frame %0d: sweep %0d follows sweep %0d", number, sweep, record_number[old_record]));
      if (boundaries_at_zero && boundary != 0)
        fail($sformatf("frame %0d: sweep %0d begins at index %0d, and the cut plan of this part puts every sweep at index 0",
                       number, sweep, boundary));
      if (record_boundary[record] < 0) record_boundary[record] = boundary;
    end

    // Status flags of the frame's sweep
    if ((frame_bytes[3] & ~record_flags_allowed[record]) != 0)
      fail($sformatf("frame %0d of sweep %0d: flags 0x%02h, allowed 0x%02h", number, sweep, frame_bytes[3],
                     record_flags_allowed[record]));
    record_flags_seen[record] |= frame_bytes[3];

    // Payload, lane by lane
    for (int k = 0; k < lanes; k++) begin
      for (int j = 0; j < samples_per_frame; j++) begin
        base = 4 + 4 * (k * samples_per_frame + j);
        value = {frame_bytes[base], frame_bytes[base + 1], frame_bytes[base + 2], frame_bytes[base + 3]};
        if (record_mode[j < boundary ? old_record : record] == MODE_ALL_INVALID && value != INVALID)
          fail($sformatf("frame %0d lane %0d sample %0d: 0x%08h in a chain of sweeps whose every output is invalid, expected 0x%08h",
                         number, k, j, value, INVALID));
        if (j < boundary) check_sample(old_record, k, value);
        else check_sample(record, k, value);
      end
    end

    // FIFO error flag of a sweep whose outputs in this frame follow its error
    if (record_error[record] != 8'h00 && record_onset[record][0] >= 0 &&
        (frame_bytes[3] & record_error[record]) != record_error[record])
      fail($sformatf("frame %0d of sweep %0d: H3 0x%02h, expected FIFO flag 0x%02h, because lane 0 is invalid from output %0d after the FIFO error",
                     number, sweep, frame_bytes[3], record_error[record], record_onset[record][0]));
    if (record != old_record) close_sweep(old_record, 1'b1);
    monitor_current = record;
    record_frames[record]++;

    // Log the frame for the throughput figures
    if (frame_log_count < FRAME_LOG) begin
      frame_log_cycle[frame_log_count] = frame_start_cycle;
      frame_log_record[frame_log_count] = record;
      frame_log_boundary[frame_log_count] = frame_bytes[2];
      frame_log_number[frame_log_count] = number;
      frame_log_count++;
    end
  endfunction

  // Empty the monitor's view of the frame buffer, as a BIST start does
  function automatic void buffer_emptied();
    close_sweep(monitor_current, 1'b0);
    monitor_current = -1;
  endfunction

  // Sample the bus just after each rising edge of out_clk
  function automatic void monitor_sample();
    if (rst_n === 1'b0) begin
      if (out_valid !== 1'b0) fail("out_valid high while rst_n is low");
      if (monitor_in_frame) begin
        monitor_in_frame = 1'b0;
        frames_aborted++;
      end
      if (monitor_current >= 0) buffer_emptied();
      expected_frame_number = 0;
      return;
    end
    if (out_valid === 1'b1) begin
      if (frames_forbidden) fail("out_valid high while the chip must be idle");
      if (out_frame === 1'b1) begin
        if (monitor_in_frame) fail($sformatf("out_frame at byte %0d of a frame", monitor_count));
        monitor_in_frame = 1'b1;
        monitor_count = 0;
        frame_start_cycle = out_cycles;
      end else if (!monitor_in_frame) begin
        fail("out_valid high outside a frame");
      end
      frame_bytes[monitor_count] = out_data;
      monitor_count++;
      if (monitor_count == frame_length) begin
        monitor_in_frame = 1'b0;
        check_frame();
      end
    end else begin
      if (monitor_in_frame) begin
        if (!abort_allowed) fail($sformatf("frame cut off after %0d of %0d bytes", monitor_count, frame_length));
        progress($sformatf("frame cut off after %0d of %0d bytes", monitor_count, frame_length));

        // Count the cut frame, which was started
        if (expected_frame_number >= 0 && frame_bytes[0] != expected_frame_number)
          fail($sformatf("cut frame has number %0d, expected %0d", frame_bytes[0], expected_frame_number));
        expected_frame_number = (frame_bytes[0] + 1) & 255;
        monitor_in_frame = 1'b0;
        frames_aborted++;
        buffer_emptied();
      end
      if (out_frame !== 1'b0 || out_data !== 8'h00)
        fail($sformatf("out_frame %b out_data 0x%02h between frames", out_frame, out_data));
    end
  endfunction

  always @(posedge out_clk) begin
    out_cycles++;
    #1;
    if (monitor_enabled) monitor_sample();
  end

  // Restart the monitor on a quiet bus
  function automatic void monitor_restart();
    monitor_in_frame = 1'b0;
    monitor_current = -1;
    monitor_enabled = 1'b1;
  endfunction

  // Wait until the bus is in the middle of a frame
  task automatic wait_mid_frame(input int byte_count);
    int waited;
    waited = 0;
    while (!(monitor_in_frame && monitor_count >= byte_count)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4 * samples_per_frame * 32 + 8000) fail("no frame on the bus");
    end
  endtask

  // Check that no frame starts for a while
  task automatic expect_idle(input int cycles, input string what);
    frames_forbidden = 1'b1;
    repeat (cycles) @(posedge clk_core);
    progress($sformatf("%s: no frame in %0d cycles", what, cycles));
  endtask

  //--------------------------------------------------------------------------------------------
  // EXTEST timing of the output bus
  //--------------------------------------------------------------------------------------------

  // The constraints give the paths from TCK to out_data, out_frame and out_valid three clk_out
  // periods (30 ns) instead of one, and no hold check. This is safe only if, while EXTEST is
  // selected, these pins change at nothing but the falling TCK edge of an update, and a board
  // device samples them no sooner than 30 ns later, at the rising edge that leaves Capture-DR.
  // The assertion below follows the TAP from its pins, as a board would, and fails the run
  // when either does not hold. The Update-IR edge that selects EXTEST counts as an update,
  // because the pins take the update stage's value there.
  localparam realtime EXTEST_MULTICYCLE = 30.0;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tap_known = 1'b0;
  int tms_high_edges = 0;
  logic [3:0] instruction_shift = 4'b0000;
  bit extest_selected = 1'b0;
  realtime extest_update = 0.0;
  int extest_changes = 0;
  int extest_captures = 0;
  realtime extest_shortest = 0.0;
  logic [9:0] extest_samples [$];

  // Next TAP controller state
  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // Sample the bus as a board device does when the TAP leaves Capture-DR
  function automatic void extest_capture();
    realtime spacing;
    spacing = $realtime - extest_update;
    if (extest_captures == 0 || spacing < extest_shortest) extest_shortest = spacing;
    extest_captures++;
    extest_samples.push_back({out_valid, out_frame, out_data});
    if (spacing < EXTEST_MULTICYCLE)
      fail($sformatf("EXTEST: the TAP leaves Capture-DR %0.1f ns after the update at %0.3f us, the output bus multicycle path needs %0.1f ns",
                     spacing, extest_update / 1000.0, EXTEST_MULTICYCLE));
  endfunction

  // Reset the TAP model with jtag_trst_n
  always @(negedge jtag_trst_n) begin
    tap_state = TEST_LOGIC_RESET;
    tap_known = 1'b1;
    extest_selected = 1'b0;
  end

  // Follow the controller and the IR at each rising TCK edge
  always @(posedge jtag_tck) begin
    if (jtag_trst_n !== 1'b1) begin
      tap_state = TEST_LOGIC_RESET;
      tap_known = 1'b1;
      extest_selected = 1'b0;
      tms_high_edges = 0;
    end else if (drive_mode == DRIVE_RANDOM) begin
      // Random TMS can change on a TCK edge, where the chip may take either value
      tap_known = 1'b0;
      extest_selected = 1'b0;
      tms_high_edges = 0;
    end else begin
      tms_high_edges = jtag_tms === 1'b1 ? tms_high_edges + 1 : 0;
      if (tap_known) begin
        if (tap_state == CAPTURE_DR && extest_selected) extest_capture();
        if (tap_state == CAPTURE_IR) instruction_shift = 4'b0101;
        if (tap_state == SHIFT_IR) instruction_shift = {jtag_tdi, instruction_shift[3:1]};
        tap_state = tap_next(tap_state, jtag_tms);
      end else if (tms_high_edges >= 5) begin
        tap_state = TEST_LOGIC_RESET;
        tap_known = 1'b1;
      end
    end
  end

  // Note the falling TCK edges at which EXTEST may change the bus
  always @(negedge jtag_tck) begin
    if (tap_known && jtag_trst_n === 1'b1) begin
      if (tap_state == UPDATE_IR) begin
        extest_selected = instruction_shift == IR_EXTEST;
        if (extest_selected) extest_update = $realtime;
      end else if (tap_state == UPDATE_DR && extest_selected) begin
        extest_update = $realtime;
      end else if (tap_state == TEST_LOGIC_RESET) begin
        extest_selected = 1'b0;
      end
    end
  end

  // Check each change of the bus pins under EXTEST
  always @(out_data or out_frame or out_valid) begin
    if (extest_selected) begin
      extest_changes++;
      if ($realtime != extest_update)
        fail($sformatf("EXTEST: output bus changed to 0x%03h away from a falling TCK edge in Update-DR, last update at %0.3f us",
                       {out_valid, out_frame, out_data}, extest_update / 1000.0));
    end
  end

  //--------------------------------------------------------------------------------------------
  // Resets and the TAP
  //--------------------------------------------------------------------------------------------

  // Assert rst_n now for the given time
  task automatic pulse_core_reset(input realtime length);
    abort_allowed = 1'b1;
    rst_n = 1'b0;
    #(length);
    forget_sweeps();
    reset_shadow();
    frames_forbidden = 1'b1;
    rst_n = 1'b1;
    abort_allowed = 1'b0;
  endtask

  // Assert jtag_trst_n 5 ns after a falling TCK edge for the given time
  task automatic pulse_tap_reset(input realtime length);
    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 1'b0;
    #(length);
    jtag_trst_n = 1'b1;
  endtask

  // Read the 32-bit register selected in the TAP and compare it with IDCODE
  task automatic expect_idcode(input string what);
    bit [63:0] value;
    u_jtag.scan_dr(64'h0, 32, value);
    if (value[31:0] != IDCODE) fail($sformatf("%s: IDCODE reads 0x%08h, expected 0x%08h", what, value[31:0], IDCODE));
  endtask

  // Load an instruction and check the captured IR pattern
  task automatic load_instruction(input bit [3:0] instruction);
    bit [3:0] captured;
    u_jtag.scan_ir(instruction, captured);
    if (captured != 4'b0101) fail($sformatf("Capture-IR gives %04b, expected 0101", captured));
    if (u_jtag.idle_tdo_errors != 0) fail("TDO not 0 outside Shift-IR and Shift-DR");
  endtask

  // Read MBIST_STATUS (IR must hold MBIST_STATUS)
  task automatic read_bist_status(output bit [31:0] status);
    bit [63:0] value;
    u_jtag.scan_dr(64'h0, num_macros + 4, value);
    status = value[31:0];
  endtask

  function automatic bit bist_core_in_reset(input bit [31:0] status);
    return status[num_macros + 3];
  endfunction

  function automatic bit bist_busy(input bit [31:0] status);
    return status[num_macros + 2];
  endfunction

  function automatic bit bist_done(input bit [31:0] status);
    return status[num_macros + 1];
  endfunction

  function automatic bit bist_pass(input bit [31:0] status);
    return status[num_macros];
  endfunction

  function automatic bit [31:0] bist_fail(input bit [31:0] status);
    return status & ((32'h1 << num_macros) - 1);
  endfunction

  function automatic string bist_text(input bit [31:0] status);
    return $sformatf("core_in_reset %0d busy %0d done %0d pass %0d fail 0x%03h", bist_core_in_reset(status),
                     bist_busy(status), bist_done(status), bist_pass(status), bist_fail(status));
  endfunction

  // Start the BIST engine with a macro mask and return the mask captured before it
  task automatic start_bist(input bit [31:0] mask, output bit [31:0] previous_mask);
    bit [63:0] value;
    load_instruction(IR_MBIST_CTRL);
    u_jtag.scan_dr((64'h1 << num_macros) | mask, num_macros + 1, value);
    previous_mask = value[31:0];
    load_instruction(IR_MBIST_STATUS);
  endtask

  // Poll MBIST_STATUS until done
  task automatic wait_bist_done(input int limit_us, output bit [31:0] status);
    int polls;
    polls = 0;
    read_bist_status(status);
    while (!bist_done(status)) begin
      #5000;
      polls++;
      if (polls * 5 > limit_us) fail($sformatf("BIST not done after %0d us: %s", limit_us, bist_text(status)));
      read_bist_status(status);
    end
  endtask

  // Start BIST by an Update-DR in a given TCK cycle after rst_n rises, then read MBIST_STATUS
  // rst_n rises 1 ns before a falling TCK edge. The TCK domain leaves reset at the second rising
  // edge after it, so an update at the falling edge in cycle 1 meets the reset and one in cycle 2
  // comes in the first cycle after it.
  task automatic update_at_core_release(input int update_cycle, output bit [31:0] status);
    bit [63:0] value;

    // Hold rst_n while the start bit waits in Pause-DR
    load_instruction(IR_MBIST_CTRL);
    abort_allowed = 1'b1;
    rst_n = 1'b0;
    u_jtag.shift_to_pause((64'h1 << num_macros) | ((64'h1 << num_macros) - 1), num_macros + 1, value);
    #(CORE_RESET_LENGTH);

    // Release rst_n and reach Update-DR in the given cycle
    u_jtag.step_idle(update_cycle == 1);
    forget_sweeps();
    reset_shadow();
    frames_forbidden = 1'b1;
    rst_n = 1'b1;
    abort_allowed = 1'b0;
    for (int cycle = 1; cycle <= update_cycle; cycle++) u_jtag.step_idle(cycle >= update_cycle - 1);
    u_jtag.step_idle(1'b0);

    // Read the result
    load_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
  endtask

  //--------------------------------------------------------------------------------------------
  // Power-up
  //--------------------------------------------------------------------------------------------

  // Apply the power-up resets and read the chip's size
  // With trst_by_tms set, jtag_trst_n stays high as a board pull-up leaves it, and only
  // five TCK cycles with TMS high bring the TAP to Test-Logic-Reset.
  task automatic power_up(input bit trst_by_tms);
    logic [31:0] id;

    rst_n = 1'b1;
    sweep_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    jtag_trst_n = 1'b1;
    drive_adc(32'h0);
    forget_sweeps();

    // Assert the resets only after every reset synchroniser has come out of its start value
    // Simulation starts every flop at one value, so a reset held from time 0 makes no falling
    // edge, and flops on gated clocks would never see it.
    #(4 * TCK_PERIOD);
    rst_n = 1'b0;
    if (!trst_by_tms) jtag_trst_n = 1'b0;
    #(2 * CORE_RESET_LENGTH);

    // Release the resets away from clock edges
    align_core(0.6 * core_period);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    u_jtag.reset_by_tms();
    if (trst_by_tms) expect_idcode("after five TCK cycles with TMS high");

    // Read the ID register
    spi_read(ADDRESS_ID, id);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 3 || id[7:0] > 5)
      fail($sformatf("ID register reads 0x%08h, expected 0x%06h followed by 3 to 5 lanes", id, ID_BASE[31:8]));
    lanes = id[7:0];
    samples_per_frame = 256 / lanes;
    frame_length = 4 + 4 * lanes * samples_per_frame;
    num_macros = 6 + lanes;
    reset_shadow();
    frames_forbidden = 1'b1;
    monitor_restart();
    progress($sformatf("power-up done: ID 0x%08h, %0d lanes, %0d samples per lane per frame, frames of %0d bytes",
                       id, lanes, samples_per_frame, frame_length));
  endtask

  // Report what the run saw and pass
  task automatic finish_run();
    if (monitor_current >= 0) close_sweep(monitor_current, 1'b0);
    progress($sformatf("%0d frames checked, %0d cut off, %0d SPI transfers", frames_checked, frames_aborted,
                       spi_transfers));
    if (extest_captures > 0)
      progress($sformatf("EXTEST output bus assertion: %0d pin changes at update edges, %0d captures, the soonest %0.1f ns after its update",
                         extest_changes, extest_captures, extest_shortest));
    else
      progress($sformatf("EXTEST output bus assertion: %0d pin changes at update edges, no capture", extest_changes));
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  //--------------------------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------------------------

  // Sustained workload with throughput figures
  task automatic test_workload();
    int record;
    int first_frame;
    int last_frame;
    int count;
    longint shortest;
    longint longest;
    real spacing;

    load_case(0, "workload");
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    finish_sweep(record);
    check_first_valid(record);
    if (record_flags_seen[record] & 8'h03) fail("workload frames carry FIFO error flags");

    // Measure the frame spacing over frames that hold only this sweep
    first_frame = -1;
    last_frame = -1;
    count = 0;
    shortest = 64'h7FFF_FFFF;
    longest = 0;
    for (int i = 0; i < frame_log_count; i++) begin
      if (frame_log_record[i] == record && frame_log_boundary[i] == 8'hFF) begin
        if (first_frame >= 0) begin
          if (frame_log_cycle[i] - frame_log_cycle[last_frame] < shortest) shortest = frame_log_cycle[i] - frame_log_cycle[last_frame];
          if (frame_log_cycle[i] - frame_log_cycle[last_frame] > longest) longest = frame_log_cycle[i] - frame_log_cycle[last_frame];
        end
        if (first_frame < 0) first_frame = i;
        last_frame = i;
        count++;
      end
    end
    if (count < 3) fail($sformatf("only %0d sustained frames to measure", count));
    spacing = real'(frame_log_cycle[last_frame] - frame_log_cycle[first_frame]) / (count - 1);
    progress($sformatf("%0d sustained frames, start spacing %0d to %0d cycles, mean %0.2f", count, shortest,
                       longest, spacing));
    $display("FIGURE cycles_per_input_pair %0.4f", spacing / (samples_per_frame * 32));
    $display("FIGURE cycles_per_lane_output %0.4f", spacing / samples_per_frame);
  endtask

  // Sweeps of up to six cases, one after the other
  task automatic run_cases(input string names[$], input bit check_filling);
    int record;
    int count;
    count = names.size();
    if (count > SLOTS) fail($sformatf("%0d cases for %0d slots", count, SLOTS));
    for (int i = 0; i < count; i++) load_case(i, names[i]);
    for (int i = 0; i < count; i++) begin
      start_sweep(i, MODE_CLEAN, OUTPUT_DEPTH, record);
      finish_sweep(record);
      if (check_filling) check_first_valid(record);
      if (record_flags_seen[record] & 8'h03) fail("frames carry FIFO error flags");
      if ((record_flags_seen[record] & slot_flags[i]) != slot_flags[i])
        fail($sformatf("sweep %0d: H3 flags 0x%02h miss the overrange flags 0x%02h of its words",
                       record_number[record], record_flags_seen[record], slot_flags[i]));
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    int record;
    logic [31:0] written_before [128];
    logic [31:0] value;

    load_case(0, "short");
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    wait_mid_frame(frame_length / 3);
    for (int a = 0; a < 128; a++) written_before[a] = shadow[a];

    // Reset mid-frame, then an SPI write and a sweep start in the first cycle after it
    // Each domain leaves reset two of its own clock edges after rst_n rises, so cs_n falls
    // 2 ns after the second core edge and sweep_start rises in the middle of the ADC cycle
    // after the second ADC edge.
    progress($sformatf("rst_n for %0.0f ns in mid-frame, byte %0d", CORE_RESET_LENGTH, monitor_count));
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    record = new_record(-1, MODE_VALIDITY, samples_per_frame, 1);
    frames_forbidden = 1'b0;
    fork
      begin
        bit [31:0] unused;
        string problem;
        repeat (2) @(posedge clk_core);
        #(0.2 * core_period);
        u_spi.transfer({1'b0, 7'(ADDRESS_FRAC), 32'h0000_1234}, 40, 1'b1, unused, problem);
        if (problem != "") fail($sformatf("SPI write after reset: %s", problem));
        shadow[ADDRESS_FRAC] = 32'h0000_1234;
      end
      begin
        repeat (2) @(posedge adc_clk);
        #(0.35 * core_period);
        pulse_sweep_start(-1, 1'b1);
      end
    join
    progress("SPI write and sweep start in the first cycle after rst_n");
    expect_register(ADDRESS_COUNTS, 32'h0000_0001, "COUNTS after the sweep start that followed the reset");
    expect_register(ADDRESS_FRAC, 32'h0000_1234, "write that started in the first cycle after rst_n");
    expect_status(32'h7F, 32'h10, "STATUS during the sweep after the reset");
    for (int a = 0; a < 128; a++) begin
      if (is_mapped(a) && !is_read_only(a) && a != ADDRESS_FRAC && written_before[a] != reset_value(a))
        expect_register(a, reset_value(a), "register after rst_n");
    end
    expect_register(ADDRESS_ID, ID_BASE + lanes, "ID after rst_n");
    finish_sweep(record);
    check_first_valid(record);

    // Reset mid-frame again and check that the chip stays idle
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    finish_sweep(record);
    wait_mid_frame(frame_length / 2);
    progress($sformatf("rst_n for %0.0f ns in mid-frame, byte %0d", CORE_RESET_LENGTH, monitor_count));
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    expect_idle(2 * samples_per_frame * 32, "after rst_n");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS while idle after rst_n");
    expect_register(ADDRESS_COUNTS, 32'h0, "COUNTS while idle after rst_n");
    spi_read(ADDRESS_N0, value);
    if (value != 32'd1) fail($sformatf("N0 reads %0d after rst_n, expected 1", value));

    // Next sweep, bit-exact
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    finish_sweep(record);
    if (record_frames[record] == 0 || frame_log_number[frame_log_count - record_frames[record]] != 0)
      fail("first frame after rst_n is not frame 0");
  endtask

  // jtag_trst_n alone in mid-traffic
  task automatic test_reset_tap();
    int record;
    bit [63:0] value;
    bit [63:0] ones;
    bit [31:0] status;
    int edges;

    // Leave the TAP in Shift-DR under BYPASS, then reset it with TMS
    load_instruction(IR_BYPASS);
    u_jtag.step_idle(1'b1);
    u_jtag.step_idle(1'b0);
    u_jtag.step_idle(1'b0);
    u_jtag.reset_by_tms();
    expect_idcode("after TMS reset from Shift-DR");
    progress("TMS reset from Shift-DR selects IDCODE");

    // Drive the output pins from the BSR, then reset the TAP
    monitor_enabled = 1'b0;
    ones = '1;
    load_instruction(IR_SAMPLE);
    u_jtag.scan_dr(ones, BSR_LENGTH, value);
    load_instruction(IR_EXTEST);
    #(TCK_PERIOD);
    if ({spi_miso, out_valid, out_frame, out_data, out_clk} !== 12'hFFF) fail("EXTEST does not drive the preloaded ones");
    pulse_tap_reset(TAP_RESET_LENGTH);
    #(TCK_PERIOD);
    edges = 0;
    repeat (20) begin
      @(posedge clk_core);
      #1;
      if (out_clk === 1'b1) edges++;
    end
    if (edges != 20 || {spi_miso, out_valid, out_frame, out_data} !== 11'h0)
      fail("outputs not functional after jtag_trst_n ended EXTEST");
    u_jtag.idle(1);
    load_instruction(IR_EXTEST);
    #(TCK_PERIOD);
    edges = 0;
    repeat (20) begin
      @(posedge clk_core);
      #1;
      if (out_clk === 1'b1) edges++;
    end
    if (edges != 0 || {spi_miso, out_valid, out_frame, out_data} !== 11'h0)
      fail("BSR update stage not cleared by jtag_trst_n");
    load_instruction(IR_BYPASS);
    #(TCK_PERIOD);
    monitor_restart();
    progress("jtag_trst_n ends EXTEST and clears the BSR update stage");

    // Sweep with TAP resets in mid-frame
    load_case(0, "short");
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    wait_mid_frame(frame_length / 3);
    progress($sformatf("jtag_trst_n for %0.0f ns in mid-frame, byte %0d", TAP_RESET_LENGTH, monitor_count));
    pulse_tap_reset(TAP_RESET_LENGTH);
    u_jtag.idle(1);
    expect_idcode("TAP access right after jtag_trst_n");

    // Reset in the middle of a BSR shift
    load_instruction(IR_SAMPLE);
    u_jtag.step_idle(1'b1);
    u_jtag.step_idle(1'b0);
    u_jtag.step_idle(1'b0);
    for (int i = 0; i < 20; i++) begin
      logic unused;
      u_jtag.step(1'b0, i[0], unused);
    end
    progress("jtag_trst_n in the middle of a BSR shift");
    pulse_tap_reset(TAP_RESET_LENGTH);
    u_jtag.idle(1);
    expect_idcode("TAP access right after jtag_trst_n in a shift");
    load_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (bist_busy(status) || bist_done(status) || bist_core_in_reset(status))
      fail($sformatf("MBIST_STATUS after jtag_trst_n: %s", bist_text(status)));
    load_instruction(IR_BYPASS);

    // The sweep must not notice
    finish_sweep(record);
    expect_status(32'h7F, 32'h10, "STATUS after the TAP resets");
  endtask

  // Both resets from random pin activity, then rst_n across a FIFO transfer
  task automatic test_reset_all();
    int record;
    realtime offset;
    realtime duration;
    bit [31:0] status;

    load_case(0, "short");
    for (int trial = 0; trial < 3; trial++) begin
      duration = 500.0 + $urandom_range(3000);

      // Drive random values on every input
      monitor_enabled = 1'b0;
      drive_mode = DRIVE_RANDOM;
      progress($sformatf("random start %0d: %0.0f ns of random pin activity", trial, duration));
      while (duration > 0) begin
        realtime pause;
        pause = 3.0 + $urandom_range(40) + $urandom_range(999) / 1000.0;
        #(pause);
        duration -= pause;
        sweep_start = $urandom;
        u_spi.drive_pins($urandom, $urandom, $urandom);
        u_jtag.drive_pins($urandom, $urandom);
        jtag_trst_n = $urandom_range(7) != 0;
        scan_en = $urandom;
        test_mode = $urandom_range(7) == 0;
      end
      test_mode = 1'b0;
      scan_en = 1'b0;
      #($urandom_range(20) + $urandom_range(999) / 1000.0);

      // Reset both domains together
      abort_allowed = 1'b1;
      rst_n = 1'b0;
      jtag_trst_n = 1'b0;
      monitor_restart();
      #(CORE_RESET_LENGTH / 2);
      sweep_start = 1'b0;
      u_spi.drive_pins(1'b0, 1'b1, 1'b0);
      u_jtag.drive_pins(1'b0, 1'b0);
      drive_mode = DRIVE_STREAM;
      #(CORE_RESET_LENGTH / 2);
      forget_sweeps();
      reset_shadow();
      frames_forbidden = 1'b1;
      rst_n = 1'b1;
      jtag_trst_n = 1'b1;
      #1;
      abort_allowed = 1'b0;

      // Check the reset state
      u_jtag.idle(2);
      expect_idcode("after both resets");
      load_instruction(IR_MBIST_STATUS);
      read_bist_status(status);
      if (bist_busy(status) || bist_done(status) || bist_pass(status) || bist_fail(status) != 0)
        fail($sformatf("MBIST_STATUS after both resets: %s", bist_text(status)));
      load_instruction(IR_BYPASS);
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS after both resets");
      expect_register(ADDRESS_COUNTS, 32'h0, "COUNTS after both resets");
      expect_register(ADDRESS_N0, 32'h1, "N0 after both resets");
      expect_register(ADDRESS_FRAC, 32'h0, "FRAC after both resets");
      expect_register(8'h18, 32'h4000_0000, "TAP_0_0 after both resets");
      expect_idle(200, "after both resets");

      // Clean sweep
      start_sweep(0, MODE_CLEAN, samples_per_frame, record);
      finish_sweep(record);
    end

    // Assert rst_n at offsets across four ADC cycles of a running transfer
    for (int trial = 0; trial < 16; trial++) begin
      offset = 0.3 + 2.6 * trial;
      if (trial > 0) begin
        start_sweep(0, MODE_CLEAN, samples_per_frame, record);
        finish_sweep(record);
      end
      @(posedge adc_clk);
      #(offset);
      progress($sformatf("rst_n %0.1f ns after an ADC edge, FIFO running", offset));
      pulse_core_reset(CORE_RESET_LENGTH);
      expect_idle(100, "after rst_n");
    end
    start_sweep(0, MODE_CLEAN, samples_per_frame, record);
    finish_sweep(record);
  endtask

  // Check a sweep that had a FIFO error
  function automatic void check_error_sweep(input int record, input int flag);
    for (int k = 0; k < lanes; k++) begin
      if (record_onset[record][k] < 0) fail($sformatf("sweep %0d lane %0d: no invalid output after the FIFO error",
                                                      record_number[record], k));
      if (record_onset[record][k] <= first_valid(record_n0[record], k))
        fail($sformatf("sweep %0d lane %0d: outputs invalid from %0d, before any valid one", record_number[record], k,
                       record_onset[record][k]));
    end
    if (!record_flags_seen[record][flag]) fail($sformatf("sweep %0d: no frame with H3 bit %0d", record_number[record], flag));
  endfunction

  // Poll STATUS until a bit is set
  task automatic wait_status_bit(input int bit_index, input int limit_us);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    spi_read(ADDRESS_STATUS, value);
    while (!value[bit_index]) begin
      if ($realtime - start > limit_us * 1000.0) fail($sformatf("STATUS bit %0d not set within %0d us", bit_index, limit_us));
      spi_read(ADDRESS_STATUS, value);
    end
    progress($sformatf("STATUS 0x%08h", value));
  endtask

  // Clean sweep after a FIFO error
  task automatic recentred_sweep();
    int record;
    restore_adc_clock();
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    finish_sweep(record);
    if (record_flags_seen[record][1:0] != 2'b00) fail($sformatf("recentred sweep has flags 0x%02h", record_flags_seen[record]));
    expect_status(32'h53, 32'h10, "STATUS in the recentred sweep");
  endtask

  // FIFO underflow and overflow
  task automatic test_fifo();
    int record;
    int budget;

    load_case(0, "short");
    budget = 2 * samples_per_frame;

    // Underflow from a slow ADC clock
    start_sweep(0, MODE_ERROR, budget, record);
    record_budget[record] = budget;
    record_error[record] = 8'h1 << STATUS_UNDERFLOW;
    wait (stream_captured >= 2000);
    progress("ADC clock 1% slow");
    adc_half = 0.505 * core_period;
    wait_status_bit(STATUS_UNDERFLOW, 40);
    adc_half = 0.5 * core_period;
    expect_status(32'h53, 32'h52, "STATUS after underflow");
    wait_received(record, budget);
    report_sweep(record);
    check_error_sweep(record, STATUS_UNDERFLOW);
    recentred_sweep();

    // Overflow from a fast ADC clock, with overrange flags after it
    start_sweep(0, MODE_ERROR, budget, record);
    record_budget[record] = budget;
    record_error[record] = 8'h1 << STATUS_OVERFLOW;
    wait (stream_captured >= 1800);
    progress("ADC clock 1% fast");
    adc_half = 0.495 * core_period;
    wait_status_bit(STATUS_OVERFLOW, 40);
    adc_half = 0.5 * core_period;
    inject_main_first = stream_next + 20;
    inject_aux_first = stream_next + 40;
    #(1000);
    expect_status(32'h5F, 32'h5D, "STATUS after overflow and overrange");
    inject_main_first = -1;
    inject_aux_first = -1;
    wait_received(record, budget);
    report_sweep(record);
    check_error_sweep(record, STATUS_OVERFLOW);
    if (record_flags_seen[record][3:2] != 2'b11) fail("no frame carries both overrange flags");
    recentred_sweep();

    // Underflow from a stopped ADC clock
    start_sweep(0, MODE_ERROR, budget, record);
    record_budget[record] = budget;
    record_error[record] = 8'h1 << STATUS_UNDERFLOW;
    wait (stream_captured >= 2400);
    progress("ADC clock stopped for 300 ns");
    adc_stop = 1'b1;
    #(300);
    adc_stop = 1'b0;
    wait_status_bit(STATUS_UNDERFLOW, 10);
    wait_received(record, budget);
    report_sweep(record);
    check_error_sweep(record, STATUS_UNDERFLOW);
    recentred_sweep();
  endtask

  // Step to the middle of the ADC cycle after a core edge
  // With the ADC clock aligned by restore_adc_clock, every sweep start raised at such a point, or
  // a whole number of core cycles after one, meets the same ADC and core edges.
  task automatic align_sweep_start();
    @(posedge clk_core);
    #(adc_phase + 0.35 * core_period);
  endtask

  // Raise sweep_start at a given time for 40 ns
  task automatic sweep_start_at(input realtime when, input int slot);
    if ($realtime > when) fail($sformatf("sweep start at %0.3f us is already past", when / 1000.0));
    #(when - $realtime);
    next_slot = slot;
    sweep_start = 1'b1;
    #(40.0);
    sweep_start = 1'b0;
  endtask

  // Open the record of a sweep that a FIFO error spoils
  function automatic int new_bad_record(input int mode, input int flag);
    int record;
    record = new_record(0, mode, slot_outputs[0], slot_n0[0]);
    record_error[record] = 8'h1 << flag;
    record_flags_allowed[record] = slot_flags[0] | record_error[record];
    return record;
  endfunction

  // Run the ADC clock 1% fast or slow for long enough to overflow or underflow the FIFO
  task automatic spoil_sweep(input realtime when, input int flag);
    localparam int OFFSET_CYCLES = 900;
    if ($realtime > when) fail($sformatf("clock offset at %0.3f us is already past", when / 1000.0));
    #(when - $realtime);
    adc_half = (flag == STATUS_OVERFLOW ? 0.495 : 0.505) * core_period;
    #(OFFSET_CYCLES * core_period);
    restore_adc_clock();
    expect_status(32'h53, 32'h50 | (32'h1 << flag), "STATUS after the ADC clock offset");
  endtask

  // STATUS in the first RUN cycle after a sweep whose words all carry both overrange bits
  // Each trial starts a sweep of flagged words, then 1.5 us later a sweep of clean words, and reads
  // STATUS so that the read captures one core cycle later in each trial. A read's 8th rising SCK
  // edge comes 753 ns after its transfer's core edge, and the capture 30 to 50 ns after that
  // (Nokoue-PNC interface, SPI port), so CAPTURE_CYCLES is 79.
  // The clean sweeps send a few outputs before the filling rule's first valid one, so frames
  // carry only the invalid code until the closing sweep.
  task automatic test_status_at_start();
    localparam int TRIALS = 20;
    localparam int CAPTURE_CYCLES = 79;
    localparam int FIRST_CAPTURE = 6;
    localparam realtime TRIAL_SPACING = 5000.0;
    localparam realtime CLEAN_DELAY = 1500.0;
    logic [31:0] status [TRIALS];
    realtime first_start;
    int record;
    int first_run;
    string line;

    load_case(0, "short");

    // Begin with a sweep that has a header of its own, if none is filling
    if (monitor_current < 0) begin
      start_sweep(0, MODE_CLEAN, samples_per_frame, record);
      finish_sweep(record);
    end
    restore_adc_clock();
    align_sweep_start();
    first_start = $realtime + 1000.0;
    progress($sformatf("%0d trials of a flagged sweep, a clean sweep and a STATUS read around its first RUN cycle",
                       TRIALS));
    fork
      for (int k = 0; k < TRIALS; k++) begin
        record = new_record(0, MODE_ALL_INVALID, 0, slot_n0[0]);
        record_flags_allowed[record] = 8'h0C;
        #(first_start + k * TRIAL_SPACING - $realtime);
        overrange_all = 1'b1;
        sweep_start_at(first_start + k * TRIAL_SPACING, 0);
        #(CLEAN_DELAY - 40.0 - 1.0);
        overrange_all = 1'b0;
        record = new_record(0, MODE_ALL_INVALID, 0, slot_n0[0]);
        sweep_start_at(first_start + k * TRIAL_SPACING + CLEAN_DELAY, 0);
      end
      for (int k = 0; k < TRIALS; k++) begin
        realtime read_edge;
        read_edge = first_start + k * TRIAL_SPACING + CLEAN_DELAY - adc_phase - 0.35 * core_period +
               (FIRST_CAPTURE + k - CAPTURE_CYCLES) * core_period;
        #(read_edge - 1.0 - $realtime);
        spi_read(ADDRESS_STATUS, status[k]);
      end
    join

    // Find the first read that shows running after one that shows REFILL
    line = "";
    first_run = -1;
    for (int k = 0; k < TRIALS; k++) begin
      line = {line, $sformatf(" %02h", status[k][7:0])};
      if (first_run < 0 && k > 0 && status[k][4] && !status[k - 1][4]) first_run = k;
    end
    progress($sformatf("STATUS captured %0d to %0d cycles after the clean sweep's start:%s", FIRST_CAPTURE,
                       FIRST_CAPTURE + TRIALS - 1, line));
    if (first_run < 0) fail($sformatf("no STATUS read fell on the first RUN cycle of the clean sweep:%s", line));
    if (status[first_run - 1][3:2] != 2'b11)
      fail($sformatf("STATUS 0x%02h in REFILL before the clean sweep, expected the flagged sweep's main_ovr and aux_ovr",
                     status[first_run - 1][7:0]));
    for (int k = first_run; k < TRIALS; k++) begin
      if ((status[k] & 32'h7F) != 32'h10)
        fail($sformatf("STATUS 0x%02h %0d cycles after the first RUN cycle of a sweep whose words carry no overrange bit, expected 0x10",
                       status[k][7:0], k - first_run));
    end
    progress($sformatf("running rises at trial %0d, and every read in RUN shows 0x10", first_run));

    // Clean sweep, whose frames must carry no overrange flag
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    finish_sweep(record);
    if (record_flags_seen[record] != 8'h00) fail($sformatf("sweep after the trials has H3 flags 0x%02h", record_flags_seen[record]));
  endtask

  // H3 of a bad sweep's last frame when the next sweep start meets lane 0's last output
  // After a core reset the buffer fills from index 0. Each bad sweep here sends exactly S outputs
  // per lane, so its last lane 0 output opens index S - 1 and the next sweep begins at index 0 of
  // the other half. At a sweep start spacing of CUT_LAST_OUTPUT cycles, that output leaves in the
  // first cycle after RUN, and at up to 3 cycles more it leaves between the flush and the end of RUN.
  // A last sweep, one cycle shorter, must send one output less, which shows that the spacing is
  // exact. No header marks its start, so its outputs, all invalid, count with the sweep before it.
  task automatic test_last_group();
    localparam int CUT_LAST_OUTPUT = 2857;
    localparam int SPOIL_START = 1500;
    localparam int PROBE_SPOIL_START = 100;
    localparam int PHASES = 5;
    int records [2 * PHASES];
    int flags [2 * PHASES];
    realtime anchor;
    int record;
    int last;

    load_case(0, "short");
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    apply_registers(0, 0);
    wait_register_settle();
    restore_adc_clock();
    frames_forbidden = 1'b0;
    boundaries_at_zero = 1'b1;
    align_sweep_start();
    anchor = $realtime;

    // Cut each phase with an overflow and an underflow, the latest cut first
    for (int trial = 0; trial < 2 * PHASES; trial++) begin
      int phase;
      phase = PHASES - 1 - trial / 2;
      flags[trial] = trial[0] ? STATUS_UNDERFLOW : STATUS_OVERFLOW;
      records[trial] = new_bad_record(MODE_ERROR, flags[trial]);
      progress($sformatf("sweep %0d: %s, cut %0d cycles after its start", record_number[records[trial]],
                         flags[trial] == STATUS_OVERFLOW ? "overflow" : "underflow", CUT_LAST_OUTPUT + phase));
      sweep_start_at(anchor, 0);
      spoil_sweep(anchor + SPOIL_START * core_period, flags[trial]);
      anchor += (CUT_LAST_OUTPUT + phase) * core_period;
    end

    // Probe the spacing with a sweep one cycle shorter
    record = new_bad_record(MODE_ALL_INVALID, STATUS_OVERFLOW);
    progress($sformatf("sweep %0d: overflow from the start, cut %0d cycles after its start", record_number[record],
                       CUT_LAST_OUTPUT - 1));
    sweep_start_at(anchor, 0);
    boundaries_at_zero = 1'b0;
    spoil_sweep(anchor + PROBE_SPOIL_START * core_period, STATUS_OVERFLOW);
    anchor += (CUT_LAST_OUTPUT - 1) * core_period;
    record = new_record(0, MODE_CLEAN, slot_outputs[0], slot_n0[0]);
    sweep_start_at(anchor, 0);
    finish_sweep(record);

    // Check that every bad sweep filled exactly one frame from index 0
    for (int trial = 0; trial < 2 * PHASES; trial++) begin
      last = trial == 2 * PHASES - 1;
      report_sweep(records[trial]);
      if (record_boundary[records[trial]] != 0 ||
          record_received[records[trial]][0] != (last ? 2 * samples_per_frame - 1 : samples_per_frame))
        fail($sformatf("sweep %0d began at index %0d with %0d lane 0 outputs, the cut plan needs index 0 and %0d",
                       record_number[records[trial]], record_boundary[records[trial]],
                       record_received[records[trial]][0], last ? 2 * samples_per_frame - 1 : samples_per_frame));
      check_error_sweep(records[trial], flags[trial]);
    end
    if (record_boundary[record] != samples_per_frame - 1)
      fail($sformatf("sweep %0d began at index %0d, so the sweep %0d cycles long sent %0d outputs, expected %0d",
                     record_number[record], record_boundary[record], CUT_LAST_OUTPUT - 1, record_boundary[record],
                     samples_per_frame - 1));
    progress($sformatf("%0d bad sweeps each ended at index %0d with H3 showing its FIFO error, and one %0d cycles long ended at index %0d",
                       2 * PHASES, samples_per_frame - 1, CUT_LAST_OUTPUT - 1, samples_per_frame - 2));
  endtask

  // Bad sweeps cut at every phase of lane 0's output period
  // Each sweep of the chain loses samples long before its first valid output, so every output is
  // the invalid code. Chain sweeps of 1500 to 1531 cycles put the next sweep start at each of the
  // 32 cycles of the period. The first sweep is longer than a frame, so that a header marks its
  // boundary. A header marks only one boundary, so each frame checks its samples for the
  // invalid code alone.
  task automatic test_bad_cuts();
    localparam int CHAIN_CYCLES = 1500;
    localparam int LONG_CYCLES = 3200;
    localparam int SPOIL_START = 100;
    realtime anchor;
    int record;
    int flag;
    int first;

    load_case(0, "short");
    apply_registers(0, 0);
    wait_register_settle();
    restore_adc_clock();
    frames_forbidden = 1'b0;
    align_sweep_start();
    anchor = $realtime;
    for (int i = -1; i < 32; i++) begin
      flag = i[0] ? STATUS_UNDERFLOW : STATUS_OVERFLOW;
      record = new_bad_record(MODE_ALL_INVALID, flag);
      if (i < 0) first = record;
      progress($sformatf("sweep %0d: %s, cut %0d cycles after its start", record_number[record],
                         flag == STATUS_OVERFLOW ? "overflow" : "underflow", i < 0 ? LONG_CYCLES : CHAIN_CYCLES + i));
      sweep_start_at(anchor, 0);
      spoil_sweep(anchor + SPOIL_START * core_period, flag);
      anchor += (i < 0 ? LONG_CYCLES : CHAIN_CYCLES + i) * core_period;
    end
    record = new_record(0, MODE_CLEAN, slot_outputs[0], slot_n0[0]);
    sweep_start_at(anchor, 0);
    finish_sweep(record);
    check_first_valid(record);
    progress($sformatf("sweeps %0d to %0d: every output invalid, %0d frames in all", record_number[first],
                       record_number[record] - 1, frames_checked));
  endtask

  // STATUS and the overrange flags after BIST stops a sweep
  task automatic test_status_after_bist();
    int record;
    int flag;
    bit [31:0] status;
    bit [31:0] previous;

    load_case(0, "short");
    apply_registers(0, 0);
    wait_register_settle();
    for (int trial = 0; trial < 3; trial++) begin
      restore_adc_clock();
      frames_forbidden = 1'b0;
      align_sweep_start();
      if (trial < 2) begin
        flag = trial ? STATUS_UNDERFLOW : STATUS_OVERFLOW;
        record = new_bad_record(MODE_ALL_INVALID, flag);
        progress($sformatf("sweep %0d: %s, then BIST", record_number[record], trial ? "underflow" : "overflow"));
        sweep_start_at($realtime + 10.0, 0);
        spoil_sweep($realtime + 100 * core_period, flag);
      end else begin
        overrange_all = 1'b1;
        record = new_record(0, MODE_ALL_INVALID, 0, slot_n0[0]);
        record_flags_allowed[record] = 8'h0C;
        progress($sformatf("sweep %0d: overrange words, then BIST", record_number[record]));
        sweep_start_at($realtime + 10.0, 0);
        #(15000);
        expect_status(32'h7F, 32'h1C, "STATUS in the sweep of overrange words");
      end
      abort_allowed = 1'b1;
      start_bist(32'h1, previous);
      repeat (50) @(posedge clk_core);
      if (monitor_current >= 0) buffer_emptied();
      frames_forbidden = 1'b1;
      abort_allowed = 1'b0;
      overrange_all = 1'b0;
      if (trial < 2) expect_status(32'h7F, 32'h60, "STATUS while BIST runs after a FIFO error");
      wait_bist_done(400, status);
      load_instruction(IR_BYPASS);
      if (trial < 2) expect_status(32'h7F, 32'h40, "STATUS after BIST stopped a sweep with a FIFO error");
    end

    // Clean sweep after BIST stopped the sweep of overrange words
    restore_adc_clock();
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    #(20000);
    expect_status(32'h7F, 32'h10, "STATUS in the clean sweep after BIST");
    finish_sweep(record);
    if (record_flags_seen[record] != 8'h00) fail($sformatf("sweep after BIST has H3 flags 0x%02h", record_flags_seen[record]));
    progress("STATUS and H3 held after BIST");
  endtask


  // SPI register port
  task automatic test_spi();
    int record;
    logic [31:0] pattern;
    logic [31:0] value;
    bit [31:0] unused;
    string problem;
    int unmapped [13];
    int cut_lengths [4];

    // Reset values
    for (int a = 0; a < 128; a++) begin
      if (is_mapped(a)) expect_register(a, reset_value(a), "reset value");
    end
    progress("every register holds its reset value");

    // Write and read back two complementary patterns
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 128; a++) begin
        if (is_mapped(a) && !is_read_only(a)) begin
          pattern = {a[7:0], 8'h5A ^ a[7:0], 16'hC3A5 ^ {a[7:0], a[7:0]}};
          if (pass == 1) pattern = ~pattern;
          spi_write(a, pattern);
        end
      end
      expect_register_file("read-back");
    end
    progress("write and read-back of every writable register");

    // Write and read back at the fastest SCK with the shortest select gap
    begin : shortest_gap
      realtime gap;
      bit [31:0] unused;
      bit [31:0] value_read;
      string problem;

      u_spi.short_gap = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        pattern = pass == 0 ? 32'h5AC3_0F96 : 32'hA53C_F069;
        u_spi.transfer({1'b0, 7'(ADDRESS_RAMP_RATE), pattern}, 40, pass == 1, unused, problem);
        if (problem != "") fail($sformatf("SPI write at the shortest gap: %s", problem));
        shadow[ADDRESS_RAMP_RATE] = pattern & register_mask(ADDRESS_RAMP_RATE);
        gap = $realtime - u_spi.last_end;
        if (gap > 50.0) fail($sformatf("SPI select gap %.1f ns, longer than the 50 ns under test", gap));
        u_spi.transfer({1'b1, 7'(ADDRESS_RAMP_RATE), 32'h0}, 40, 1'b1, value_read, problem);
        if (problem != "") fail($sformatf("SPI read at the shortest gap: %s", problem));
        if (value_read != shadow[ADDRESS_RAMP_RATE])
          fail($sformatf("RAMP_RATE read 0x%08h right after writing 0x%08h", value_read, shadow[ADDRESS_RAMP_RATE]));
        spi_transfers += 2;
      end
      u_spi.short_gap = 1'b0;
      progress($sformatf("write and read back at 10 MHz with cs_n high for %.1f ns between transfers", gap));
    end

    // Read-only registers ignore writes
    spi_write(ADDRESS_ID, 32'hFFFF_FFFF);
    spi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    spi_write(ADDRESS_COUNTS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_BASE + lanes, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDRESS_COUNTS, 32'h0, "COUNTS after a write");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{8'h06, 8'h0F, 8'h11, 8'h17, 8'h41, 8'h42, 8'h43, 8'h50, 8'h58, 8'h5F, 8'h7F,
                 16 * (lanes + 1), 16 * (lanes + 1) + 8};
    foreach (unmapped[i]) begin
      if (is_mapped(unmapped[i])) continue;
      spi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_register_file("after writes to unmapped addresses");
    progress("read-only registers and unmapped addresses");

    // Transfers cut short by cs_n
    cut_lengths = '{1, 8, 20, 39};
    foreach (cut_lengths[i]) begin
      u_spi.transfer({1'b0, 7'(ADDRESS_FRAC), 32'h0000_9999}, cut_lengths[i], 1'b0, unused, problem);
      if (problem != "") fail(problem);
      expect_register(ADDRESS_FRAC, shadow[ADDRESS_FRAC], $sformatf("write cut after %0d bits", cut_lengths[i]));
    end
    u_spi.transfer({1'b1, 7'(ADDRESS_ID), 32'h0}, 20, 1'b0, unused, problem);
    expect_register(ADDRESS_ID, ID_BASE + lanes, "read after a read cut short");
    progress("transfers cut short by cs_n are dropped");

    // Transfers during core reset are ignored
    rst_n = 1'b0;
    abort_allowed = 1'b1;
    #(CORE_RESET_LENGTH);
    u_spi.transfer({1'b0, 7'(ADDRESS_N0), 32'h0000_0033}, 40, 1'b0, unused, problem);
    u_spi.transfer({1'b1, 7'(ADDRESS_ID), 32'h0}, 40, 1'b0, value, problem);
    if (value != 32'h0 || problem != "") fail($sformatf("MISO during core reset: read 0x%08h %s", value, problem));
    align_core(0.6 * core_period);
    pulse_core_reset(10.0);
    expect_register_file("after transfers during core reset");
    progress("transfers during core reset are ignored");

    // A write during a sweep waits for the next sweep
    load_case(0, "fraction_05");
    load_case(1, "fraction_09");
    start_sweep(0, MODE_CLEAN, 2 * samples_per_frame, record);
    wait (stream_captured >= 100);
    apply_registers(1, 1);
    spi_write(ADDRESS_N0, 32'd60);
    spi_write(ADDRESS_RAMP_RATE, ~shadow[ADDRESS_RAMP_RATE]);
    spi_write(8'h10, 32'h1234_5678);
    expect_register(ADDRESS_N0, 32'd60, "N0 written during a sweep");
    expect_status(32'h7F, 32'h10, "STATUS during a sweep");
    finish_sweep(record);
    spi_read(ADDRESS_COUNTS, value);
    if (value[15:0] != 16'd1 || value[31:16] < frames_checked || value[31:16] > frames_checked + 1)
      fail($sformatf("COUNTS 0x%08h with sweep 1 after %0d frames", value, frames_checked));
    start_sweep(1, MODE_CLEAN, 2 * samples_per_frame, record);
    finish_sweep(record);
    spi_read(ADDRESS_COUNTS, value);
    if (value[15:0] != 16'd2) fail($sformatf("COUNTS 0x%08h in sweep 2", value));
    progress("per-sweep registers written during a sweep act from the next sweep");
  endtask

  `include "bsdl_check.svh"

  // BSR captures of the input pins
  task automatic check_sample_capture(input logic [36:0] inputs, input bit check_outputs);
    bit [63:0] value;
    drive_mode = DRIVE_MANUAL;
    rst_n = inputs[0];
    sweep_start = inputs[1];
    u_spi.drive_pins(inputs[2], inputs[3], inputs[4]);
    test_mode = inputs[5];
    scan_en = inputs[6];
    adc_main_data = inputs[20:7];
    adc_main_ovr = inputs[21];
    adc_aux_data = inputs[35:22];
    adc_aux_ovr = inputs[36];
    #(TCK_PERIOD);
    load_instruction(IR_SAMPLE);
    u_jtag.scan_dr(64'h0, BSR_LENGTH, value);
    if (value[48:12] != inputs)
      fail($sformatf("SAMPLE captures inputs 0x%010h, pins 0x%010h", value[48:12], inputs));
    if (check_outputs && value[11:1] != 11'h0) fail($sformatf("SAMPLE captures outputs 0x%03h, expected 0", value[11:1]));
  endtask

  // TAP instructions and memory BIST
  task automatic test_tap();
    bit [63:0] value;
    bit [63:0] pattern;
    bit [31:0] status;
    bit [31:0] mask;
    bit [31:0] previous;
    logic [11:0] pins;
    logic [11:0] held;
    logic [36:0] inputs;
    bit [63:0] patterns [];
    bit [63:0] captured [];
    logic [9:0] bus_patterns [6];
    int captures;
    int changes;
    realtime started;
    bit [3:0] codes [6];

    // IDCODE after TRST
    pulse_tap_reset(TAP_RESET_LENGTH);
    u_jtag.idle(1);
    expect_idcode("after jtag_trst_n");
    load_instruction(IR_IDCODE);
    expect_idcode("with the IDCODE instruction");
    progress("IDCODE");

    // BYPASS and the codes that select it
    codes = '{IR_BYPASS, 4'b0011, 4'b0101, 4'b0111, 4'b1010, 4'b1110};
    foreach (codes[i]) begin
      load_instruction(codes[i]);
      pattern = {$urandom, $urandom};
      u_jtag.scan_dr(pattern, 33, value);
      if (value[32:0] != {pattern[31:0], 1'b0})
        fail($sformatf("instruction %04b: bypass shifts out 0x%09h for 0x%08h", codes[i], value[32:0], pattern[31:0]));
    end
    progress("BYPASS is a one-bit delay that captures 0");

    // Shifts that stop in Pause-IR and Pause-DR and resume
    u_jtag.shift_paused(1'b1, {60'h0, IR_IDCODE}, 4, 2, value);
    if (value[3:0] != 4'b0101) fail($sformatf("Capture-IR gives %04b through a paused shift, expected 0101", value[3:0]));
    u_jtag.shift_paused(1'b0, {$urandom, $urandom}, 32, 13, value);
    if (value[31:0] != IDCODE) fail($sformatf("IDCODE reads 0x%08h through a paused shift, expected 0x%08h", value[31:0], IDCODE));
    if (u_jtag.idle_tdo_errors != 0) fail("TDO not 0 in Exit1, Pause or Exit2");
    progress("IR and DR shifts resume after Pause-IR and Pause-DR");

    // Update-IR without a shift loads the captured 0101, a code that selects BYPASS
    u_jtag.update_captured_ir();
    pattern = {$urandom, $urandom};
    u_jtag.scan_dr(pattern, 33, value);
    if (value[32:0] != {pattern[31:0], 1'b0})
      fail($sformatf("IR from Capture-IR alone: shifts out 0x%09h for 0x%08h, expected BYPASS", value[32:0], pattern[31:0]));
    progress("Update-IR straight after Capture-IR selects BYPASS");

    // SAMPLE/PRELOAD captures the input pins
    monitor_enabled = 1'b0;
    check_sample_capture({1'b0, 14'h15A3, 1'b1, 14'h2A5C, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0}, 1'b1);
    check_sample_capture({1'b1, ~14'h15A3, 1'b0, ~14'h2A5C, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1}, 1'b1);
    progress("SAMPLE/PRELOAD captures the input pins");

    // EXTEST drives the output pins from the BSR
    pins = 12'b1010_0110_1001;
    load_instruction(IR_SAMPLE);
    u_jtag.scan_dr({52'h0, pins}, BSR_LENGTH, value);
    load_instruction(IR_EXTEST);
    #(TCK_PERIOD);
    if ({spi_miso, out_valid, out_frame, out_data, out_clk} !== pins)
      fail($sformatf("EXTEST drives 0x%03h, preloaded 0x%03h", {spi_miso, out_valid, out_frame, out_data, out_clk}, pins));
    u_jtag.scan_dr({52'h0, ~pins}, BSR_LENGTH, value);
    #(TCK_PERIOD);
    if ({spi_miso, out_valid, out_frame, out_data, out_clk} !== ~pins)
      fail($sformatf("EXTEST drives 0x%03h, shifted 0x%03h", {spi_miso, out_valid, out_frame, out_data, out_clk}, ~pins));
    if (value[48:12] != {adc_aux_ovr, adc_aux_data, adc_main_ovr, adc_main_data, scan_en, test_mode, spi_mosi,
                         spi_cs_n, spi_sck, sweep_start, rst_n})
      fail("EXTEST does not capture the input pins");
    progress("EXTEST drives the output pins from the BSR");

    // Board test of the output bus with back-to-back scans
    // Each scan captures while the previous pattern is on the pins and updates the next one, so
    // a board device samples every pattern 2.5 TCK periods after its update.
    inputs = {adc_aux_ovr, adc_aux_data, adc_main_ovr, adc_main_data, scan_en, test_mode, spi_mosi, spi_cs_n, spi_sck,
              sweep_start, rst_n};
    bus_patterns = '{10'h3FF, 10'h000, 10'h155, 10'h2AA, 10'h0F0, 10'h30F};
    patterns = new[6];
    foreach (patterns[k]) patterns[k] = {52'h0, ~k[0], bus_patterns[k], k[0]};
    extest_samples.delete();
    captures = extest_captures;
    changes = extest_changes;
    u_jtag.scan_dr_back_to_back(patterns, BSR_LENGTH, captured);
    if (extest_captures - captures != patterns.size())
      fail($sformatf("EXTEST assertion evaluated at %0d of %0d captures", extest_captures - captures, patterns.size()));
    if (extest_changes - changes < patterns.size())
      fail($sformatf("EXTEST assertion saw %0d bus changes for %0d updates", extest_changes - changes, patterns.size()));
    held = ~pins;
    foreach (patterns[k]) begin
      if (extest_samples[k] !== held[10:1])
        fail($sformatf("EXTEST scan %0d: a board device samples out_valid, out_frame, out_data 0x%03h, expected 0x%03h", k,
                       extest_samples[k], held[10:1]));
      if (captured[k][48:12] != inputs) fail($sformatf("EXTEST scan %0d does not capture the input pins", k));
      held = patterns[k][11:0];
    end
    #(TCK_PERIOD);
    if ({spi_miso, out_valid, out_frame, out_data, out_clk} !== held)
      fail($sformatf("EXTEST drives 0x%03h after the last scan, shifted 0x%03h", {spi_miso, out_valid, out_frame, out_data,
                     out_clk}, held));
    progress($sformatf("EXTEST board test: %0d back-to-back scans, the bus sampled at least %0.1f ns after each update",
                       patterns.size(), extest_shortest));
    check_bsdl_cells();
    load_instruction(IR_BYPASS);
    #(TCK_PERIOD);
    drive_mode = DRIVE_STREAM;
    sweep_start = 1'b0;
    u_spi.drive_pins(1'b0, 1'b1, 1'b0);
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    monitor_restart();

    // BIST on every macro
    mask = (32'h1 << num_macros) - 1;
    start_bist(mask, previous);
    started = $realtime;
    read_bist_status(status);
    if (!bist_busy(status) || bist_done(status)) fail($sformatf("BIST not running after its start: %s", bist_text(status)));
    expect_status(32'h7F, 32'h20, "STATUS while BIST runs");
    wait_bist_done(400, status);
    progress($sformatf("BIST on all macros done in about %0.0f us: %s", ($realtime - started) / 1000.0, bist_text(status)));
    if (bist_busy(status) || !bist_pass(status) || bist_fail(status) != 0) fail($sformatf("BIST: %s", bist_text(status)));
    load_instruction(IR_MBIST_CTRL);
    u_jtag.scan_dr(64'h0, num_macros + 1, value);
    if (value[31:0] != mask) fail($sformatf("MBIST_CTRL captures 0x%03h, expected mask 0x%03h", value[31:0], mask));

    // TRST leaves the BIST request alone
    pulse_tap_reset(TAP_RESET_LENGTH);
    u_jtag.idle(1);
    load_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (bist_busy(status) || !bist_done(status) || !bist_pass(status))
      fail($sformatf("MBIST_STATUS after jtag_trst_n: %s", bist_text(status)));
    expect_status(32'h20, 32'h00, "STATUS after jtag_trst_n");

    // BIST with a mask, with TRST in mid-run
    mask = 32'h0A5 & ((32'h1 << num_macros) - 1);
    start_bist(mask, previous);
    #(20000);
    pulse_tap_reset(TAP_RESET_LENGTH);
    u_jtag.idle(1);
    load_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (!bist_busy(status)) fail($sformatf("BIST stopped by jtag_trst_n: %s", bist_text(status)));
    wait_bist_done(400, status);
    progress($sformatf("BIST with mask 0x%03h: %s", mask, bist_text(status)));
    if (!bist_pass(status) || bist_fail(status) != 0) fail($sformatf("BIST: %s", bist_text(status)));

    // BIST start during rst_n is ignored
    rst_n = 1'b0;
    abort_allowed = 1'b1;
    #(4 * TCK_PERIOD);
    read_bist_status(status);
    if (!bist_core_in_reset(status)) fail($sformatf("MBIST_STATUS during rst_n: %s", bist_text(status)));
    start_bist(mask, previous);
    align_core(0.6 * core_period);
    pulse_core_reset(10.0);
    #(4 * TCK_PERIOD);
    read_bist_status(status);
    if (status != 0) fail($sformatf("MBIST_STATUS after a start during rst_n: %s", bist_text(status)));
    #(5000);
    read_bist_status(status);
    if (status != 0) fail($sformatf("BIST started during rst_n: %s", bist_text(status)));
    expect_status(32'h20, 32'h00, "STATUS after a BIST start during rst_n");
    progress("BIST start during rst_n is ignored");

    // rst_n in mid-BIST stops the run
    start_bist((32'h1 << num_macros) - 1, previous);
    #(30000);
    read_bist_status(status);
    if (!bist_busy(status)) fail($sformatf("BIST not running: %s", bist_text(status)));
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    #(4 * TCK_PERIOD);
    read_bist_status(status);
    if (status != 0) fail($sformatf("MBIST_STATUS after rst_n in mid-BIST: %s", bist_text(status)));
    expect_status(32'h20, 32'h00, "STATUS after rst_n in mid-BIST");
    #(20000);
    read_bist_status(status);
    if (status != 0) fail($sformatf("BIST resumed after rst_n: %s", bist_text(status)));
    progress("rst_n in mid-BIST stops the run and clears its status");

    // MBIST_CTRL updates just before and just after the TCK domain leaves reset
    update_at_core_release(1, status);
    if (status != 0)
      fail($sformatf("BIST started by an update before the TCK domain left reset: %s", bist_text(status)));
    update_at_core_release(2, status);
    if (!bist_busy(status))
      fail($sformatf("BIST not started by an update in the first TCK cycle after reset: %s", bist_text(status)));
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    #(4 * TCK_PERIOD);
    read_bist_status(status);
    if (status != 0) fail($sformatf("MBIST_STATUS after rst_n: %s", bist_text(status)));
    progress("MBIST_CTRL update ignored before the TCK domain leaves reset and taken in its first cycle");

    // Test pins in the BSR
    monitor_enabled = 1'b0;
    check_sample_capture({1'b0, 14'h0, 1'b0, 14'h0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1}, 1'b0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    drive_mode = DRIVE_STREAM;
    u_spi.drive_pins(1'b0, 1'b1, 1'b0);
    align_core(0.6 * core_period);
    pulse_core_reset(CORE_RESET_LENGTH);
    load_instruction(IR_BYPASS);
    monitor_restart();
    progress("SAMPLE captures test_mode and scan_en");
    if (u_jtag.idle_tdo_errors != 0) fail("TDO not 0 outside Shift-IR and Shift-DR");
  endtask

  // Sweeps around a BIST run
  task automatic test_mbist_sweep();
    int record;
    bit [31:0] status;
    bit [31:0] previous;
    logic [31:0] counts;

    load_case(0, "short");
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    wait_received(record, samples_per_frame);
    wait_mid_frame(frame_length / 2);

    // Start BIST in mid-frame
    progress($sformatf("BIST start in mid-frame, byte %0d", monitor_count));
    abort_allowed = 1'b1;
    start_bist((32'h1 << num_macros) - 1, previous);
    repeat (50) @(posedge clk_core);
    if (monitor_in_frame) fail("frame still running after the BIST start");
    if (monitor_current >= 0) buffer_emptied();
    frames_forbidden = 1'b1;
    abort_allowed = 1'b0;
    report_sweep(record);
    expect_status(32'h30, 32'h20, "STATUS while BIST runs");

    // A sweep start during BIST is ignored
    #(50000);
    progress("sweep_start during BIST");
    pulse_sweep_start(0, 1'b0);
    spi_read(ADDRESS_COUNTS, counts);
    if (counts[15:0] != 16'd1) fail($sformatf("COUNTS 0x%08h after a sweep start during BIST", counts));
    wait_bist_done(400, status);
    if (!bist_pass(status) || bist_fail(status) != 0) fail($sformatf("BIST: %s", bist_text(status)));
    progress($sformatf("BIST done: %s", bist_text(status)));
    load_instruction(IR_BYPASS);

    // Idle until the next sweep start, then bit-exact
    expect_idle(2 * samples_per_frame * 32, "after BIST");
    expect_status(32'h30, 32'h00, "STATUS after BIST");
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, record);
    finish_sweep(record);
    if (record_number[record] != 2) fail("sweep after BIST is not sweep 2");
  endtask

  // Count the lanes whose last output before the next boundary was a hole
  function automatic int count_holes(input int record);
    int count;
    count = 0;
    for (int k = 1; k < lanes; k++) begin
      if (record_tail[record][k] > 0) count++;
    end
    return count;
  endfunction

  // Sweeps that end in mid-frame
  task automatic test_frames();
    localparam int CUT_START = 2900;
    int first;
    int second;
    int third;
    int first_cut;
    int cut;
    int holes;
    string again;

    again = case_exists("short_again") ? "short_again" : "short";
    load_case(0, "short");
    load_case(1, again);
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, first);
    start_sweep_back_to_back(1, OUTPUT_DEPTH, slot_length[0], second);
    start_sweep_back_to_back(0, OUTPUT_DEPTH, slot_length[1], third);
    finish_sweep(third);
    report_sweep(first);
    report_sweep(second);

    // Each cut sweep must have delivered valid outputs on every lane
    for (int k = 0; k < lanes; k++) begin
      if (record_compared[first][k] <= first_valid(record_n0[first], k) ||
          record_compared[second][k] <= first_valid(record_n0[second], k))
        fail($sformatf("lane %0d: cut sweeps delivered no valid output", k));
    end

    // Frame headers
    for (int i = 0; i < frame_log_count; i++) begin
      progress($sformatf("frame %0d: sweep %0d, boundary %0d", frame_log_number[i],
                         record_number[frame_log_record[i]], frame_log_boundary[i]));
      if (frame_log_number[i] != i) fail("frame numbers do not count from 0");
    end
    if (frame_log_count < 3 || frame_log_boundary[0] != 0) fail("first frame does not start its sweep at sample 0");

    // Cut sweeps at sixteen points two samples apart, which cover the decimation period
    // A cut between lane 0's output and another lane's output of the same index leaves that
    // lane a hole, which must reach the bus as the invalid code in the last place before the boundary.
    // Every cut sweep is kept longer than a frame, because a header marks only one boundary.
    start_sweep(0, MODE_CLEAN, OUTPUT_DEPTH, first_cut);
    cut = first_cut;
    for (int i = 0; i < 16; i++) start_sweep_back_to_back(0, OUTPUT_DEPTH, CUT_START + 2 * i, cut);
    finish_sweep(cut);
    holes = 0;
    for (int record = first_cut; record < cut; record++) begin
      holes += count_holes(record);
      for (int k = 0; k < lanes; k++) begin
        if (record_compared[record][k] <= first_valid(record_n0[record], k))
          fail($sformatf("sweep %0d lane %0d: cut sweep delivered no valid output", record_number[record], k));
      end
    end
    progress($sformatf("%0d sweeps cut at samples %0d to %0d, %0d holes", 16, CUT_START, CUT_START + 30, holes));
  endtask

  //--------------------------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------------------------

  initial begin
    realtime limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    limit = 3.0e6;

    // Watchdog
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run not finished after %0.0f us", limit / 1000.0));
      end
    join_none

    progress($sformatf("test %s", test_name));
    power_up(test_name == "reset_tap");
    case (test_name)
      "workload": test_workload();
      "window_step": run_cases('{"step_n0_1", "step_n0_64", "n0_above_64"}, 1'b1);
      "phase": run_cases('{"fraction_05", "fraction_09", "start_phase_pos", "start_phase_neg", "unwrap_up",
                           "unwrap_down"}, 1'b0);
      "band": run_cases('{"band_low", "band_high", "alias", "aux_overdrive"}, 1'b0);
      "reset_core": test_reset_core();
      "reset_tap": test_reset_tap();
      "reset_all": test_reset_all();
      "fifo": begin
        test_fifo();
        test_status_at_start();
        test_last_group();
      end
      "status_at_start": test_status_at_start();
      "last_group": test_last_group();
      "bad_cuts": test_bad_cuts();
      "spi": test_spi();
      "tap": test_tap();
      "mbist_sweep": begin
        test_mbist_sweep();
        test_status_after_bist();
      end
      "status_after_bist": test_status_after_bist();
      "frames": begin
        test_frames();
        test_bad_cuts();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
