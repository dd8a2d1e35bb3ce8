// Multirate Hilbert filter

module hilbert_iq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [13:0] aux,
  input  logic        start_in,
  output logic [15:0] i_out,
  output logic [15:0] q_out,
  output logic        start_out
);

  `include "hilbert_coefficients.svh"

  localparam int LATENCY = 31;

  // Slot numbers of the decimated-rate steps
  // Sample t is at the input in slot (t + 11) mod 16, so the third integrator holds sample
  // 16n + 15 in slot 13 and the interpolator takes the comb output of n in slot 6.
  localparam logic [3:0] SLOT_START = 4'd12;
  localparam logic [3:0] SLOT_COMB1 = 4'd13;
  localparam logic [3:0] SLOT_COMB2 = 4'd14;
  localparam logic [3:0] SLOT_SHIFT = 4'd15;
  localparam logic [3:0] SLOT_OUTPUT = 4'd3;
  localparam logic [3:0] SLOT_INTERPOLATE2 = 4'd4;
  localparam logic [3:0] SLOT_INTERPOLATE3 = 4'd5;
  localparam logic [3:0] SLOT_STUFF = 4'd6;

  localparam int TAPS = 31;

  logic               input_active;
  logic [13:0]        sample;
  logic [3:0]         slot;
  logic [4:0]         start_count;

  logic [25:0]        integrator1;
  logic [25:0]        integrator2;
  logic [25:0]        integrator3;

  logic               comb1_clk;
  logic               comb2_clk;
  logic               shift_clk;
  logic               output_clk;
  logic               interpolate2_clk;
  logic               interpolate3_clk;
  logic               stuff_clk;

  logic [25:0]        decimated_previous;
  logic [25:0]        comb1;
  logic [25:0]        comb1_previous;
  logic [25:0]        comb2;
  logic [25:0]        comb2_previous;
  logic [25:0]        comb3;
  logic [TAPS-1:0][15:0] line;

  logic signed [15:0] line_front;
  logic signed [15:0] line_back;
  logic [3:0]         tap;

  logic signed [16:0] hilbert_difference;
  logic signed [15:0] hilbert_coefficient;
  logic               hilbert_first1;
  logic signed [24:0] hilbert_low_product;
  logic signed [23:0] hilbert_high_product;
  logic               hilbert_first2;
  logic signed [32:0] hilbert_product;
  logic               hilbert_first3;
  logic signed [35:0] hilbert_accumulator;
  logic signed [15:0] q_saturated;

  logic signed [16:0] matched_sum;
  logic signed [15:0] matched_coefficient;
  logic               matched_first1;
  logic signed [24:0] matched_low_product;
  logic signed [23:0] matched_high_product;
  logic               matched_first2;
  logic signed [32:0] matched_product;
  logic               matched_first3;
  logic signed [35:0] matched_accumulator;
  logic signed [15:0] i_saturated;

  logic signed [15:0] i_decimated;
  logic signed [15:0] q_decimated;
  logic signed [19:0] i_interpolate1;
  logic signed [19:0] q_interpolate1;
  logic signed [19:0] i_interpolate1_previous;
  logic signed [19:0] q_interpolate1_previous;
  logic signed [19:0] i_interpolate2;
  logic signed [19:0] q_interpolate2;
  logic signed [19:0] i_interpolate2_previous;
  logic signed [19:0] q_interpolate2_previous;
  logic signed [19:0] i_interpolate3;
  logic signed [19:0] q_interpolate3;
  logic [23:0]        i_integrator1;
  logic [23:0]        q_integrator1;
  logic [23:0]        i_integrator2;
  logic [23:0]        q_integrator2;
  logic [23:0]        i_integrator3;
  logic [23:0]        q_integrator3;

  // Stream control

  // Hold the input at zero until the sweep starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_active <= 1'b0;
    end else if (clear) begin
      input_active <= 1'b0;
    end else if (start_in) begin
      input_active <= 1'b1;
    end
  end

  assign sample = (start_in || input_active) ? aux : '0;

  // Count slots of the 16-cycle decimated period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (clear) begin
      slot <= '0;
    end else if (start_in) begin
      slot <= SLOT_START;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // Mark the first output sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      start_out <= 1'b0;
    end else if (clear) begin
      start_count <= '0;
      start_out <= 1'b0;
    end else begin
      start_out <= start_count == 5'(LATENCY - 1);
      if (start_in) begin
        start_count <= 5'd1;
      end else if (start_count == 5'(LATENCY - 1)) begin
        start_count <= '0;
      end else if (start_count != '0) begin
        start_count <= start_count + 1'b1;
      end
    end
  end

  // Clock gates of the decimated-rate registers
  clock_gate u_comb1_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_COMB1),
    .test_enable (scan_en),
    .gclk        (comb1_clk)
  );

  clock_gate u_comb2_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_COMB2),
    .test_enable (scan_en),
    .gclk        (comb2_clk)
  );

  clock_gate u_shift_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_SHIFT),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_OUTPUT),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  clock_gate u_interpolate2_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_INTERPOLATE2),
    .test_enable (scan_en),
    .gclk        (interpolate2_clk)
  );

  clock_gate u_interpolate3_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_INTERPOLATE3),
    .test_enable (scan_en),
    .gclk        (interpolate3_clk)
  );

  clock_gate u_stuff_clock_gate (
    .clk         (clk),
    .enable      (clear || slot == SLOT_STUFF),
    .test_enable (scan_en),
    .gclk        (stuff_clk)
  );

  // CIC decimator

  // Integrate at the full rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else if (clear) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      integrator1 <= integrator1 + {{12{sample[13]}}, sample};
      integrator2 <= integrator2 + integrator1;
      integrator3 <= integrator3 + integrator2;
    end
  end

  // Comb first stage
  always_ff @(posedge comb1_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_previous <= '0;
      comb1 <= '0;
    end else if (clear) begin
      decimated_previous <= '0;
      comb1 <= '0;
    end else begin
      decimated_previous <= integrator3;
      comb1 <= integrator3 - decimated_previous;
    end
  end

  // Comb second stage
  always_ff @(posedge comb2_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_previous <= '0;
      comb2 <= '0;
    end else if (clear) begin
      comb1_previous <= '0;
      comb2 <= '0;
    end else begin
      comb1_previous <= comb1;
      comb2 <= comb1 - comb1_previous;
    end
  end

  // Comb third stage into the tap line
  assign comb3 = comb2 - comb2_previous;

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb2_previous <= '0;
      line <= '0;
    end else if (clear) begin
      comb2_previous <= '0;
      line <= '0;
    end else begin
      comb2_previous <= comb2;
      line <= {line[TAPS-2:0], comb3[25:10]};
    end
  end

  // Serial Hilbert and matched FIRs

  // Select taps k and 30 - k, which share one coefficient in each filter
  // Slot 15 reads line[14] before the shift, which is the centre tap of the next output, so the
  // matched filter starts one cycle ahead and ends with the Hilbert filter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_front <= '0;
      line_back <= '0;
      tap <= '0;
    end else if (clear) begin
      line_front <= '0;
      line_back <= '0;
      tap <= '0;
    end else begin
      line_front <= (slot == 4'd15) ? line[14] : line[{1'b0, slot}];
      line_back <= line[5'd30 - {1'b0, slot}];
      tap <= slot;
    end
  end

  // Subtract the pair and look up its coefficient
  // Slot 15 gets a zero Hilbert coefficient, since h[15] = 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hilbert_difference <= '0;
      hilbert_coefficient <= '0;
      hilbert_first1 <= 1'b0;
    end else if (clear) begin
      hilbert_difference <= '0;
      hilbert_coefficient <= '0;
      hilbert_first1 <= 1'b0;
    end else begin
      hilbert_difference <= {line_front[15], line_front} - {line_back[15], line_back};
      hilbert_coefficient <= (tap == 4'd15) ? 16'sd0 : HILBERT_COEFFICIENT_FLAT[16*tap +: 16];
      hilbert_first1 <= tap == 4'd0;
    end
  end

  // Add the pair and look up its coefficient
  // Slot 15 takes the centre tap alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_sum <= '0;
      matched_coefficient <= '0;
      matched_first1 <= 1'b0;
    end else if (clear) begin
      matched_sum <= '0;
      matched_coefficient <= '0;
      matched_first1 <= 1'b0;
    end else begin
      matched_sum <= {line_front[15], line_front} + ((tap == 4'd15) ? 17'sd0 : {line_back[15], line_back});
      matched_coefficient <= MATCHED_COEFFICIENT_FLAT[16*tap +: 16];
      matched_first1 <= tap == 4'd15;
    end
  end

  // Multiply in two halves of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hilbert_low_product <= '0;
      hilbert_high_product <= '0;
      hilbert_first2 <= 1'b0;
      matched_low_product <= '0;
      matched_high_product <= '0;
      matched_first2 <= 1'b0;
    end else if (clear) begin
      hilbert_low_product <= '0;
      hilbert_high_product <= '0;
      hilbert_first2 <= 1'b0;
      matched_low_product <= '0;
      matched_high_product <= '0;
      matched_first2 <= 1'b0;
    end else begin
      hilbert_low_product <= hilbert_coefficient * signed'({1'b0, hilbert_difference[8:0]});
      hilbert_high_product <= hilbert_coefficient * signed'(hilbert_difference[16:9]);
      hilbert_first2 <= hilbert_first1;
      matched_low_product <= matched_coefficient * signed'({1'b0, matched_sum[8:0]});
      matched_high_product <= matched_coefficient * signed'(matched_sum[16:9]);
      matched_first2 <= matched_first1;
    end
  end

  // Join the halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hilbert_product <= '0;
      hilbert_first3 <= 1'b0;
      matched_product <= '0;
      matched_first3 <= 1'b0;
    end else if (clear) begin
      hilbert_product <= '0;
      hilbert_first3 <= 1'b0;
      matched_product <= '0;
      matched_first3 <= 1'b0;
    end else begin
      hilbert_product <= (33'(hilbert_high_product) <<< 9) + 33'(hilbert_low_product);
      hilbert_first3 <= hilbert_first2;
      matched_product <= (33'(matched_high_product) <<< 9) + 33'(matched_low_product);
      matched_first3 <= matched_first2;
    end
  end

  // Accumulate the products of one output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hilbert_accumulator <= '0;
    end else if (clear) begin
      hilbert_accumulator <= '0;
    end else if (hilbert_first3) begin
      hilbert_accumulator <= 36'(hilbert_product);
    end else begin
      hilbert_accumulator <= hilbert_accumulator + 36'(hilbert_product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_accumulator <= '0;
    end else if (clear) begin
      matched_accumulator <= '0;
    end else if (matched_first3) begin
      matched_accumulator <= 36'(matched_product);
    end else begin
      matched_accumulator <= matched_accumulator + 36'(matched_product);
    end
  end

  // Saturate the quadrature output
  assign q_saturated = (hilbert_accumulator[35:30] == {6{hilbert_accumulator[30]}}) ? hilbert_accumulator[30:15]
                     : hilbert_accumulator[35] ? -16'sd32768
                     : 16'sd32767;

  // Saturate the in-phase output
  assign i_saturated = (matched_accumulator[35:30] == {6{matched_accumulator[30]}}) ? matched_accumulator[30:15]
                     : matched_accumulator[35] ? -16'sd32768
                     : 16'sd32767;

  // CIC interpolator

  // Take both FIR outputs, then the first comb
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_decimated <= '0;
      q_decimated <= '0;
      i_interpolate1 <= '0;
      q_interpolate1 <= '0;
    end else if (clear) begin
      i_decimated <= '0;
      q_decimated <= '0;
      i_interpolate1 <= '0;
      q_interpolate1 <= '0;
    end else begin
      i_decimated <= i_saturated;
      q_decimated <= q_saturated;
      i_interpolate1 <= 20'(i_saturated) - 20'(i_decimated);
      q_interpolate1 <= 20'(q_saturated) - 20'(q_decimated);
    end
  end

  // Comb second stage
  always_ff @(posedge interpolate2_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_interpolate1_previous <= '0;
      q_interpolate1_previous <= '0;
      i_interpolate2 <= '0;
      q_interpolate2 <= '0;
    end else if (clear) begin
      i_interpolate1_previous <= '0;
      q_interpolate1_previous <= '0;
      i_interpolate2 <= '0;
      q_interpolate2 <= '0;
    end else begin
      i_interpolate1_previous <= i_interpolate1;
      q_interpolate1_previous <= q_interpolate1;
      i_interpolate2 <= i_interpolate1 - i_interpolate1_previous;
      q_interpolate2 <= q_interpolate1 - q_interpolate1_previous;
    end
  end

  // Comb third stage
  always_ff @(posedge interpolate3_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_interpolate2_previous <= '0;
      q_interpolate2_previous <= '0;
      i_interpolate3 <= '0;
      q_interpolate3 <= '0;
    end else if (clear) begin
      i_interpolate2_previous <= '0;
      q_interpolate2_previous <= '0;
      i_interpolate3 <= '0;
      q_interpolate3 <= '0;
    end else begin
      i_interpolate2_previous <= i_interpolate2;
      q_interpolate2_previous <= q_interpolate2;
      i_interpolate3 <= i_interpolate2 - i_interpolate2_previous;
      q_interpolate3 <= q_interpolate2 - q_interpolate2_previous;
    end
  end

  // Add the zero-stuffed comb output once per period
  always_ff @(posedge stuff_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_integrator1 <= '0;
      q_integrator1 <= '0;
    end else if (clear) begin
      i_integrator1 <= '0;
      q_integrator1 <= '0;
    end else begin
      i_integrator1 <= i_integrator1 + 24'(i_interpolate3);
      q_integrator1 <= q_integrator1 + 24'(q_interpolate3);
    end
  end

  // Integrate at the full rate
  // The output keeps bits 23:8 only, so 24-bit integrators give the same bits as 28-bit ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_integrator2 <= '0;
      q_integrator2 <= '0;
      i_integrator3 <= '0;
      q_integrator3 <= '0;
    end else if (clear) begin
      i_integrator2 <= '0;
      q_integrator2 <= '0;
      i_integrator3 <= '0;
      q_integrator3 <= '0;
    end else begin
      i_integrator2 <= i_integrator2 + i_integrator1;
      q_integrator2 <= q_integrator2 + q_integrator1;
      i_integrator3 <= i_integrator3 + i_integrator2;
      q_integrator3 <= q_integrator3 + q_integrator2;
    end
  end

  assign i_out = i_integrator3[23:8];
  assign q_out = q_integrator3[23:8];

endmodule
