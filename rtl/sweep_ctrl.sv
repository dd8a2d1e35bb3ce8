// Sweep control

module sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_toggle,
  input  logic        fifo_ready,
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic        bist_busy,
  output logic        read_run,
  output logic        read_flush,
  output logic        sweep_begin,
  output logic        sample_start,
  output logic        clear,
  output logic        clear_next,
  output logic        sweep_latch,
  output logic        sweep_overflow,
  output logic        sweep_underflow,
  output logic        sweep_bad,
  output logic        running,
  output logic [15:0] sweep_count
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    REFILL = 2'd1,
    RUN    = 2'd2
  } state_type;

  state_type state;
  state_type state_next;
  logic      toggle_synced;
  logic      toggle_previous;
  logic      sweep_request;
  logic      run_begin;

  // Synchronize the sweep toggle
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sweep_toggle),
    .q     (toggle_synced)
  );

  assign sweep_request = toggle_synced ^ toggle_previous;

  // Select the next state
  always_comb begin
    state_next = state;
    if (bist_busy) begin
      state_next = IDLE;
    end else if (sweep_request) begin
      state_next = REFILL;
    end else if (state == REFILL && fifo_ready) begin
      state_next = RUN;
    end
  end

  assign run_begin = state == REFILL && state_next == RUN;
  assign sweep_begin = run_begin;

  // Empty the FIFO's read side on every toggle
  // The write side's flush trails the toggle by an ADC cycle, so the read side never sees the
  // write pointer's reset before the toggle.
  assign read_flush = sweep_request;

  // The next value of clear, for the units that keep their own copy of it
  assign clear_next = state_next != RUN;

  // Read one cycle ahead, because the FIFO output is registered
  assign read_run = state_next == RUN;

  // State and sweep markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      toggle_previous <= 1'b0;
      running <= 1'b0;
      clear <= 1'b1;
      sample_start <= 1'b0;
      sweep_latch <= 1'b0;
    end else begin
      state <= state_next;
      toggle_previous <= toggle_synced;
      running <= state_next == RUN;
      clear <= clear_next;
      sample_start <= run_begin;
      sweep_latch <= run_begin;
    end
  end

  // Count sweeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (run_begin) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  // Hold the FIFO errors of the sweep
  // They clear only when the next sweep runs, so that the last outputs of a bad sweep, which
  // leave after RUN, are still marked invalid and record the error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_overflow <= 1'b0;
      sweep_underflow <= 1'b0;
    end else if (run_begin) begin
      sweep_overflow <= 1'b0;
      sweep_underflow <= 1'b0;
    end else if (state == RUN) begin
      sweep_overflow <= sweep_overflow | fifo_overflow;
      sweep_underflow <= sweep_underflow | fifo_underflow;
    end
  end

  assign sweep_bad = sweep_overflow | sweep_underflow;

endmodule
