// Netlist reset bench
`timescale 1ns/10ps

module reset_tb;

  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime TAP_RESET_LENGTH = 40.0;
  localparam int RUN_CYCLES = 400;
  localparam logic [31:0] IDENTIFIER = 32'h14E50001;

  // Pins
  reg          clk_core;
  reg          adc_clk;
  reg   [13:0] adc_main_data;
  reg          adc_main_ovr;
  reg   [13:0] adc_aux_data;
  reg          adc_aux_ovr;
  reg          rst_n;
  reg          sweep_start;
  reg          spi_sck;
  reg          spi_cs_n;
  reg          spi_mosi;
  reg          jtag_tck;
  reg          jtag_tms;
  reg          jtag_tdi;
  reg          jtag_trst_n;
  reg          test_mode;
  reg          scan_en;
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

  // Check the outputs between clock edges once the resets are released
  reg       checking = 1'b0;
  integer   samples = 0;
  integer   unknown_samples = 0;
  reg [7:0] first_unknown = 8'b0;

  // Count core cycles after the release
  integer core_cycles = 0;

  always @(posedge clk_core) if (checking) core_cycles <= core_cycles + 1;

  wire [7:0] outputs_unknown = {
    ^out_data === 1'bx,
    out_frame === 1'bx || out_frame === 1'bz,
    out_valid === 1'bx || out_valid === 1'bz,
    out_clk === 1'bx || out_clk === 1'bz,
    spi_miso === 1'bx || spi_miso === 1'bz,
    jtag_tdo === 1'bx || jtag_tdo === 1'bz,
    2'b00
  };

  initial begin
    #0.5;
    forever begin
      #1.0;
      if (checking) begin
        samples = samples + 1;
        if (outputs_unknown != 8'b0) begin
          if (unknown_samples < 5) begin
            $display("reset_tb: unknown output at %0t: out_data %b out_frame %b out_valid %b out_clk %b spi_miso %b jtag_tdo %b",
                     $realtime, out_data, out_frame, out_valid, out_clk, spi_miso, jtag_tdo);
          end
          unknown_samples = unknown_samples + 1;
          first_unknown = first_unknown | outputs_unknown;
        end
      end
    end
  end

  // Drive one TCK cycle and return TDO before the next falling edge
  task automatic tap_step(input reg tms_value, input reg tdi_value, output reg tdo_value);
    begin
      @(negedge jtag_tck);
      #2.0;
      jtag_tms = tms_value;
      jtag_tdi = tdi_value;
      @(posedge jtag_tck);
      #(TCK_PERIOD / 2.0 - 1.0);
      tdo_value = jtag_tdo;
    end
  endtask

  // Read IDCODE from Test-Logic-Reset
  task automatic read_idcode(output reg [31:0] identifier);
    reg value;
    begin
      tap_step(1'b0, 1'b0, value);
      tap_step(1'b1, 1'b0, value);
      tap_step(1'b0, 1'b0, value);
      tap_step(1'b0, 1'b0, value);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, 1'b0, value);
        identifier[i] = value;
      end
      tap_step(1'b1, 1'b0, value);
      tap_step(1'b0, 1'b0, value);
    end
  endtask

  // Run
  reg [31:0] identifier;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Hold inputs quiet
    adc_main_data = 14'b0;
    adc_main_ovr = 1'b0;
    adc_aux_data = 14'b0;
    adc_aux_ovr = 1'b0;
    sweep_start = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // Assert both resets for their minimum lengths
    // The no_reset run leaves rst_n high, which must leave outputs unknown.
    #50.0;
    if (!$test$plusargs("no_reset")) rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    if ($test$plusargs("no_reset")) $display("reset_tb: jtag_trst_n asserted at %0t, rst_n left high", $realtime);
    else $display("reset_tb: resets asserted at %0t", $realtime);
    #(TAP_RESET_LENGTH);
    jtag_trst_n = 1'b1;
    #(RESET_LENGTH - TAP_RESET_LENGTH);
    rst_n = 1'b1;
    $display("reset_tb: resets released at %0t", $realtime);

    // Run with inputs quiet and check every sample
    // The IDCODE read shows that the flop models clock in this simulator.
    checking = 1'b1;
    repeat (20) @(posedge clk_core);
    read_idcode(identifier);
    $display("reset_tb: IDCODE read %h at %0t", identifier, $realtime);
    while (core_cycles < RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;
    $display("reset_tb: %0d samples over %0d core cycles, %0d with an unknown output",
             samples, RUN_CYCLES, unknown_samples);
    $display("reset_tb: last values out_data %b out_frame %b out_valid %b out_clk %b spi_miso %b jtag_tdo %b",
             out_data, out_frame, out_valid, out_clk, spi_miso, jtag_tdo);

    if (samples == 0) $display("RESET FAIL no sample was taken");
    if (identifier !== IDENTIFIER) $display("RESET FAIL IDCODE read %h, expected %h", identifier, IDENTIFIER);
    if (unknown_samples != 0) begin
      $display("RESET FAIL unknown outputs (out_data out_frame out_valid out_clk spi_miso jtag_tdo): %b",
               first_unknown[7:2]);
    end
    if (samples != 0 && identifier === IDENTIFIER && unknown_samples == 0) begin
      $display("RESET PASS no output unknown after reset");
    end
    $finish;
  end

endmodule
