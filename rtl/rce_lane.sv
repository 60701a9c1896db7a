module rce_lane
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // leg in, from the crossbar's lane input register
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [15:0] in_window,
  input  logic [1:0]  in_leg,
  input  logic        in_slot,
  input  logic [3:0]  in_span_index,
  input  pass_cfg_t   in_cfg,

  // output of the same leg position, LANE_DEPTH cycles later
  output logic        out_valid,
  output logic        out_write,
  output logic [31:0] out_sample,
  output logic        out_magnitude_valid,
  output logic [15:0] out_magnitude
);

endmodule
