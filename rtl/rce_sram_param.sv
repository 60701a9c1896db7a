module rce_sram_param (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [1:0]  write_half,
  input  logic [5:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_enable;
  logic [63:0] bit_mask;

  assign memory_enable = enable & ~scan_en;

  // one 32-bit half per bus write
  assign bit_mask = {{32{write_half[1]}}, {32{write_half[0]}}};

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
