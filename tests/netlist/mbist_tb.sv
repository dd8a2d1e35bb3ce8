// Netlist memory BIST bench
`timescale 1ns/1ps

module mbist_tb;

  localparam int NUM_MACROS = 9;
  localparam int ACCESS_CYCLES = 2 * 10 * 1024;
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime TAP_RESET_LENGTH = 40.0;
  localparam realtime TIME_LIMIT = 1_000_000.0;

  // Pins
  logic        clk_core;
  logic        adc_clk;
  logic [13:0] adc_main_data;
  logic        adc_main_ovr;
  logic [13:0] adc_aux_data;
  logic        adc_aux_ovr;
  logic        rst_n;
  logic        sweep_start;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  logic        test_mode;
  logic        scan_en;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_frame;
  wire         out_valid;
  wire         spi_miso;
  wire         jtag_tdo;

  nokoue_pnc dut (
    .clk_core      (clk_core),
    .adc_clk       (adc_clk),
    .adc_main_data (adc_main_data),
    .adc_main_ovr  (adc_main_ovr),
    .adc_aux_data  (adc_aux_data),
    .adc_aux_ovr   (adc_aux_ovr),
    .rst_n         (rst_n),
    .sweep_start   (sweep_start),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .out_clk       (out_clk),
    .out_data      (out_data),
    .out_frame     (out_frame),
    .out_valid     (out_valid),
    .spi_miso      (spi_miso),
    .jtag_tdo      (jtag_tdo)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    adc_clk = 1'b0;
    #3.3;
    forever #(CORE_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    jtag_tck = 1'b0;
    #7.0;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // Count core cycles
  longint core_cycles = 0;

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Drive one TCK cycle and return TDO before the next falling edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge jtag_tck);
    #2.0;
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge jtag_tck);
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo_value = jtag_tdo;
  endtask

  // Shift IR or DR from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input logic [31:0] data_in, input int length,
                           output logic [31:0] data_out);
    logic value;

    tap_step(1'b1, 1'b0, value);
    if (instruction) tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b0, value);

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end

    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
  endtask

  task automatic tap_idle(input int cycles);
    logic value;
    repeat (cycles) tap_step(1'b0, 1'b0, value);
  endtask

  // Report a failed check and stop
  // Keep a flag for the verdict, because $finish in Verilator ends the run only after the time step.
  bit failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("MBIST FAIL %s", message);
    $finish;
  endtask

  // Stop a run that does not finish
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time limit of %0.0f ns reached", TIME_LIMIT));
  end

  // Run
  logic [8:0]  expected_fail;
  logic        expected_pass;
  logic [31:0] captured;
  logic [31:0] status;
  logic        busy_seen;
  int          polls;
  longint      start_cycle;
  longint      done_cycle;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("expect_fail=%h", expected_fail)) expected_fail = '0;
    expected_pass = (expected_fail == '0);
    $display("mbist_tb: expecting pass %0b and fail flags %09b", expected_pass, expected_fail);

    // Hold inputs quiet
    adc_main_data = '0;
    adc_main_ovr = 1'b0;
    adc_aux_data = '0;
    adc_aux_ovr = 1'b0;
    sweep_start = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;

    // Pulse both resets from high so that every flop sees a falling edge
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #160.0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(TAP_RESET_LENGTH);
    jtag_trst_n = 1'b1;
    #(RESET_LENGTH - TAP_RESET_LENGTH);
    rst_n = 1'b1;
    $display("mbist_tb: resets released at %0t", $realtime);

    // Leave Test-Logic-Reset and let the core side leave reset
    tap_idle(8);

    // Start BIST on every macro
    tap_shift(1'b1, 32'b1000, 4, captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("Capture-IR read %04b, expected 0101", captured[3:0]));
    tap_shift(1'b0, {22'b0, 1'b1, 9'h1FF}, 10, captured);
    start_cycle = core_cycles;
    $display("mbist_tb: start sent at %0t (core cycle %0d)", $realtime, start_cycle);

    // Poll the status until done reads 1
    tap_shift(1'b1, 32'b1001, 4, captured);
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      tap_idle(10);
      tap_shift(1'b0, 32'b0, 13, status);
      polls++;
      if ($isunknown(status[12:0])) fail($sformatf("status %013b holds an unknown bit", status[12:0]));
      if (status[12]) fail("status reads core_in_reset after the reset was released");
      if (status[11]) busy_seen = 1'b1;
      if (polls % 50 == 0) $display("mbist_tb: poll %0d at %0t, status %013b", polls, $realtime, status[12:0]);
      if (status[10]) break;
    end
    done_cycle = core_cycles;
    $display("mbist_tb: done read at %0t after %0d polls, %0d core cycles after the start",
             $realtime, polls, done_cycle - start_cycle);

    // Read pass and fail from the capture after the first done
    tap_idle(4);
    tap_shift(1'b0, 32'b0, 13, status);
    $display("mbist_tb: final status %013b (core_in_reset %0b busy %0b done %0b pass %0b)",
             status[12:0], status[12], status[11], status[10], status[9]);
    for (int i = 0; i < NUM_MACROS; i++) begin
      $display("mbist_tb: macro %0d fail flag %0b", i, status[i]);
    end
    $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);

    // Check the run
    if (!busy_seen) fail("busy never read 1");
    if (done_cycle - start_cycle < ACCESS_CYCLES) begin
      fail($sformatf("done after %0d core cycles, fewer than the %0d access cycles",
                     done_cycle - start_cycle, ACCESS_CYCLES));
    end
    if (status[10] !== 1'b1) fail("done fell after it was read as 1");
    if (status[11] !== 1'b0) fail("busy reads 1 with done");
    if (status[9] !== expected_pass) fail($sformatf("pass reads %0b, expected %0b", status[9], expected_pass));
    if (status[8:0] !== expected_fail) begin
      fail($sformatf("fail flags read %09b, expected %09b", status[8:0], expected_fail));
    end

    if (!failed) $display("MBIST PASS status as expected, pass %0b fail flags %09b after %0d core cycles", status[9], status[8:0],
             done_cycle - start_cycle);
    $finish;
  end

endmodule
