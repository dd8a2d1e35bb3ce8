// FIFO flush bench
`timescale 1ns/1ps

module fifo_flush_tb;

  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime ADC_HALF_PERIOD = 5.007;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime WINDOW = 0.5;
  localparam realtime HOLD = 0.1;
  localparam int PAIRS = 400;
  localparam realtime FIRST_SPACING = 110.0;
  localparam realtime SPACING_STEP = 0.15;
  localparam realtime PAIR_PERIOD = 1000.0;
  localparam int REPORT_LIMIT = 8;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic adc_rst_n;
  logic test_mode = 1'b0;
  bit checking = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(2.0);
    forever #(ADC_HALF_PERIOD) adc_clk = ~adc_clk;
  end

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // Nets named as the units' ports
  logic [13:0] main_data = '0;
  logic        main_ovr = 1'b0;
  logic [13:0] aux_data = '0;
  logic        aux_ovr = 1'b0;
  logic        sweep_start = 1'b0;
  logic        bist_busy = 1'b0;
  wire  [29:0] word;
  wire         flush;
  wire         sweep_toggle;
  wire         read_run;
  wire         read_flush;
  wire         ready;
  wire  [29:0] read_data;
  wire         overflow;
  wire         underflow;
  wire         fifo_ready;
  wire         fifo_overflow;
  wire         fifo_underflow;
  wire         high_ready;
  wire         high_overflow;
  wire         high_underflow;
  wire         sweep_begin;
  wire         sample_start;
  wire         clear;
  wire         clear_next;
  wire         sweep_latch;
  wire         sweep_overflow;
  wire         sweep_underflow;
  wire         sweep_bad;
  wire         running;
  wire  [15:0] sweep_count;

  // Units as the core connects them
  adc_capture u_adc_capture (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .*
  );

  sample_fifo u_sample_fifo (
    .write_clk   (adc_clk),
    .write_rst_n (adc_rst_n),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .write_data  (word),
    .*
  );

  // Give sweep_ctrl its own copy of the FIFO's outputs, so that a force reaches it alone
  assign fifo_ready = ready;
  assign fifo_overflow = overflow;
  assign fifo_underflow = underflow;

  sweep_ctrl u_sweep_ctrl (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .*
  );

  // Second sweep control that sees each injected signal as 1
  // An if statement takes X as 0, so an X at the edge that leaves REFILL would look harmless in
  // u_sweep_ctrl. A flop whose next value differs between the two copies could go metastable,
  // so the bench counts every such bit as unknown.
  assign high_ready = ready;
  assign high_overflow = overflow;
  assign high_underflow = underflow;

  sweep_ctrl_copy u_high (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .sweep_toggle   (sweep_toggle),
    .fifo_ready     (high_ready),
    .fifo_overflow  (high_overflow),
    .fifo_underflow (high_underflow),
    .bist_busy      (bist_busy)
  );

  // Count up the ADC words, so that every read changes read_data
  always @(posedge adc_clk) begin
    #(1.0);
    {main_data, aux_data} <= {main_data, aux_data} + 28'd1;
  end

  // Core edge times
  function automatic longint picoseconds(input realtime value);
    return $rtoi(value * 1000.0 + 0.5);
  endfunction

  function automatic bit at_core_edge(input realtime value);
    return (picoseconds(value) - picoseconds(CORE_PERIOD / 2)) % picoseconds(CORE_PERIOD) == 0;
  endfunction

  function automatic realtime next_core_edge(input realtime value);
    longint cycles;
    cycles = (picoseconds(value) - picoseconds(CORE_PERIOD / 2)) / picoseconds(CORE_PERIOD) + 1;
    return CORE_PERIOD / 2 + cycles * CORE_PERIOD;
  endfunction

  // Flush against the edge at which sweep_ctrl leaves REFILL
  // That is the edge after the one at which ready rose, unless a toggle arrives first.
  realtime flush_rise = -1.0;
  logic ready_after_edge = 1'b0;
  bit leaving_refill;
  int near_pairs = 0;

  always @(posedge flush) flush_rise = $realtime;

  always @(posedge clk_core) begin
    leaving_refill = u_sweep_ctrl.state == 2'd1 && ready_after_edge === 1'b1;
    if (leaving_refill && flush_rise >= 0.0 && $realtime - flush_rise <= WINDOW) near_pairs++;
    #(HOLD);
    ready_after_edge = u_sample_fifo.ready;
  end

  // Change checks and metastability injection
  // A change of a FIFO output away from a core edge is asynchronous. When a core edge follows
  // within WINDOW, the bench forces sweep_ctrl's copy of it to X across that edge, as a flop that
  // samples it there could go metastable. read_data feeds only the datapath, which the bench
  // leaves out, so its changes are checked but not injected.
  int asynchronous_changes = 0;
  int injections = 0;
  int injections_at_run = 0;

  function automatic string signal_name(input int which);
    case (which)
      0: return "ready";
      1: return "underflow";
      2: return "overflow";
      default: return "read_data";
    endcase
  endfunction

  // Hold each forced signal until just after its edge
  realtime release_time [3];
  event inject_ready;
  event inject_underflow;
  event inject_overflow;

  always @(inject_ready) begin
    force fifo_ready = 1'bx;
    force high_ready = 1'b1;
    #(release_time[0] - $realtime);
    release fifo_ready;
    release high_ready;
  end

  always @(inject_underflow) begin
    force fifo_underflow = 1'bx;
    force high_underflow = 1'b1;
    #(release_time[1] - $realtime);
    release fifo_underflow;
    release high_underflow;
  end

  always @(inject_overflow) begin
    force fifo_overflow = 1'bx;
    force high_overflow = 1'b1;
    #(release_time[2] - $realtime);
    release fifo_overflow;
    release high_overflow;
  end

  task automatic note_change(input int which);
    realtime core_edge;
    if (checking && rst_n === 1'b1 && core_rst_n === 1'b1 && !at_core_edge($realtime)) begin
      asynchronous_changes++;
      core_edge = next_core_edge($realtime);
      if (asynchronous_changes <= REPORT_LIMIT)
        $display("FLUSH FAIL %s changed at %0.3f ns, %0.3f ns before a clk_core edge", signal_name(which),
                 $realtime, core_edge - $realtime);
      if (which < 3 && core_edge - $realtime <= WINDOW) begin
        injections++;
        if (u_sweep_ctrl.state == 2'd1 && ready_after_edge === 1'b1) injections_at_run++;
        release_time[which] = core_edge + HOLD;
        case (which)
          0: -> inject_ready;
          1: -> inject_underflow;
          default: -> inject_overflow;
        endcase
      end
    end
  endtask

  always @(u_sample_fifo.ready) note_change(0);
  always @(u_sample_fifo.underflow) note_change(1);
  always @(u_sample_fifo.overflow) note_change(2);
  always @(u_sample_fifo.read_data) note_change(3);

  // Sweep control state after every core edge
  int unknown_cycles = 0;

  always @(posedge clk_core) begin
    #(HOLD);
    if (checking && ($isunknown(u_sweep_ctrl.state) || u_sweep_ctrl.state == 2'd3 || $isunknown(running) ||
        $isunknown(sweep_count) || u_high.u_sweep_ctrl.state != u_sweep_ctrl.state ||
        u_high.running !== running || u_high.sweep_count !== sweep_count)) begin
      unknown_cycles++;
      if (unknown_cycles <= REPORT_LIMIT)
        $display("FLUSH FAIL at %0.3f ns: sweep_ctrl state %b or %b, running %b or %b, sweep_count %h or %h",
                 $realtime, u_sweep_ctrl.state, u_high.u_sweep_ctrl.state, running, u_high.running, sweep_count,
                 u_high.sweep_count);
    end
  end

  // Raise sweep_start for 40 ns
  task automatic pulse_sweep_start();
    sweep_start = 1'b1;
    #(40.0);
    sweep_start = 1'b0;
  endtask

  initial begin
    realtime spacing;
    realtime start;
    int runs;
    int last_count;

    // Reset both domains
    #(3.0 * CORE_PERIOD);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(10.0 * CORE_PERIOD);
    checking = 1'b1;
    $display("fifo_flush_tb: %0d sweep start pairs, the second start %0.2f to %0.2f ns after the first, adc_clk %0.3f ns",
             PAIRS, FIRST_SPACING, FIRST_SPACING + (PAIRS - 1) * SPACING_STEP, 2.0 * ADC_HALF_PERIOD);

    // Sweep the second start across the edge that leaves REFILL
    runs = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      spacing = FIRST_SPACING + pair * SPACING_STEP;
      start = $realtime;
      pulse_sweep_start();
      #(start + spacing - $realtime);
      pulse_sweep_start();
      #(start + PAIR_PERIOD - $realtime);
      if (running === 1'b1) runs++;
      if (pair % 50 == 49)
        $display("fifo_flush_tb: %0d pairs, %0d asynchronous FIFO output changes, %0d injected, %0d unknown cycles",
                 pair + 1, asynchronous_changes, injections, unknown_cycles);
    end
    last_count = sweep_count;

    // Report
    $display("fifo_flush_tb: flush within %0.1f ns before the edge that leaves REFILL in %0d pairs", WINDOW, near_pairs);
    $display("fifo_flush_tb: %0d asynchronous FIFO output changes, %0d injected, %0d at that edge",
             asynchronous_changes, injections, injections_at_run);
    $display("fifo_flush_tb: %0d of %0d second sweeps running, sweep_count 0x%04h", runs, PAIRS, last_count);
    if (near_pairs == 0)
      $display("FLUSH FAIL no pair put the flush within %0.1f ns before the edge that leaves REFILL", WINDOW);
    else if (runs != PAIRS)
      $display("FLUSH FAIL %0d of %0d second sweeps reached RUN", runs, PAIRS);
    else if (asynchronous_changes != 0 || unknown_cycles != 0)
      $display("FLUSH FAIL %0d asynchronous FIFO output changes, sweep_ctrl unknown in %0d cycles",
               asynchronous_changes, unknown_cycles);
    else
      $display("FLUSH PASS");
    $finish;
  end

endmodule

// Sweep control with outputs of its own
module sweep_ctrl_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_toggle,
  input  logic        fifo_ready,
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic        bist_busy
);

  logic        read_run;
  logic        read_flush;
  logic        sweep_begin;
  logic        sample_start;
  logic        clear;
  logic        clear_next;
  logic        sweep_latch;
  logic        sweep_overflow;
  logic        sweep_underflow;
  logic        sweep_bad;
  logic        running;
  logic [15:0] sweep_count;

  sweep_ctrl u_sweep_ctrl (.*);

endmodule
