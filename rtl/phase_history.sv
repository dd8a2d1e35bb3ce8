// Phase history

module phase_history (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [15:0]     increment,
  input  logic            start_in,
  input  logic [6:0]      n0,
  output logic [15:0]     chain_out,
  input  logic [3:0]      bist_select,
  input  logic [3:0]      bist_men,
  input  logic [3:0]      bist_wen,
  input  logic [3:0]      bist_ren,
  input  logic [3:0][9:0] bist_address,
  input  logic [3:0][63:0] bist_data,
  input  logic [3:0]      bist_check,
  input  logic [3:0][63:0] bist_expect,
  input  logic [3:0]      bist_clear,
  output logic [3:0]      bist_fail
);

  localparam int LATENCY = 7;

  logic [6:0]       n0_effective;
  logic [15:0]      sample;
  logic [1:0]       phase;
  logic [11:0]      group;
  logic             running;
  logic [12:0]      groups_to_fill;
  logic [15:0]      collected [3];
  logic [11:0]      read_group;
  logic [3:0]       bank_enable;
  logic             bank_write;
  logic [9:0]       bank_address;
  logic [63:0]      bank_write_data;
  logic [1:0]       read_bank;
  logic             read_valid;
  logic [3:0][63:0] bank_read_data;
  logic [63:0]      word;
  logic             word_valid;
  logic [1:0]       element;

  // Limit N0 to 1..64
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n0_effective <= 7'd1;
    end else if (n0 == 7'd0) begin
      n0_effective <= 7'd1;
    end else if (n0 > 7'd64) begin
      n0_effective <= 7'd64;
    end else begin
      n0_effective <= n0;
    end
  end

  // Register the increment and count its index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= increment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      group <= '0;
      running <= 1'b0;
      groups_to_fill <= '0;
    end else if (clear) begin
      phase <= '0;
      group <= '0;
      running <= 1'b0;
      groups_to_fill <= '0;
    end else if (start_in) begin
      phase <= 2'd0;
      group <= '0;
      running <= 1'b1;
      groups_to_fill <= {n0_effective, 6'd0};
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        group <= group + 12'd1;
        if (groups_to_fill != 13'd0) begin
          groups_to_fill <= groups_to_fill - 13'd1;
        end
      end
    end
  end

  // Collect four increments per word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        collected[k] <= '0;
      end
    end else if (phase != 2'd3) begin
      collected[phase] <= sample;
    end
  end

  // Schedule the write at phase 0 and the read at phase 2
  // The read of the word 64 N0 groups back comes before the write that
  // replaces it, which matters at N0 = 64 where both hit one address.
  assign read_group = group - {n0_effective[5:0], 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_address <= '0;
      bank_write_data <= '0;
      read_bank <= '0;
      read_valid <= 1'b0;
    end else if (clear) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_address <= '0;
      bank_write_data <= '0;
      read_bank <= '0;
      read_valid <= 1'b0;
    end else begin
      bank_enable <= '0;
      if (running && phase == 2'd3) begin
        bank_enable[group[1:0]] <= 1'b1;
        bank_write <= 1'b1;
        bank_address <= group[11:2];
        bank_write_data <= {sample, collected[2], collected[1], collected[0]};
      end
      if (running && phase == 2'd1) begin
        bank_enable[read_group[1:0]] <= 1'b1;
        bank_write <= 1'b0;
        bank_address <= read_group[11:2];
        read_bank <= read_group[1:0];
        read_valid <= groups_to_fill == 13'd0;
      end
    end
  end

  // History banks
  for (genvar b = 0; b < 4; b++) begin : bank
    sram_1p_1024x64 u_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (bank_enable[b]),
      .write        (bank_write),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[b]),
      .bist_select  (bist_select[b]),
      .bist_men     (bist_men[b]),
      .bist_wen     (bist_wen[b]),
      .bist_ren     (bist_ren[b]),
      .bist_address (bist_address[b]),
      .bist_data    (bist_data[b]),
      .bist_check   (bist_check[b]),
      .bist_expect  (bist_expect[b]),
      .bist_clear   (bist_clear[b]),
      .bist_fail    (bist_fail[b])
    );
  end

  // Take the read word before the next write reaches its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
    end else if (clear) begin
      word <= '0;
      word_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      word <= bank_read_data[read_bank];
      word_valid <= read_valid;
    end
  end

  // Output one increment per cycle, zero before 256 N0 samples
  assign element = phase - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (clear) begin
      chain_out <= '0;
    end else begin
      chain_out <= word_valid ? word[16 * element +: 16] : 16'd0;
    end
  end

endmodule
