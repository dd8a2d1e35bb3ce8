// Netlist scan shift bench
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4 * MAX_LENGTH + 4 * MARGIN;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime STROBE = 2.0;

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

  // Shift clock
  initial begin
    clk_core = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // Flop states by chain position, read through the hierarchy
  logic flop_state [CHAINS][1:MAX_LENGTH];

  `include "scan_flops.svh"

  // Chains and stream
  int          length [CHAINS];
  string       lockups [CHAINS];
  int          longest;
  int          phase_end [4];
  string       phase_name [4] = '{"zeros", "ones", "random", "unload"};
  logic [CHAINS-1:0] stream [MAX_CYCLES];
  int          total;
  int          load_check;

  // Results by chain
  int          checked [CHAINS];
  int          mismatches [CHAINS][4];
  int          unknown [CHAINS];
  int          unknown_start;
  int          first_error [CHAINS];
  int          position_errors [CHAINS];
  int          first_position [CHAINS];
  bit          setup_failed = 1'b0;

  // Tell the phase of a stream bit
  function automatic int phase_of(input int index);
    for (int phase = 0; phase < 4; phase++) begin
      if (index < phase_end[phase]) return phase;
    end
    return 3;
  endfunction

  // Count the wrong bits of a chain
  function automatic int wrong_bits(input int chain);
    return mismatches[chain][0] + mismatches[chain][1] + mismatches[chain][2] + mismatches[chain][3];
  endfunction

  // Read the chain lengths
  task automatic read_chains;
    int    value;
    string text;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        setup_failed = 1'b1;
      end else if (value < 1 || value > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", chain, value, MAX_LENGTH);
        setup_failed = 1'b1;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("lockups%0d=%%s", chain), text)) text = "none";
      lockups[chain] = text;
      if (value > longest) longest = value;
    end
  endtask

  // Build the stream from eight PRBS-31 generators
  // Each chain gets its own seed, so that two swapped chains cannot pass.
  task automatic build_stream;
    logic [30:0] state [CHAINS];

    phase_end[0] = longest + MARGIN;
    phase_end[1] = phase_end[0] + longest + MARGIN;
    phase_end[2] = phase_end[1] + longest + MARGIN;
    phase_end[3] = phase_end[2] + longest;
    total = phase_end[3];
    load_check = phase_end[2];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 31'h2545F491 ^ (31'h01234567 * (chain + 1));
    for (int index = 0; index < total; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][29:0], state[chain][30] ^ state[chain][27]};
        case (phase_of(index))
          0: stream[index][chain] = 1'b0;
          1: stream[index][chain] = 1'b1;
          2: stream[index][chain] = state[chain][0];
          default: stream[index][chain] = 1'b0;
        endcase
      end
    end
  endtask

  // Compare one strobe of the scan outputs
  // Before edge k a chain of n flops shows the bit driven before edge k - n. A lockup latch adds
  // no cycle, because it passes its bit in the low phase of the clock that launched it.
  task automatic compare_outputs(input int cycle, input logic [7:0] sample);
    int index;
    for (int chain = 0; chain < CHAINS; chain++) begin
      index = cycle - length[chain];
      if (index < 0 && $isunknown(sample[chain])) unknown_start++;
      if (index >= 0) begin
        checked[chain]++;
        if ($isunknown(sample[chain])) begin
          unknown[chain]++;
        end
        if (sample[chain] !== stream[index][chain]) begin
          if (wrong_bits(chain) == 0) first_error[chain] = index;
          mismatches[chain][phase_of(index)]++;
        end
      end
    end
  endtask

  // Compare every flop with its position in the description
  // After the random load, the flop at position p holds the bit driven p cycles earlier.
  task automatic compare_flops(input int cycle);
    read_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= length[chain]; position++) begin
        if (flop_state[chain][position] !== stream[cycle - position][chain]) begin
          if (position_errors[chain] == 0) first_position[chain] = position;
          position_errors[chain]++;
        end
      end
    end
  endtask

  // Shift the stream through every chain
  task automatic shift_chains;
    logic [7:0] sample;
    int         errors;
    string      latch_text;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lockups[chain] == "none") latch_text = "no lockup latch";
      else latch_text = {"lockup latch after flop ", lockups[chain]};
      $display("scan_tb: chain %0d from adc_main_data[%0d] to out_data[%0d], %0d flops, %s",
               chain, chain, chain, length[chain], latch_text);
    end
    $display("scan_tb: shifting %0d cycles at %0.1f ns, phases zeros %0d, ones %0d, random %0d, unload %0d",
             total, SHIFT_PERIOD, phase_end[0], phase_end[1] - phase_end[0], phase_end[2] - phase_end[1],
             phase_end[3] - phase_end[2]);

    // Drive each bit after the falling edge and strobe before the rising edge
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk_core);
      adc_main_data[7:0] = stream[cycle];
      #(SHIFT_PERIOD / 2.0 - STROBE);
      sample = out_data;
      compare_outputs(cycle, sample);
      if (cycle == load_check) begin
        compare_flops(cycle);
        $display("scan_tb: flop states read at cycle %0d after the random load", cycle);
      end
      if (cycle % 1000 == 0 || cycle == total - 1) begin
        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) errors += wrong_bits(chain);
        $display("scan_tb: cycle %0d of %0d at %0t, %s phase, %0d mismatches so far",
                 cycle, total, $realtime, phase_name[phase_of(cycle)], errors);
      end
    end
  endtask

  // Give the verdict by chain
  task automatic give_verdict;
    int errors;
    int failed_chains;

    $display("scan_tb: %0d unknown scan output bits before the chains were flushed", unknown_start);
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = wrong_bits(chain);
      if (checked[chain] == total - length[chain] && errors == 0 && position_errors[chain] == 0) begin
        $display("SCAN PASS chain %0d, %0d flops, %0d bits out after exactly %0d cycles, %0d flops at their positions",
                 chain, length[chain], checked[chain], length[chain], length[chain]);
        continue;
      end
      failed_chains++;
      if (checked[chain] != total - length[chain] || errors != 0) begin
        $display("SCAN FAIL chain %0d, %0d flops, %0d of %0d bits wrong (zeros %0d, ones %0d, random %0d, unload %0d), %0d unknown, first at stream bit %0d",
                 chain, length[chain], errors, checked[chain], mismatches[chain][0], mismatches[chain][1],
                 mismatches[chain][2], mismatches[chain][3], unknown[chain], first_error[chain]);
      end
      if (position_errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d, %0d flops off their described positions, first at position %0d",
                 chain, position_errors[chain], first_position[chain]);
      end
    end
    if (failed_chains == 0) $display("SCAN PASS all %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
  endtask

  // Run
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Hold the chip in shift mode through its pins
    // The TAP stays in reset, so that EXTEST cannot take the output pads.
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    jtag_trst_n = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    adc_clk = 1'b0;
    adc_main_data = '0;
    adc_main_ovr = 1'b0;
    adc_aux_data = '0;
    adc_aux_ovr = 1'b0;
    sweep_start = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    read_chains();
    if (!setup_failed) begin
      build_stream();
      shift_chains();
      give_verdict();
    end
    $finish;
  end

endmodule
