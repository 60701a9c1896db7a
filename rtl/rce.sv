module rce
  import rce_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // adc sample stream
  input  logic        adc_valid,
  input  logic [31:0] adc_data,
  input  logic [1:0]  adc_channel,
  input  logic        adc_chirp_start,
  input  logic        adc_frame_start,

  // magnitude map
  output logic        map_valid,
  input  logic        map_ready,
  output logic [31:0] map_data,
  output logic        map_last,

  // ahb-lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
