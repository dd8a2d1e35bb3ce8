// Output buffer SRAM wrapper

module sram_1p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic        bist_check,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        select_delayed;
  logic        select_delayed_twice;
  logic        bist_enable;
  logic        functional_blocked;
  logic        macro_enable;
  logic [31:0] macro_read_data;
  logic        bist_enable_changing;
  logic        bist_enable_changed;
  logic        macro_access;

  // Delay the BIST select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delayed <= 1'b0;
      select_delayed_twice <= 1'b0;
    end else begin
      select_delayed <= bist_select;
      select_delayed_twice <= select_delayed;
    end
  end

  assign bist_enable = select_delayed;

  // Block functional access around BIST_EN changes
  assign functional_blocked = bist_select | select_delayed | select_delayed_twice;
  assign macro_enable = enable & ~functional_blocked;

  // Macro
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Register read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  // Compare BIST reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && read_data != bist_expect) begin
      bist_fail <= 1'b1;
    end
  end

  // Check the macro's BIST_EN change rule
  // BIST_EN changes at the next edge while the select differs from its first
  // delayed copy, and it changed at the last edge while the two copies differ.
  assign bist_enable_changing = bist_select ^ select_delayed;
  assign bist_enable_changed = select_delayed ^ select_delayed_twice;
  assign macro_access = macro_enable | bist_men;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!((bist_enable_changing || bist_enable_changed) && macro_access));
    end
  end

endmodule
