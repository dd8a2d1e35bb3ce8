// Lane deskew filter

module lane_deskew (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [17:0] decimated_i,
  input  logic signed [17:0] decimated_q,
  input  logic               decimated_strobe,
  input  logic [255:0]       taps,
  input  logic [9:0]         first_filled,
  output logic [15:0]        sample_i,
  output logic [15:0]        sample_q,
  output logic               sample_strobe,
  output logic               sample_filled
);

  logic [4:0]         product;
  logic               running;
  logic               computing;
  logic [2:0]         newest;
  logic               insert;
  logic signed [17:0] queue [16];
  logic [2:0]         tap;
  logic               use_q_tap;
  logic               negate;
  logic signed [15:0] selected_tap;
  logic signed [16:0] extended_tap;
  logic signed [17:0] operand_sample;
  logic signed [16:0] operand_tap;
  logic signed [25:0] product_low;
  logic signed [26:0] product_high;
  logic signed [39:0] product_sum;
  logic               negate_operand;
  logic               negate_product;
  logic signed [39:0] accumulator_base;
  logic               restart;
  logic signed [39:0] accumulator;
  logic signed [24:0] scaled;
  logic [15:0]        saturated;
  logic [15:0]        result_i;
  logic               result_pending;
  logic               result_ready;
  logic [9:0]         output_count;

  // Count the 32 products of each output
  // The count restarts at 16 after each decimated sample, so the new pair is
  // ready for any insertion slot in the second half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      running <= 1'b0;
      computing <= 1'b0;
      newest <= 3'd7;
    end else if (clear) begin
      product <= '0;
      running <= 1'b0;
      computing <= 1'b0;
      newest <= 3'd7;
    end else begin
      product <= decimated_strobe ? 5'd16 : product + 5'd1;
      running <= running | decimated_strobe;
      computing <= computing | (running && product == 5'd31);
      if (running && product == 5'd31) begin
        newest <= newest + 3'd1;
      end
    end
  end

  // Circulate the last eight sample pairs
  // The queue turns once per 16 products, so every pair keeps its place in
  // the circle. In the second turn the oldest pair, one place after the
  // newest, is replaced by the new pair as it passes the tail.
  assign insert = running && product[4] && product[3:1] == newest + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        queue[j] <= '0;
      end
    end else if (clear) begin
      for (int j = 0; j < 16; j++) begin
        queue[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 15; j++) begin
        queue[j] <= queue[j + 1];
      end
      if (insert) begin
        queue[15] <= product[0] ? decimated_q : decimated_i;
      end else begin
        queue[15] <= queue[0];
      end
    end
  end

  // Select operands
  // Products 0 to 15 form the I output (hI wI, then -hQ wQ for each pair),
  // products 16 to 31 the Q output (hQ wI, then hI wQ). The pair at the head
  // holds the sample that is newest - position decimated steps old.
  assign tap = newest - product[3:1];
  assign use_q_tap = product[4] ^ product[0];
  assign negate = ~product[4] & product[0];
  assign selected_tap = use_q_tap ? taps[32 * tap +: 16] : taps[32 * tap + 16 +: 16];
  assign extended_tap = {selected_tap[15], selected_tap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample <= '0;
      operand_tap <= '0;
      negate_operand <= 1'b0;
    end else begin
      negate_operand <= negate;
      operand_sample <= queue[0];
      operand_tap <= extended_tap;
    end
  end

  // Multiply in two halves of the tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      negate_product <= 1'b0;
    end else begin
      negate_product <= negate_operand;
      product_low <= operand_sample * signed'({1'b0, operand_tap[7:0]});
      product_high <= operand_sample * signed'(operand_tap[16:8]);
    end
  end

  // Accumulate two stages behind the count, restarting at products 0 and 16
  assign product_sum = {{14{product_low[25]}}, product_low} + {{5{product_high[26]}}, product_high, 8'd0};
  assign restart = product == 5'd2 || product == 5'd18;

  // A negated tap is applied here as a subtraction, which gives the same sum as a product with
  // the negated tap and keeps the negation out of the tap selection.
  assign accumulator_base = restart ? 40'sd0 : accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (negate_product) begin
      accumulator <= accumulator_base - product_sum;
    end else begin
      accumulator <= accumulator_base + product_sum;
    end
  end

  // Saturate to +-32767
  assign scaled = accumulator[39:15];

  always_comb begin
    if (scaled > 25'sd32767) begin
      saturated = 16'sd32767;
    end else if (scaled < -25'sd32767) begin
      saturated = -16'sd32767;
    end else begin
      saturated = scaled[15:0];
    end
  end

  // Hold I until Q is complete
  assign result_ready = result_pending && product == 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_pending <= 1'b0;
    end else if (clear) begin
      result_i <= '0;
      result_pending <= 1'b0;
    end else if (computing && product == 5'd18) begin
      result_i <= saturated;
      result_pending <= 1'b1;
    end else if (result_ready) begin
      result_pending <= 1'b0;
    end
  end

  // Output the sample and its filling mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_strobe <= 1'b0;
      sample_filled <= 1'b0;
      output_count <= '0;
    end else if (clear) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_strobe <= 1'b0;
      sample_filled <= 1'b0;
      output_count <= '0;
    end else begin
      sample_strobe <= result_ready;
      if (result_ready) begin
        sample_i <= result_i;
        sample_q <= saturated;
        sample_filled <= output_count == first_filled;
        if (output_count != first_filled) begin
          output_count <= output_count + 10'd1;
        end
      end
    end
  end

endmodule
