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
  output logic        sample_start,
  output logic        clear,
  output logic        clear_next,
  output logic        sweep_latch,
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
  logic      refill_begin;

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
  assign refill_begin = state != REFILL && state_next == REFILL;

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

  // Mark a sweep that lost samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_bad <= 1'b0;
    end else if (refill_begin) begin
      sweep_bad <= 1'b0;
    end else if (state == RUN && (fifo_overflow || fifo_underflow)) begin
      sweep_bad <= 1'b1;
    end
  end

endmodule
