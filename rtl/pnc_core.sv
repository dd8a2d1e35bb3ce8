// Phase-noise compensator core

module pnc_core #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic        sweep_start,
  input  logic [13:0] adc_main_data,
  input  logic        adc_main_ovr,
  input  logic [13:0] adc_aux_data,
  input  logic        adc_aux_ovr,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        out_valid,
  output logic [11:0] boundary_update,
  output logic        extest,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_MACROS = 6 + LANES;
  localparam int FIRST_LANE_MACRO = 4;
  localparam int MAIN_DELAY_MACRO = 4 + LANES;
  localparam int OUTPUT_MACRO = 5 + LANES;

  // Unit latencies, as set by the LATENCY of each unit
  // A constant expression cannot read another module's localparam, so the
  // figures are repeated here and the alignment is asserted below.
  localparam int HILBERT_LATENCY = 31;
  localparam int CORDIC_LATENCY = 16;
  localparam int UNWRAP_LATENCY = 3;
  localparam int HISTORY_LATENCY = 7;
  localparam int GROUP_DELAY = 285;
  localparam int MAIN_DELAY = GROUP_DELAY + HILBERT_LATENCY + CORDIC_LATENCY + UNWRAP_LATENCY + HISTORY_LATENCY;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Release the resets of each domain
  logic core_rst_n;
  logic adc_rst_n;
  logic tck_core_rst_n;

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

  reset_sync u_tck_reset (
    .clk       (jtag_tck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_core_rst_n)
  );

  // ADC capture
  logic [29:0] adc_word;
  logic        flush;
  logic        sweep_toggle;

  adc_capture u_adc_capture (
    .clk          (adc_clk),
    .rst_n        (adc_rst_n),
    .test_mode    (test_mode),
    .main_data    (adc_main_data),
    .main_ovr     (adc_main_ovr),
    .aux_data     (adc_aux_data),
    .aux_ovr      (adc_aux_ovr),
    .sweep_start  (sweep_start),
    .word         (adc_word),
    .flush        (flush),
    .sweep_toggle (sweep_toggle)
  );

  // Sample FIFO
  logic        read_run;
  logic        read_flush;
  logic        fifo_ready;
  logic [29:0] fifo_word;
  logic        fifo_overflow;
  logic        fifo_underflow;

  sample_fifo u_sample_fifo (
    .write_clk   (adc_clk),
    .write_rst_n (adc_rst_n),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .flush       (flush),
    .test_mode   (test_mode),
    .write_data  (adc_word),
    .read_run    (read_run),
    .read_flush  (read_flush),
    .ready       (fifo_ready),
    .read_data   (fifo_word),
    .overflow    (fifo_overflow),
    .underflow   (fifo_underflow)
  );

  // Sweep control
  logic        bist_busy;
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

  sweep_ctrl u_sweep_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .sweep_toggle   (sweep_toggle),
    .fifo_ready     (fifo_ready),
    .fifo_overflow  (fifo_overflow),
    .fifo_underflow (fifo_underflow),
    .bist_busy      (bist_busy),
    .read_run       (read_run),
    .read_flush     (read_flush),
    .sweep_begin    (sweep_begin),
    .sample_start   (sample_start),
    .clear          (clear),
    .clear_next     (clear_next),
    .sweep_latch    (sweep_latch),
    .sweep_overflow (sweep_overflow),
    .sweep_underflow (sweep_underflow),
    .sweep_bad      (sweep_bad),
    .running        (running),
    .sweep_count    (sweep_count)
  );

  // Sweep overrange flags
  logic main_ovr_sticky;
  logic aux_ovr_sticky;

  overrange_flags u_overrange_flags (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .sweep_begin     (sweep_begin),
    .running         (running),
    .main_ovr        (fifo_word[29]),
    .aux_ovr         (fifo_word[14]),
    .main_ovr_sticky (main_ovr_sticky),
    .aux_ovr_sticky  (aux_ovr_sticky)
  );

  // Show the FIFO errors while the sweep runs
  logic status_overflow;
  logic status_underflow;

  assign status_overflow = sweep_overflow & running;
  assign status_underflow = sweep_underflow & running;

  // Register port
  logic [6:0]           n0;
  logic [15:0]          frac;
  logic [31:0]          ramp_rate;
  logic [LANES*32-1:0]  freq;
  logic [LANES*256-1:0] taps;
  logic [15:0]          frame_count;

  spi_regs #(
    .LANES (LANES)
  ) u_spi_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sck              (spi_sck),
    .cs_n             (spi_cs_n),
    .mosi             (spi_mosi),
    .miso             (spi_miso),
    .sweep_latch      (sweep_latch),
    .status_overflow  (status_overflow),
    .status_underflow (status_underflow),
    .status_main_ovr  (main_ovr_sticky),
    .status_aux_ovr   (aux_ovr_sticky),
    .status_running   (running),
    .status_bist_busy (bist_busy),
    .status_sweep_bad (sweep_bad),
    .sweep_count      (sweep_count),
    .frame_count      (frame_count),
    .n0               (n0),
    .frac             (frac),
    .ramp_rate        (ramp_rate),
    .freq             (freq),
    .taps             (taps)
  );

  // Memory BIST engine
  logic                  bist_request_toggle;
  logic [NUM_MACROS-1:0] bist_mask;
  logic                  bist_done;
  logic                  bist_pass;
  logic [NUM_MACROS-1:0] bist_fail_flags;
  logic [NUM_MACROS-1:0] bist_select;
  logic [NUM_MACROS-1:0] bist_men;
  logic [NUM_MACROS-1:0] bist_a_men;
  logic [NUM_MACROS-1:0] bist_b_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [9:0]            bist_address;
  logic [63:0]           bist_data;
  logic [NUM_MACROS-1:0] bist_check;
  logic [63:0]           bist_expect;
  logic                  bist_clear;
  logic [NUM_MACROS-1:0] bist_fail;

  mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .request_toggle (bist_request_toggle),
    .mask           (bist_mask),
    .busy           (bist_busy),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail           (bist_fail_flags),
    .bist_select    (bist_select),
    .bist_men       (bist_men),
    .bist_a_men     (bist_a_men),
    .bist_b_men     (bist_b_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Test access port
  logic [36:0] boundary_input;
  logic [11:0] boundary_core;

  assign boundary_input = {adc_aux_ovr, adc_aux_data, adc_main_ovr, adc_main_data, scan_en, test_mode, spi_mosi, spi_cs_n, spi_sck, sweep_start, rst_n};

  // Capture a constant for the forwarded clock, which has no data value
  assign boundary_core = {spi_miso, out_valid, out_frame, out_data, 1'b0};

  jtag_tap #(
    .NUM_MACROS (NUM_MACROS)
  ) u_jtag_tap (
    .tck                 (jtag_tck),
    .trst_n              (jtag_trst_n),
    .tms                 (jtag_tms),
    .tdi                 (jtag_tdi),
    .tdo                 (jtag_tdo),
    .boundary_input      (boundary_input),
    .boundary_core       (boundary_core),
    .boundary_update     (boundary_update),
    .extest              (extest),
    .tck_core_rst_n      (tck_core_rst_n),
    .bist_request_toggle (bist_request_toggle),
    .bist_mask           (bist_mask),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail_flags)
  );

  // Auxiliary path
  logic [15:0] hilbert_i;
  logic [15:0] hilbert_q;
  logic        hilbert_start;
  logic [15:0] phase;
  logic        phase_start;
  logic [15:0] increment;
  logic        increment_start;

  hilbert_iq u_hilbert_iq (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .scan_en   (scan_en),
    .aux       (fifo_word[13:0]),
    .start_in  (sample_start),
    .i_out     (hilbert_i),
    .q_out     (hilbert_q),
    .start_out (hilbert_start)
  );

  cordic_phase u_cordic_phase (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .i_in      (hilbert_i),
    .q_in      (hilbert_q),
    .start_in  (hilbert_start),
    .phase     (phase),
    .start_out (phase_start)
  );

  phase_unwrap u_phase_unwrap (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .phase     (phase),
    .start_in  (phase_start),
    .ramp_rate (ramp_rate),
    .increment (increment),
    .start_out (increment_start)
  );

  // Main channel delay to the history output
  logic [13:0] main_aligned;
  logic        main_start;

  main_align #(
    .DELAY (MAIN_DELAY)
  ) u_main_align (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .main           (fifo_word[28:15]),
    .start_in       (sample_start),
    .main_out       (main_aligned),
    .start_out      (main_start),
    .bist_select    (bist_select[MAIN_DELAY_MACRO]),
    .bist_a_men     (bist_a_men[MAIN_DELAY_MACRO]),
    .bist_a_wen     (bist_wen),
    .bist_a_address (bist_address[7:0]),
    .bist_a_data    (bist_data[31:0]),
    .bist_b_men     (bist_b_men[MAIN_DELAY_MACRO]),
    .bist_b_ren     (bist_ren),
    .bist_b_address (bist_address[7:0]),
    .bist_check     (bist_check[MAIN_DELAY_MACRO]),
    .bist_expect    (bist_expect[31:0]),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[MAIN_DELAY_MACRO])
  );

  // Phase history
  logic [15:0] history_chain;

  phase_history u_phase_history (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .clear        (clear),
    .increment    (increment),
    .start_in     (increment_start),
    .n0           (n0),
    .chain_out    (history_chain),
    .bist_select  (bist_select[3:0]),
    .bist_men     (bist_men[3:0]),
    .bist_wen     ({4{bist_wen}}),
    .bist_ren     ({4{bist_ren}}),
    .bist_address ({4{bist_address}}),
    .bist_data    ({4{bist_data}}),
    .bist_check   (bist_check[3:0]),
    .bist_expect  ({4{bist_expect}}),
    .bist_clear   ({4{bist_clear}}),
    .bist_fail    (bist_fail[3:0])
  );

  // Delay the increments to the history output
  logic [16:0] increment_delayed;

  stream_delay #(
    .WIDTH (17),
    .DEPTH (HISTORY_LATENCY)
  ) u_increment_delay (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .clear    (clear),
    .data_in  ({increment_start, increment}),
    .data_out (increment_delayed)
  );

  // Window lanes
  logic [15:0]          lane_increment [LANES+1];
  logic [13:0]          lane_main [LANES+1];
  logic [15:0]          lane_chain [LANES+1];
  logic [LANES:0]       lane_start;
  logic [LANES*16-1:0]  sample_i;
  logic [LANES*16-1:0]  sample_q;
  logic [LANES-1:0]     sample_strobe;
  logic [LANES-1:0]     sample_filled;

  assign lane_increment[0] = increment_delayed[15:0];
  assign lane_main[0] = main_aligned;
  assign lane_chain[0] = history_chain;
  assign lane_start[0] = increment_delayed[16];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int MACRO = FIRST_LANE_MACRO + lane;

    window_lane #(
      .INDEX (lane)
    ) u_window_lane (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .clear_next     (clear_next),
      .scan_en        (scan_en),
      .increment_in   (lane_increment[lane]),
      .main_in        (lane_main[lane]),
      .chain_in       (lane_chain[lane]),
      .start_in       (lane_start[lane]),
      .increment_out  (lane_increment[lane+1]),
      .main_out       (lane_main[lane+1]),
      .chain_out      (lane_chain[lane+1]),
      .start_out      (lane_start[lane+1]),
      .n0             (n0),
      .frac           (frac),
      .freq           (freq[lane*32 +: 32]),
      .taps           (taps[lane*256 +: 256]),
      .sample_i       (sample_i[lane*16 +: 16]),
      .sample_q       (sample_q[lane*16 +: 16]),
      .sample_strobe  (sample_strobe[lane]),
      .sample_filled  (sample_filled[lane]),
      .bist_select    (bist_select[MACRO]),
      .bist_a_men     (bist_a_men[MACRO]),
      .bist_a_wen     (bist_wen),
      .bist_a_address (bist_address[7:0]),
      .bist_a_data    (bist_data[31:0]),
      .bist_b_men     (bist_b_men[MACRO]),
      .bist_b_ren     (bist_ren),
      .bist_b_address (bist_address[7:0]),
      .bist_check     (bist_check[MACRO]),
      .bist_expect    (bist_expect[31:0]),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[MACRO])
    );
  end

  // Output frame buffer and framer
  logic        read_slot;
  logic        read_request;
  logic [7:0]  read_word;
  logic [31:0] read_data;
  logic        frame_ready;
  logic [7:0]  frame_sweep;
  logic [7:0]  frame_first;
  logic [3:0]  frame_status;
  logic        frame_start;

  frame_buffer #(
    .LANES (LANES)
  ) u_frame_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clear_all     (bist_busy),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_filled (sample_filled),
    .sample_strobe (sample_strobe),
    .sweep_bad     (sweep_bad),
    .sweep_latch   (sweep_latch),
    .running       (running),
    .sweep_count   (sweep_count[7:0]),
    .status        ({aux_ovr_sticky, main_ovr_sticky, sweep_underflow, sweep_overflow}),
    .read_slot     (read_slot),
    .read_request  (read_request),
    .read_word     (read_word),
    .read_data     (read_data),
    .frame_ready   (frame_ready),
    .frame_sweep   (frame_sweep),
    .frame_first   (frame_first),
    .frame_status  (frame_status),
    .frame_start   (frame_start),
    .bist_select   (bist_select[OUTPUT_MACRO]),
    .bist_men      (bist_men[OUTPUT_MACRO]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_address  (bist_address[8:0]),
    .bist_data     (bist_data[31:0]),
    .bist_check    (bist_check[OUTPUT_MACRO]),
    .bist_expect   (bist_expect[31:0]),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[OUTPUT_MACRO])
  );

  out_framer #(
    .LANES (LANES)
  ) u_out_framer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .clear_all    (bist_busy),
    .read_slot    (read_slot),
    .read_request (read_request),
    .read_word    (read_word),
    .read_data    (read_data),
    .frame_ready  (frame_ready),
    .frame_sweep  (frame_sweep),
    .frame_first  (frame_first),
    .frame_status (frame_status),
    .frame_start  (frame_start),
    .frame_count  (frame_count),
    .out_data     (out_data),
    .out_frame    (out_frame),
    .out_valid    (out_valid)
  );

  // Check that the main and increment streams meet at lane 0
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (main_start == lane_start[0]);
    end
  end

endmodule
