package rce_pkg;

  // one lane came nearest 30,000 cells at the first synthesis; a define builds two for their bench
`ifdef RCE_LANES
  parameter int LANES = `RCE_LANES;
`else
  parameter int LANES = 1;
`endif

  // the mitigation revision adds rce_mitigation on the ingest path
`ifdef RCE_MITIGATION
  parameter logic MITIGATION = 1'b1;
`else
  parameter logic MITIGATION = 1'b0;
`endif

  // cube and banks
  localparam int ADDR_BITS = 13;
  localparam int ROW_BITS = 10;
  localparam int BANKS = 8;
  localparam int SAMPLES = 8192;

  // lane input register to lane output register; one lane waits three more cycles for its fourth leg
  localparam int LANE_DEPTH = (LANES == 2) ? 10 : 13;

  // read issue to the write at the bank pins, the scoreboard length
  localparam int LATENCY = LANE_DEPTH + 4;

  // map output buffer, in beats
  localparam int MAP_DEPTH = 32;

  // settings that travel with every sample
  typedef struct packed {
    logic       window_en;
    logic       butterfly_en;
    logic       twiddle_en;
    logic       magnitude_en;
    logic       radix2;
    logic [1:0] scale;
    logic [2:0] twiddle_shift;
  } pass_cfg_t;

  // bank of a sample address
  function automatic logic [2:0] bank_of(input logic [ADDR_BITS-1:0] address);
    bank_of = address[2:0] ^ address[5:3] ^ address[8:6] ^ address[11:9] ^ {2'b00, address[12]};
  endfunction

endpackage
