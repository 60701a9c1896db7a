module rce_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // ahb-lite slave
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

  // transfers to the clk domain
  output logic        bus_start,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data,

  // frame done, overrun, format error, parameter error
  input  logic [3:0]  bus_events
);

endmodule
