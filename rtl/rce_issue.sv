module rce_issue
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 memory_rst_n,
  input  logic                 scan_en,

  // next set from the sequencer
  input  logic                 issue_enable,
  input  logic                 set_ready,
  input  logic                 set_end,
  input  pass_cfg_t            set_cfg,
  input  logic [ADDR_BITS-1:0] set_base,
  input  logic [3:0]           set_lane_bit,
  input  logic [3:0]           set_fft_shift,
  input  logic [2:0]           set_fft_log2,
  input  logic [2:0]           set_span_log2,
  input  logic [8:0]           set_window_base,
  input  logic [13:0]          set_count [1:3],
  input  logic [ADDR_BITS-1:0] set_stride [4],
  output logic                 set_wanted,
  output logic                 set_load,
  output logic                 idle,

  // map buffer credits
  input  logic [5:0]           credits,
  output logic                 credit_take,
  output logic                 credit_radix2,

  // bank and window reads, cycle 1
  output logic                 read_valid [LANES],
  output logic [ADDR_BITS-1:0] read_address [LANES],
  output logic [2:0]           read_bank [LANES],
  output logic                 window_read,
  output logic [7:0]           window_row,

  // tags for the lane input registers, cycle 3
  output logic                 tag_valid [LANES],
  output logic [2:0]           tag_bank [LANES],
  output logic                 tag_window_half,
  output logic [1:0]           tag_leg,
  output logic                 tag_slot,
  output logic [3:0]           tag_span_index,
  output pass_cfg_t            tag_cfg,

  // write-back and magnitudes, cycle LATENCY
  output logic                 write_valid [LANES],
  output logic                 result_magnitude [LANES],
  output logic [ADDR_BITS-1:0] result_address [LANES],
  output logic                 result_slot,
  output logic                 result_last,
  input  logic                 lane_write [LANES]
);

  // current pass
  logic                 config_clk;
  logic                 pass_active;
  logic                 pass_end;
  pass_cfg_t            cfg;
  logic [3:0]           fft_shift;
  logic [6:0]           fft_mask;
  logic [3:0]           span_mask;
  logic [8:0]           window_base;
  logic [ADDR_BITS-1:0] keep_mask;
  logic                 slot;
  logic [3:0]           span_hold;

  logic [ADDR_BITS-1:0] address0;
  logic [ADDR_BITS-1:0] address1;
  logic [1:0]           leg;
  logic                 leg_first;
  logic                 nest_last;

  logic                 decision;
  logic                 hazard;
  logic                 credit_short;
  logic                 stall;
  logic                 issue;
  logic                 agu_step;
  logic                 final_slot;
  logic                 last_issue;
  logic                 sample_write;
  logic                 sample_magnitude;
  logic [ADDR_BITS-1:0] issued_address [LANES];

  logic [ADDR_BITS-1:0] leg_mask;
  logic [6:0]           position;
  logic [8:0]           window_index;
  logic [3:0]           span_now;

  // scoreboard, entry k holds the sample issued k + 1 cycles ago
  logic                 entry_write [LANES][LATENCY];
  logic                 entry_magnitude [LANES][LATENCY];
  logic [ADDR_BITS-1:0] entry_address [LANES][LATENCY];
  logic                 entry_slot [LATENCY];
  logic                 entry_last [LATENCY];

  // tag pipeline, cycles 2 and 3
  logic                 stage2_valid [LANES];
  logic [2:0]           stage2_bank [LANES];
  logic                 stage1_window_half;
  logic                 stage2_window_half;
  logic [1:0]           stage1_leg;
  logic [1:0]           stage2_leg;
  logic                 stage1_slot;
  logic                 stage2_slot;
  logic [3:0]           stage1_span;
  logic [3:0]           stage2_span;
  pass_cfg_t            stage1_cfg;
  pass_cfg_t            stage2_cfg;

  rce_agu u_agu (
    .clk        (clk),
    .rst_n      (rst_n),
    .config_clk (config_clk),
    .load       (set_load),
    .base       (set_base),
    .lane_bit   (set_lane_bit),
    .radix2     (set_cfg.radix2),
    .count      (set_count),
    .stride     (set_stride),
    .step       (agu_step),
    .address0   (address0),
    .address1   (address1),
    .leg        (leg),
    .leg_first  (leg_first),
    .last       (nest_last)
  );

  // hazard compare against every pending write of both lanes, leg bits masked
  always_comb begin
    hazard = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LATENCY; k++) begin
        if (entry_write[l][k] && (((entry_address[l][k] ^ address0) & keep_mask) == '0)) begin
          hazard = 1'b1;
        end
        if (entry_write[l][k] && (((entry_address[l][k] ^ address1) & keep_mask) == '0)) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // issue decision, once per butterfly pair at leg 0 of slot 0
  assign decision = leg_first & ~slot;
  assign credit_short = cfg.magnitude_en & (credits < (cfg.radix2 ? 6'd2 : 6'd4));
  assign stall = hazard | credit_short | ~issue_enable;
  assign issue = pass_active & (~decision | ~stall);

  // one lane takes the lane 1 address in the second slot
  if (LANES == 2) begin : g_two_lanes
    assign slot = 1'b0;
    assign agu_step = issue;
    assign final_slot = 1'b1;
    assign issued_address[0] = address0;
    assign issued_address[1] = address1;
  end else begin : g_one_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 1'b0;
      end else if (issue) begin
        slot <= ~slot;
      end
    end

    assign agu_step = issue & slot;
    assign final_slot = slot;
    assign issued_address[0] = slot ? address1 : address0;
  end

  // the last leg is never a decision point, so the last issue of a pass is known without the stall
  assign last_issue = pass_active & nest_last & final_slot;
  assign set_wanted = issue_enable & (~pass_active | last_issue);
  assign set_load = set_wanted & set_ready;

  assign sample_write = issue & ~cfg.magnitude_en;
  assign sample_magnitude = issue & cfg.magnitude_en;

  // set registers
  assign leg_mask = set_stride[0] | (set_cfg.radix2 ? '0 : (set_stride[0] << 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else begin
      pass_active <= set_load | (pass_active & ~last_issue);
    end
  end

  // pass settings, with those of the address generator, clocked only at a set load
  rce_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (set_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end <= 1'b0;
      cfg <= '0;
      fft_shift <= '0;
      fft_mask <= '0;
      span_mask <= '0;
      window_base <= '0;
      keep_mask <= '0;
    end else begin
      pass_end <= set_end;
      cfg <= set_cfg;
      fft_shift <= set_fft_shift;
      fft_mask <= 7'((8'd1 << set_fft_log2) - 8'd1);
      span_mask <= 4'((8'd1 << set_span_log2) - 8'd1);
      window_base <= set_window_base;
      keep_mask <= ~leg_mask;
    end
  end

  // window coefficient and span index from lane 0's address
  assign position = 7'(address0 >> fft_shift);
  assign window_index = window_base + {2'b00, position & fft_mask};
  assign span_now = leg_first ? (position[3:0] & span_mask) : span_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_hold <= '0;
      credit_take <= 1'b0;
      credit_radix2 <= 1'b0;
    end else begin
      span_hold <= span_now;
      credit_take <= sample_magnitude & decision;
      credit_radix2 <= cfg.radix2;
    end
  end

  // cycle 1 and the scoreboard
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid[l] <= 1'b0;
        stage2_valid[l] <= 1'b0;
        tag_valid[l] <= 1'b0;
        entry_write[l] <= '{default: 1'b0};
        entry_magnitude[l] <= '{default: 1'b0};
      end else begin
        read_valid[l] <= issue;
        stage2_valid[l] <= read_valid[l];
        tag_valid[l] <= stage2_valid[l];
        entry_write[l][0] <= sample_write;
        entry_magnitude[l][0] <= sample_magnitude;
        for (int k = 1; k < LATENCY; k++) begin
          entry_write[l][k] <= entry_write[l][k-1];
          entry_magnitude[l][k] <= entry_magnitude[l][k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_address[l] <= issued_address[l];
      read_bank[l] <= bank_of(issued_address[l]);
      stage2_bank[l] <= read_bank[l];
      tag_bank[l] <= stage2_bank[l];
      entry_address[l][0] <= issued_address[l];
      for (int k = 1; k < LATENCY; k++) begin
        entry_address[l][k] <= entry_address[l][k-1];
      end
    end

    assign write_valid[l] = entry_write[l][LATENCY-1];
    assign result_magnitude[l] = entry_magnitude[l][LATENCY-1];
    assign result_address[l] = entry_address[l][LATENCY-1];
  end

  // window_read reaches the window memory's enable, so it clears at a clk edge
  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      window_read <= 1'b0;
    end else begin
      window_read <= issue & cfg.window_en;
    end
  end

  // tags that travel beside the sample
  always_ff @(posedge clk) begin
    window_row <= window_index[8:1];
    stage1_window_half <= window_index[0];
    stage1_leg <= leg;
    stage1_slot <= slot;
    stage1_span <= span_now;
    stage1_cfg <= cfg;

    stage2_window_half <= stage1_window_half;
    stage2_leg <= stage1_leg;
    stage2_slot <= stage1_slot;
    stage2_span <= stage1_span;
    stage2_cfg <= stage1_cfg;

    tag_window_half <= stage2_window_half;
    tag_leg <= stage2_leg;
    tag_slot <= stage2_slot;
    tag_span_index <= stage2_span;
    tag_cfg <= stage2_cfg;

    entry_slot[0] <= slot;
    entry_last[0] <= last_issue & pass_end;
    for (int k = 1; k < LATENCY; k++) begin
      entry_slot[k] <= entry_slot[k-1];
      entry_last[k] <= entry_last[k-1];
    end
  end

  assign result_slot = entry_slot[LATENCY-1];
  assign result_last = entry_last[LATENCY-1];

  // nothing issued and nothing in flight
  always_comb begin
    idle = ~pass_active;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LATENCY; k++) begin
        if (entry_write[l][k] || entry_magnitude[l][k]) begin
          idle = 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) last_issue |-> agu_step);

  // a sample with write-back reaches the bank write port exactly LATENCY cycles after issue
  for (genvar l = 0; l < LANES; l++) begin : g_check
    // a core reset inside the window clears the scoreboard, so the check skips such windows. A core
    // reset lasts at least five cycles, so samples of the reset four cycles apart see every one.
    property write_back_latency;
      @(posedge clk) disable iff (!rst_n)
      ($past(sample_write, LATENCY) && $past(rst_n, LATENCY) && $past(rst_n, LATENCY - 4) && $past(rst_n, LATENCY - 8)
        && $past(rst_n, LATENCY - 12) && $past(rst_n, 2) && $past(rst_n, 1)) |-> (write_valid[l] && lane_write[l] && result_address[l] == $past(issued_address[l], LATENCY));
    endproperty

    assert property (write_back_latency);

    assert property (@(posedge clk) disable iff (!rst_n) lane_write[l] == write_valid[l]);

    for (genvar m = 0; m < LANES; m++) begin : g_port
      assert property (@(posedge clk) disable iff (!rst_n) !(read_valid[l] && write_valid[m] && read_address[l] == result_address[m]));
    end
  end

endmodule
