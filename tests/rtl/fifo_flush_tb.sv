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
  localparam int TRIALS = 300;
  localparam realtime TRIAL_FIRST_SPACING = 100.0;
  localparam realtime TRIAL_SPACING_STEP = 20.0;
  localparam int TRIAL_SPACINGS = 16;
  localparam realtime TRIAL_TAIL = 300.0;
  localparam int IDLE_TRIAL_STRIDE = 4;
  localparam realtime IDLE_TIME = 300.0;
  localparam realtime LEAD_MIN = 0.002;
  localparam int START_LEVEL = 6;
  localparam int SWEEP_LIMIT = 4096;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic adc_rst_n;
  logic test_mode = 1'b0;
  bit checking = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Lengthen one low phase of adc_clk by adc_stretch when a trial asks for it
  realtime adc_stretch = 0.0;

  initial begin
    #(2.0);
    forever begin
      #(ADC_HALF_PERIOD + adc_stretch);
      adc_stretch = 0.0;
      adc_clk = 1'b1;
      #(ADC_HALF_PERIOD);
      adc_clk = 1'b0;
    end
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

  // Count up the ADC words, so that each word is unique and every read changes read_data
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

  // Metastability model on the crossings into the core
  // Each synchroniser draws from its own seed, derived from +seed. The toggle synchroniser of
  // u_high follows u_sweep_ctrl's first stage, so that both see each toggle at the same edge.
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    u_sweep_ctrl.u_toggle_sync.window = WINDOW;
    u_sample_fifo.u_write_pointer_sync.window = WINDOW;
    u_sample_fifo.u_overflow_sync.window = WINDOW;
    u_sweep_ctrl.u_toggle_sync.metastable = 1'b1;
    u_sweep_ctrl.u_toggle_sync.seed = 3 * seed + 1;
    u_sample_fifo.u_write_pointer_sync.metastable = 1'b1;
    u_sample_fifo.u_write_pointer_sync.seed = 3 * seed + 2;
    u_sample_fifo.u_overflow_sync.metastable = 1'b1;
    u_sample_fifo.u_overflow_sync.seed = 3 * seed + 3;
    force u_high.u_sweep_ctrl.u_toggle_sync.stage1 = u_sweep_ctrl.u_toggle_sync.stage1;
  end

  // Number the sweeps on each side
  // Every toggle gives one flush of the write side and one clear of the read side, the flush
  // first. The read side's sweep k must only see words of the write side's sweep k.
  int write_sweep = 0;
  int read_sweep = 0;
  int written [SWEEP_LIMIT];
  logic [29:0] first_word [SWEEP_LIMIT];
  logic [29:0] word_at_edge;

  always @(posedge flush) begin
    write_sweep++;
    if (write_sweep >= SWEEP_LIMIT) begin
      $display("FLUSH FAIL more than %0d sweeps", SWEEP_LIMIT);
      $finish;
    end
    written[write_sweep] = 0;
  end

  // Count the words written since the write side left reset from its pointer
  // word_at_edge holds the word that the edge writes, because the pointer moves after it.
  always @(posedge adc_clk) word_at_edge = word;

  always @(u_sample_fifo.write_pointer) begin
    if (u_sample_fifo.write_reset_n === 1'b1) begin
      if (written[write_sweep] == 0) first_word[write_sweep] = word_at_edge;
      written[write_sweep]++;
    end
  end

  // Check the read side at every core edge
  // In the cycle of a clear and the cycle after it the level is not used, and a synchroniser may
  // still show the write pointer's reset there. In every other cycle the level must not exceed
  // the words written in the read side's sweep less the words read.
  int ready_failures = 0;
  int level_failures = 0;
  int word_failures = 0;
  int error_failures = 0;
  int words_checked = 0;
  int words_superseded = 0;
  int write_sweep_at_read = 0;
  int stale_settles = 0;
  int toggles_in_window = 0;
  logic clear_before = 1'b0;
  logic ready_before = 1'b0;

  always @(posedge clk_core) begin
    int actual_level;
    int words;
    int sweep;
    words = written[read_sweep];
    sweep = read_sweep;
    if (checking && core_rst_n === 1'b1) begin
      actual_level = (written[read_sweep] - u_sample_fifo.read_pointer) & 31;

      // Level no higher than the words in the FIFO
      if (clear_before === 1'b1 && u_sample_fifo.level >= START_LEVEL) stale_settles++;
      if (u_sweep_ctrl.read_flush === 1'b0 && clear_before === 1'b0 && !(u_sample_fifo.level <= actual_level)) begin
        level_failures++;
        if (level_failures <= REPORT_LIMIT)
          $display("FLUSH FAIL level %0d at %0.3f ns with %0d words in the FIFO in sweep %0d",
                   u_sample_fifo.level, $realtime, actual_level, read_sweep);
      end

      // First word of each sweep
      // A flush that comes before the first read resets the memory under it. That sweep is cut at
      // once and none of its outputs is valid, so its first word is not compared.
      if (sample_start === 1'b1 && write_sweep_at_read != read_sweep) begin
        words_superseded++;
      end else if (sample_start === 1'b1) begin
        words_checked++;
        if (read_data !== first_word[read_sweep]) begin
          word_failures++;
          if (word_failures <= REPORT_LIMIT)
            $display("FLUSH FAIL first word of sweep %0d at %0.3f ns is 0x%08h, the first word written after the flush is 0x%08h",
                     read_sweep, $realtime, read_data, first_word[read_sweep]);
        end
      end

      // No FIFO error in any sweep
      if (sweep_bad !== 1'b0) begin
        error_failures++;
        if (error_failures <= REPORT_LIMIT)
          $display("FLUSH FAIL sweep_bad %b at %0.3f ns, overflow %b, underflow %b", sweep_bad, $realtime,
                   sweep_overflow, sweep_underflow);
      end
    end
    if (u_sweep_ctrl.read_flush === 1'b1) read_sweep++;
    clear_before = u_sweep_ctrl.read_flush;
    write_sweep_at_read = write_sweep;

    // Ready only after the start level
    // A clear never meets a rise of ready, so the rise belongs to the sweep before the edge.
    #(HOLD);
    if (checking && ready_before === 1'b0 && u_sample_fifo.ready === 1'b1 && words < START_LEVEL) begin
      ready_failures++;
      if (ready_failures <= REPORT_LIMIT)
        $display("FLUSH FAIL ready rose at %0.3f ns after %0d words of the write side's sweep %0d, start level %0d",
                 $realtime - HOLD, words, sweep, START_LEVEL);
    end
    ready_before = u_sample_fifo.ready;
  end

  // Count toggles that change within WINDOW before a core edge
  always @(sweep_toggle) begin
    if (checking && next_core_edge($realtime) - $realtime <= WINDOW) toggles_in_window++;
  end

  // Raise sweep_start for 40 ns
  task automatic pulse_sweep_start();
    sweep_start = 1'b1;
    #(40.0);
    sweep_start = 1'b0;
  endtask

  // Raise sweep_start so that the toggle changes a given lead before a core edge
  // The toggle changes two ADC edges after the first edge that samples sweep_start high. The
  // bench stretches one low phase of adc_clk by up to a core period to put that edge in place.
  task automatic start_before_edge(input realtime lead);
    realtime toggle_edge;
    realtime shift;
    @(posedge adc_clk);
    toggle_edge = $realtime + 8.0 * ADC_HALF_PERIOD;
    shift = next_core_edge(toggle_edge) - toggle_edge - lead;
    if (shift < 0.0) shift += CORE_PERIOD;
    adc_stretch = shift;
    @(posedge adc_clk);
    #(ADC_HALF_PERIOD);
    pulse_sweep_start();
  endtask

  initial begin
    realtime spacing;
    realtime start;
    realtime lead;
    int runs;
    int trial_runs;
    int last_count;
    int index;

    // Reset both domains
    #(3.0 * CORE_PERIOD);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(10.0 * CORE_PERIOD);
    checking = 1'b1;
    $display("fifo_flush_tb: metastability seed %0d, window %0.1f ns on the toggle, write pointer and overflow synchronisers",
             seed, WINDOW);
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

    // Put each toggle of a pair a lead of up to WINDOW before a core edge
    // The leads are spread over the window in an order that is not tied to the spacing.
    $display("fifo_flush_tb: %0d trials of two starts %0.0f to %0.0f ns apart, each toggle %0.3f to %0.3f ns before a core edge",
             TRIALS, TRIAL_FIRST_SPACING, TRIAL_FIRST_SPACING + (TRIAL_SPACINGS - 1) * TRIAL_SPACING_STEP, LEAD_MIN,
             WINDOW - LEAD_MIN);
    $display("fifo_flush_tb: every %0dth trial holds bist_busy for %0.0f ns first, so that the FIFO overflows",
             IDLE_TRIAL_STRIDE, IDLE_TIME);
    trial_runs = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin

      // Idle the core now and then, so that the FIFO overflows and the flush clears overflow
      if (trial % IDLE_TRIAL_STRIDE == IDLE_TRIAL_STRIDE - 1) begin
        bist_busy = 1'b1;
        #(IDLE_TIME);
        bist_busy = 1'b0;
      end

      for (int second = 0; second < 2; second++) begin
        index = ((2 * trial + second) * 37) % (2 * TRIALS);
        lead = LEAD_MIN + (WINDOW - 2.0 * LEAD_MIN) * (index + 0.5) / (2 * TRIALS);
        start_before_edge(lead);
        if (second == 0) #(TRIAL_FIRST_SPACING + (trial % TRIAL_SPACINGS) * TRIAL_SPACING_STEP);
      end
      #(TRIAL_TAIL);
      if (running === 1'b1) trial_runs++;
      if (trial % 50 == 49)
        $display("fifo_flush_tb: %0d trials, %0d toggles in the window, %0d stale levels after a clear, %0d failures",
                 trial + 1, toggles_in_window, stale_settles,
                 ready_failures + level_failures + word_failures + error_failures);
    end
    last_count = sweep_count;

    // Report
    $display("fifo_flush_tb: flush within %0.1f ns before the edge that leaves REFILL in %0d pairs", WINDOW, near_pairs);
    $display("fifo_flush_tb: %0d asynchronous FIFO output changes, %0d injected, %0d at that edge",
             asynchronous_changes, injections, injections_at_run);
    $display("fifo_flush_tb: %0d of %0d second sweeps running, %0d of %0d after the trials, sweep_count 0x%04h", runs,
             PAIRS, trial_runs, TRIALS, last_count);
    $display("fifo_flush_tb: %0d toggles in the window, random first stage bits at %0d toggle, %0d pointer and %0d overflow edges",
             toggles_in_window, u_sweep_ctrl.u_toggle_sync.window_edges, u_sample_fifo.u_write_pointer_sync.window_edges,
             u_sample_fifo.u_overflow_sync.window_edges);
    $display("fifo_flush_tb: %0d pointer edges with several bits random, %0d stale levels at or above %0d after a clear",
             u_sample_fifo.u_write_pointer_sync.multiple_bit_edges, stale_settles, START_LEVEL);
    $display("fifo_flush_tb: %0d first words checked, %0d superseded by the next flush before the read", words_checked,
             words_superseded);
    $display("fifo_flush_tb: %0d early ready rises, %0d levels above the FIFO's words, %0d wrong first words, %0d cycles with sweep_bad",
             ready_failures, level_failures, word_failures, error_failures);
    if (near_pairs == 0)
      $display("FLUSH FAIL no pair put the flush within %0.1f ns before the edge that leaves REFILL", WINDOW);
    else if (runs != PAIRS || trial_runs != TRIALS)
      $display("FLUSH FAIL %0d of %0d second sweeps and %0d of %0d trials reached RUN", runs, PAIRS, trial_runs, TRIALS);
    else if (asynchronous_changes != 0 || unknown_cycles != 0)
      $display("FLUSH FAIL %0d asynchronous FIFO output changes, sweep_ctrl unknown in %0d cycles",
               asynchronous_changes, unknown_cycles);
    else if (ready_failures != 0 || level_failures != 0 || word_failures != 0 || error_failures != 0)
      $display("FLUSH FAIL %0d early ready rises, %0d levels above the FIFO's words, %0d wrong first words, %0d cycles with sweep_bad",
               ready_failures, level_failures, word_failures, error_failures);
    else if (u_sample_fifo.u_write_pointer_sync.multiple_bit_edges == 0 || u_sample_fifo.u_overflow_sync.window_edges == 0 ||
             stale_settles == 0)
      $display("FLUSH FAIL the window met no write pointer reset or no overflow change, or no clear was followed by a stale level");
    else if (words_checked == 0 || words_checked + words_superseded != last_count)
      $display("FLUSH FAIL %0d first words checked and %0d superseded in %0d sweeps", words_checked, words_superseded,
               last_count);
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

// Synchroniser model with a metastable first stage
// The bench compiles it in place of the RTL's sync_2ff. With metastable set, each bit of d that
// changed within window before a clock edge enters the first stage as a random value.
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] d_seen;
  realtime          changed [WIDTH];
  bit               metastable = 1'b0;
  realtime          window = 0.5;
  integer           seed = 1;
  int               window_edges = 0;
  int               multiple_bit_edges = 0;

  // Note when each bit of d changes
  initial begin
    for (int i = 0; i < WIDTH; i++) changed[i] = -1.0e6;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_seen[i]) changed[i] = $realtime;
    end
    d_seen = d;
  end

  // Take d, with a random value for each bit that changed too late
  function automatic logic [WIDTH-1:0] sample();
    logic [WIDTH-1:0] value;
    int late;
    value = d;
    late = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (metastable && $realtime - changed[i] <= window) begin
        value[i] = $dist_uniform(seed, 0, 1);
        late++;
      end
    end
    if (late > 0) window_edges++;
    if (late > 1) multiple_bit_edges++;
    return value;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= sample();
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
