// Window lane

module window_lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_next,
  input  logic         scan_en,
  input  logic [15:0]  increment_in,
  input  logic [13:0]  main_in,
  input  logic [15:0]  chain_in,
  input  logic         start_in,
  output logic [15:0]  increment_out,
  output logic [13:0]  main_out,
  output logic [15:0]  chain_out,
  output logic         start_out,
  input  logic [6:0]   n0,
  input  logic [15:0]  frac,
  input  logic [31:0]  freq,
  input  logic [255:0] taps,
  output logic [15:0]  sample_i,
  output logic [15:0]  sample_q,
  output logic         sample_strobe,
  output logic         sample_filled,
  input  logic         bist_select,
  input  logic         bist_a_men,
  input  logic         bist_a_wen,
  input  logic [7:0]   bist_a_address,
  input  logic [31:0]  bist_a_data,
  input  logic         bist_b_men,
  input  logic         bist_b_ren,
  input  logic [7:0]   bist_b_address,
  input  logic         bist_check,
  input  logic [31:0]  bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int LATENCY = 1;
  localparam int SAMPLE_LATENCY = 70;

  logic               running;
  logic [7:0]         write_address;
  logic [7:0]         read_address;
  logic               segment_passed;
  logic               old_valid;
  logic [31:0]        old_word;
  logic [15:0]        old_chain;
  logic [15:0]        old_estimate;
  logic [15:0]        chain_previous;
  logic [15:0]        estimate;
  logic [23:0]        unwrapped_base;
  logic [23:0]        unwrapped_next;
  logic               wrapped_up;
  logic               wrapped_down;
  logic [23:0]        unwrapped;
  logic signed [15:0] step;
  logic [31:0]        nco_phase;
  logic [15:0]        fraction;
  logic [23:0]        product_low;
  logic [23:0]        product_high;
  logic               product_wrapped_up;
  logic               product_wrapped_down;
  logic [7:0]         wrap_correction;
  logic [31:0]        scaled_step;
  logic [31:0]        scaled_chain;
  logic [15:0]        residual;
  logic [15:0]        negated_base;
  logic [15:0]        negated_base_delayed;
  logic [15:0]        angle;
  logic [13:0]        main_aligned;
  logic [13:0]        main_delayed;
  logic               start_aligned;
  logic               start_delayed;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic               rotated_start;
  logic signed [17:0] decimated_i;
  logic signed [17:0] decimated_q;
  logic               decimated_strobe;
  logic [6:0]         n0_effective;
  logic [9:0]         first_filled;

  // Keep a copy of the datapath clear
  // The sweep control's clear drives every datapath register of the chip. Each lane registers
  // the clear's next value itself, so that the lane's copy changes in the same cycle as the
  // sweep control's and its load stays inside the lane.
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= clear_next;
    end
  end

  // Pass the streams to the next lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_out <= '0;
      main_out <= '0;
      start_out <= 1'b0;
    end else begin
      increment_out <= increment_in;
      main_out <= main_in;
      start_out <= start_in & ~clear;
    end
  end

  // Count the sample index from the stream start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      segment_passed <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      segment_passed <= 1'b0;
    end else begin
      running <= running | start_in;
      write_address <= start_in ? 8'd0 : write_address + 8'd1;
      read_address <= start_in ? 8'd3 : read_address + 8'd1;
      segment_passed <= ~start_in & running & (segment_passed | write_address == 8'd254);
    end
  end

  // Lane memory, read three addresses ahead of the write
  sram_2p_256x32 u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_enable   (running),
    .write_address  (write_address),
    .write_data     ({chain_previous, estimate}),
    .read_enable    (running),
    .read_address   (read_address),
    .read_data      (old_word),
    .bist_select    (bist_select),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_b_men     (bist_b_men),
    .bist_b_ren     (bist_b_ren),
    .bist_b_address (bist_b_address),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Read words of the first 256 samples as zero
  assign old_valid = segment_passed & ~start_in;
  assign old_chain = old_valid ? old_word[31:16] : 16'd0;
  assign old_estimate = old_valid ? old_word[15:0] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else begin
      chain_out <= old_chain;
    end
  end

  // Update the concatenated estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
      chain_previous <= '0;
    end else if (clear) begin
      estimate <= '0;
      chain_previous <= '0;
    end else begin
      estimate <= old_estimate + increment_in - chain_in;
      chain_previous <= chain_in;
    end
  end

  // Difference the chain input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= chain_in - (start_in ? 16'd0 : chain_previous);
    end
  end

  // Unwrap the chain input to 24 bits
  assign unwrapped_base = start_out ? 24'd0 : unwrapped;
  assign unwrapped_next = unwrapped_base + {{8{step[15]}}, step};
  assign wrapped_up = ~unwrapped_base[23] & ~step[15] & unwrapped_next[23];
  assign wrapped_down = unwrapped_base[23] & step[15] & ~unwrapped_next[23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
    end else if (clear) begin
      unwrapped <= '0;
    end else begin
      unwrapped <= unwrapped_next;
    end
  end

  // Advance the oscillator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else if (clear) begin
      nco_phase <= '0;
    end else begin
      nco_phase <= start_in ? 32'd0 : nco_phase + freq;
    end
  end

  // Register the range fraction next to its multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else begin
      fraction <= frac;
    end
  end

  // Multiply the step by the range fraction in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_wrapped_up <= 1'b0;
      product_wrapped_down <= 1'b0;
    end else begin
      product_low <= step * signed'({1'b0, fraction[7:0]});
      product_high <= step * signed'({1'b0, fraction[15:8]});
      product_wrapped_up <= wrapped_up;
      product_wrapped_down <= wrapped_down;
    end
  end

  // Accumulate the unwrapped chain times the fraction, modulo 2^32
  // Only bits 31:16 of the product reach the residual, so the product is
  // summed from the steps. A wrap of the 24-bit unwrapped value changes the
  // product by 2^24 FRAC, which is FRAC[7:0] in the top byte.
  always_comb begin
    if (product_wrapped_up) begin
      wrap_correction = 8'd0 - fraction[7:0];
    end else if (product_wrapped_down) begin
      wrap_correction = fraction[7:0];
    end else begin
      wrap_correction = 8'd0;
    end
  end

  assign scaled_step = {{8{product_low[23]}}, product_low} + {product_high, 8'd0} + {wrap_correction, 24'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_chain <= '0;
    end else if (clear) begin
      scaled_chain <= '0;
    end else begin
      scaled_chain <= (start_aligned ? 32'd0 : scaled_chain) + scaled_step;
    end
  end

  assign residual = scaled_chain[31:16];

  // Negate the estimate plus oscillator phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negated_base <= '0;
      negated_base_delayed <= '0;
    end else begin
      negated_base <= 16'd0 - (estimate + nco_phase[31:16]);
      negated_base_delayed <= negated_base;
    end
  end

  // Align the main sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_aligned <= '0;
      main_delayed <= '0;
      start_aligned <= 1'b0;
      start_delayed <= 1'b0;
    end else begin
      main_aligned <= main_out;
      main_delayed <= main_aligned;
      start_aligned <= start_out & ~clear;
      start_delayed <= start_aligned & ~clear;
    end
  end

  // Rotate by the negated phase
  assign angle = negated_base_delayed - residual;

  lane_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .angle     (angle),
    .sample    (main_delayed),
    .start_in  (start_delayed),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q),
    .start_out (rotated_start)
  );

  // Decimate by 32
  lane_cic_decimator u_decimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .scan_en          (scan_en),
    .sample_i         (rotated_i),
    .sample_q         (rotated_q),
    .start_in         (rotated_start),
    .decimated_i      (decimated_i),
    .decimated_q      (decimated_q),
    .decimated_strobe (decimated_strobe)
  );

  // Derive the first filled output from the range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n0_effective <= 7'd1;
      first_filled <= '0;
    end else begin
      if (n0 == 7'd0) begin
        n0_effective <= 7'd1;
      end else if (n0 > 7'd64) begin
        n0_effective <= 7'd64;
      end else begin
        n0_effective <= n0;
      end
      first_filled <= 10'd30 + {n0_effective + 7'(INDEX), 3'b000};
    end
  end

  // Apply the deskew filter
  lane_deskew u_deskew (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .decimated_i      (decimated_i),
    .decimated_q      (decimated_q),
    .decimated_strobe (decimated_strobe),
    .taps             (taps),
    .first_filled     (first_filled),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_strobe    (sample_strobe),
    .sample_filled    (sample_filled)
  );

endmodule
