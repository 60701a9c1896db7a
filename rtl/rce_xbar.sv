module rce_xbar
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // bank reads, cycle 1
  input  logic                 read_valid [LANES],
  input  logic [ADDR_BITS-1:0] read_address [LANES],
  input  logic [2:0]           read_bank [LANES],
  output logic                 bank_read_enable [BANKS],
  output logic [ROW_BITS-1:0]  bank_read_row [BANKS],

  // bank output registers and window word, cycle 3
  input  logic [31:0]          bank_read_data [BANKS],
  input  logic [31:0]          window_data,

  // tags, cycle 3
  input  logic                 tag_valid [LANES],
  input  logic [2:0]           tag_bank [LANES],
  input  logic                 tag_window_half,
  input  logic [1:0]           tag_leg,
  input  logic                 tag_slot,
  input  logic [3:0]           tag_span_index,
  input  pass_cfg_t            tag_cfg,

  // lane input registers, cycle 4
  output logic                 lane_valid [LANES],
  output logic [31:0]          lane_sample [LANES],
  output logic [15:0]          lane_window,
  output logic [1:0]           lane_leg,
  output logic                 lane_slot,
  output logic [3:0]           lane_span_index,
  output pass_cfg_t            lane_cfg,

  // write-back, cycle LATENCY
  input  logic                 write_valid [LANES],
  input  logic [ADDR_BITS-1:0] write_address [LANES],
  input  logic [31:0]          write_data [LANES],

  // ingest writes
  input  logic                 ingest_write,
  input  logic [2:0]           ingest_bank,
  input  logic [ROW_BITS-1:0]  ingest_row,
  input  logic [31:0]          ingest_data,
  input  logic                 ingest_zero,

  // zero writes on port B
  input  logic                 zero_write,
  input  logic [2:0]           zero_bank,
  input  logic [ROW_BITS-1:0]  zero_row,
  output logic                 bank_zero_enable [BANKS],

  // bank port A selects and the three sources
  output logic [2:0]           bank_write_select [BANKS],
  output logic [ROW_BITS-1:0]  source_row [3],
  output logic [31:0]          source_data [3]
);

  logic [2:0]          write_bank [LANES];
  logic [ROW_BITS-1:0] lane_row [BANKS];

  // read routing, the lane rule keeps the two lanes in different banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_enable[b] = 1'b0;
      lane_row[b] = read_address[0][ADDR_BITS-1:3];
      for (int l = 0; l < LANES; l++) begin
        if (read_valid[l] && read_bank[l] == 3'(b)) begin
          bank_read_enable[b] = 1'b1;
          lane_row[b] = read_address[l][ADDR_BITS-1:3];
        end
      end
    end
  end

  // zero writes share the port B row, since reads come only during processing
  for (genvar b = 0; b < BANKS; b++) begin : g_port_b
    if (MITIGATION) begin : g_zero
      assign bank_zero_enable[b] = zero_write & (zero_bank == 3'(b));
      assign bank_read_row[b] = bank_zero_enable[b] ? zero_row : lane_row[b];

      assert property (@(posedge clk) disable iff (!rst_n) !(bank_zero_enable[b] && bank_read_enable[b]));
    end else begin : g_read
      assign bank_zero_enable[b] = 1'b0;
      assign bank_read_row[b] = lane_row[b];
    end
  end

  // read multiplexer and window half into the lane input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '{default: 1'b0};
    end else begin
      lane_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_sample[l] <= bank_read_data[tag_bank[l]];
    end
    lane_window <= tag_window_half ? window_data[31:16] : window_data[15:0];
    lane_leg <= tag_leg;
    lane_slot <= tag_slot;
    lane_span_index <= tag_span_index;
    lane_cfg <= tag_cfg;
  end

  // write routing
  for (genvar l = 0; l < LANES; l++) begin : g_write
    assign write_bank[l] = bank_of(write_address[l]);
    assign source_row[l] = write_address[l][ADDR_BITS-1:3];
    assign source_data[l] = write_data[l];
  end

  if (LANES == 1) begin : g_no_lane1
    assign source_row[1] = '0;
    assign source_data[1] = '0;
  end

  assign source_row[2] = ingest_row;

  if (MITIGATION) begin : g_zero_sample
    assign source_data[2] = ingest_zero ? '0 : ingest_data;
  end else begin : g_sample
    assign source_data[2] = ingest_data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_select[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_write_select[b][l] = write_valid[l] & (write_bank[l] == 3'(b));
      end
      bank_write_select[b][2] = ingest_write & (ingest_bank == 3'(b));
    end
  end

  // at most one writer per bank, never ingest beside a lane
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bank_write_select[b]));
  end

endmodule
