module rce_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // beats entering the map buffer
  input  logic        beat_valid,
  input  logic [15:0] beat_magnitude0,
  input  logic [15:0] beat_magnitude1,
  input  logic [12:0] beat_address0,
  input  logic [12:0] beat_address1,

  // results
  output logic [15:0] peak,
  output logic [5:0]  peak_range,
  output logic [4:0]  peak_doppler,
  output logic [1:0]  peak_channel,
  output logic [31:0] sum,
  input  logic [4:0]  histogram_index,
  output logic [15:0] histogram_count
);

endmodule
