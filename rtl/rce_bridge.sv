module rce_bridge (
  input  logic        scan_mode,

  // hclk half
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_read_data,
  output logic [3:0]  bus_events,

  // clk half
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data,
  input  logic [3:0]  core_events
);

endmodule
