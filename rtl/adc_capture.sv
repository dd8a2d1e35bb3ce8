// ADC capture

module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [13:0] main_data,
  input  logic        main_ovr,
  input  logic [13:0] aux_data,
  input  logic        aux_ovr,
  input  logic        sweep_start,
  output logic [29:0] word,
  output logic        flush,
  output logic        sweep_toggle
);

  logic sweep_start_synced;
  logic sweep_start_previous;
  logic sweep_edge;
  logic flush_first;
  logic flush_register;

  // Pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {main_ovr, main_data, aux_ovr, aux_data};
    end
  end

  // Synchronize sweep start
  sync_2ff u_sweep_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sweep_start),
    .q     (sweep_start_synced)
  );

  // Detect the rising edge
  assign sweep_edge = sweep_start_synced & ~sweep_start_previous;

  // Toggle the sweep marker, and flush the write side one cycle later
  // The core's read side must see the toggle before the write pointer's reset, and the write
  // side still leaves reset three edges after the flush begins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start_previous <= 1'b0;
      flush_first <= 1'b0;
      flush_register <= 1'b0;
      sweep_toggle <= 1'b0;
    end else begin
      sweep_start_previous <= sweep_start_synced;
      flush_first <= sweep_edge;
      flush_register <= flush_first;
      sweep_toggle <= sweep_toggle ^ sweep_edge;
    end
  end

  // Flush drives asynchronous resets, so the tester must own them in test mode
  assign flush = flush_register & ~test_mode;

endmodule
