module rce_sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [9:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic        zero_enable,
  input  logic [9:0]  read_row,
  output logic [31:0] read_data
);

  logic a_enable;
  logic b_enable;

  // no access while scan shifts
  assign a_enable = write_enable & ~scan_en;
  assign b_enable = (read_enable | zero_enable) & ~scan_en;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (zero_enable),
    .B_REN       (read_enable),
    .B_ADDR      (read_row),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
