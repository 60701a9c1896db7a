module rce_regs #(
  parameter logic MITIGATION = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the bridge
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // control and status
  output logic        run,
  input  logic        busy,
  input  logic        ingest,
  input  logic        processing,
  input  logic        waiting,
  input  logic [3:0]  current_set,
  input  logic [15:0] frame_count,
  input  logic [3:0]  param_error_set,
  input  logic [1:0]  param_error_rule,
  input  logic [2:0]  format_error_cause,
  input  logic [31:0] cycles,

  // statistics
  input  logic [15:0] peak,
  input  logic [5:0]  peak_range,
  input  logic [4:0]  peak_doppler,
  input  logic [1:0]  peak_channel,
  input  logic [31:0] sum,
  output logic [4:0]  histogram_index,
  input  logic [15:0] histogram_count,

  // parameter and window memory access while idle
  output logic        memory_request,
  output logic        memory_window,
  output logic        memory_write,
  output logic [7:0]  memory_word,
  output logic [31:0] memory_write_data,
  input  logic        memory_done,
  input  logic [31:0] memory_read_data
);

endmodule
