// Two-port 256x32 SRAM wrapper

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_select,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [7:0]  bist_a_address,
  input  logic [31:0] bist_a_data,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_address,
  input  logic        bist_check,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        select_delayed;
  logic        select_delayed_twice;
  logic        bist_enable;
  logic        functional_blocked;
  logic        port_a_enable;
  logic        port_b_enable;
  logic [31:0] port_a_read_data;
  logic [31:0] port_b_read_data;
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
  assign port_a_enable = write_enable & ~functional_blocked;
  assign port_b_enable = read_enable & ~functional_blocked;

  // Macro with writes on port A and reads on port B
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Register port B read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= port_b_read_data;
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
  assign macro_access = port_a_enable | port_b_enable | bist_a_men | bist_b_men;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!((bist_enable_changing || bist_enable_changed) && macro_access));
    end
  end

endmodule
