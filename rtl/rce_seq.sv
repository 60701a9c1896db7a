module rce_seq
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 memory_rst_n,
  input  logic                 scan_en,

  // frame control
  input  logic                 run,
  input  logic                 frame_stored,
  output logic                 busy,
  output logic                 processing,
  output logic [3:0]           current_set,
  output logic [15:0]          frame_count,
  output logic [3:0]           param_error_set,
  output logic [1:0]           param_error_rule,
  output logic [31:0]          cycles,
  output logic                 frame_done,
  output logic                 param_error,
  output logic                 stats_clear,

  // next set to read issue
  output logic                 issue_enable,
  output logic                 set_ready,
  output logic                 set_end,
  output pass_cfg_t            set_cfg,
  output logic [ADDR_BITS-1:0] set_base,
  output logic [3:0]           set_lane_bit,
  output logic [3:0]           set_fft_shift,
  output logic [2:0]           set_fft_log2,
  output logic [2:0]           set_span_log2,
  output logic [8:0]           set_window_base,
  output logic [13:0]          set_count [1:3],
  output logic [ADDR_BITS-1:0] set_stride [4],
  input  logic                 set_wanted,
  input  logic                 set_load,
  input  logic                 issue_idle,
  input  logic                 map_idle,

  // lane window reads, cycle 1
  input  logic                 lane_window_read,
  input  logic [7:0]           lane_window_row,
  output logic [31:0]          window_data,

  // parameter memory port
  output logic                 param_enable,
  output logic                 param_write,
  output logic [1:0]           param_write_half,
  output logic [5:0]           param_row,
  output logic [63:0]          param_write_data,
  input  logic [63:0]          param_read_data,

  // window memory port
  output logic                 window_enable,
  output logic                 window_write,
  output logic [7:0]           window_row,
  output logic [31:0]          window_write_data,
  input  logic [31:0]          window_read_data,

  // bus access while idle
  input  logic                 memory_request,
  input  logic                 memory_window,
  input  logic                 memory_write,
  input  logic [7:0]           memory_word,
  input  logic [31:0]          memory_write_data,
  output logic                 memory_done,
  output logic [31:0]          memory_read_data
);

  // frame state
  logic        start;
  logic        finish;
  logic        error_stop;
  logic        error_stop_seen;
  logic [31:0] cycle_count;

  // fetch state
  logic        fetch_active;
  logic [1:0]  fetch_word;
  logic [3:0]  fetch_index;
  logic        fetch_access;
  logic        check_now;
  logic        next_none;
  logic        next_broken;
  logic [1:0]  next_rule;
  logic        set_last;
  logic [13:0] count0;
  logic [2:0]  twiddle_shift;
  logic [1:0]  scale;
  logic [3:0]  stage_enables;

  // memory ports
  logic        bus_access;
  logic        bus_param;
  logic        bus_window;
  logic        bus_pending;
  logic [63:0] param_data;
  logic [2:0]  bus_stage;
  logic        bus_window_stage [2];
  logic        bus_half_stage [2];
  logic [2:0]  fetch_stage [2];

  // rule check
  logic [13:0] loop_count [4];
  logic        loop_used [4];
  logic        count_pow2 [4];
  logic        stride_pow2 [4];
  logic [3:0]  stride_log2 [4];
  logic [3:0]  count_log2 [4];
  logic [4:0]  loop_top [4];
  logic [12:0] loop_bits [4];
  logic        rule1_fail;
  logic        rule2_fail;
  logic        rule3_fail;
  logic [1:0]  rule;

  function automatic logic is_pow2(input logic [13:0] value);
    is_pow2 = (value != '0) && ((value & (value - 14'd1)) == '0);
  endfunction

  function automatic logic [3:0] onehot_log2(input logic [13:0] value);
    onehot_log2 = '0;
    for (int i = 0; i < 14; i++) begin
      if (value[i]) begin
        onehot_log2 = onehot_log2 | 4'(i);
      end
    end
  endfunction

  // processing starts once a stored frame meets RUN
  assign start = run & ~processing & (busy | frame_stored);
  assign finish = processing & ~issue_enable & issue_idle & map_idle;
  assign error_stop = set_wanted & ~set_ready & next_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_enable <= 1'b0;
      error_stop_seen <= 1'b0;
      current_set <= '0;
      param_error_set <= '0;
      param_error_rule <= '0;
      cycle_count <= '0;
      frame_done <= 1'b0;
      param_error <= 1'b0;
      stats_clear <= 1'b0;
    end else begin
      frame_done <= finish & ~error_stop_seen;
      param_error <= finish & error_stop_seen;
      stats_clear <= start;

      if (frame_stored) begin
        busy <= 1'b1;
      end

      if (start) begin
        issue_enable <= 1'b1;
        error_stop_seen <= 1'b0;
        current_set <= '0;
        cycle_count <= '0;
      end else if (processing) begin
        cycle_count <= cycle_count + 32'd1;
      end

      if (set_load) begin
        current_set <= fetch_index;
      end

      // a broken set stops issue where it would have started
      if (set_wanted && !set_ready && (next_none || next_broken)) begin
        issue_enable <= 1'b0;
      end
      if (error_stop) begin
        error_stop_seen <= 1'b1;
        param_error_set <= fetch_index;
        param_error_rule <= next_rule;
      end

      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // processing, bus_stage and the fetch position reach the memory pins, so
  // they clear at a clk edge
  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      processing <= 1'b0;
    end else if (start) begin
      processing <= 1'b1;
    end else if (finish) begin
      processing <= 1'b0;
    end
  end

  // frame count and cycles, clocked only at the end of a good frame
  logic result_clk;

  rce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish & ~error_stop_seen),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      cycles <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
      cycles <= cycle_count + 32'd1;
    end
  end

  // fetch of the next set, three words one after the other
  assign fetch_access = fetch_active & ~bus_param;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_now <= 1'b0;
      set_ready <= 1'b0;
      next_none <= 1'b0;
      next_broken <= 1'b0;
      next_rule <= '0;
      fetch_stage <= '{default: '0};
    end else begin
      fetch_stage[0] <= {fetch_access, fetch_word};
      fetch_stage[1] <= fetch_stage[0];
      check_now <= fetch_stage[1][2] & (fetch_stage[1][1:0] == 2'd2);

      if (check_now) begin
        set_ready <= (rule == 2'd0);
        next_broken <= (rule != 2'd0);
        next_rule <= rule;
      end

      if (start) begin
        set_ready <= 1'b0;
        next_none <= 1'b0;
        next_broken <= 1'b0;
      end else if (set_load) begin
        set_ready <= 1'b0;
        if (set_end) begin
          next_none <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      fetch_active <= 1'b0;
      fetch_word <= '0;
      fetch_index <= '0;
    end else begin
      if (fetch_access) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd2) begin
          fetch_active <= 1'b0;
        end
      end

      if (start) begin
        fetch_active <= 1'b1;
        fetch_word <= '0;
        fetch_index <= '0;
      end else if (set_load && !set_end) begin
        fetch_active <= 1'b1;
        fetch_word <= '0;
        fetch_index <= fetch_index + 4'd1;
      end
    end
  end

  // words of the fetched set, each behind its own clock gate
  logic [2:0] word_clk;

  for (genvar word = 0; word < 3; word++) begin : g_word
    logic selected;

    assign selected = (word == 2) ? (fetch_stage[1][1:0] >= 2'd2) : (fetch_stage[1][1:0] == 2'(word));

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_stage[1][2] & selected),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    set_base <= param_data[12:0];
    set_lane_bit <= param_data[19:16];
    set_fft_shift <= param_data[23:20];
    set_fft_log2 <= param_data[26:24];
    set_span_log2 <= param_data[30:28];
    twiddle_shift <= param_data[34:32];
    scale <= param_data[37:36];
    stage_enables <= param_data[43:40];
    set_last <= param_data[44];
    set_window_base <= param_data[56:48];
  end

  // loop fields as plain registers, since the two words have their own clocks
  logic [ADDR_BITS-1:0] stride0;
  logic [ADDR_BITS-1:0] stride1;
  logic [ADDR_BITS-1:0] stride2;
  logic [ADDR_BITS-1:0] stride3;
  logic [13:0]          count1;
  logic [13:0]          count2;
  logic [13:0]          count3;

  always_ff @(posedge word_clk[1]) begin
    count0 <= param_data[13:0];
    stride0 <= param_data[28:16];
    count1 <= param_data[45:32];
    stride1 <= param_data[60:48];
  end

  always_ff @(posedge word_clk[2]) begin
    count2 <= param_data[13:0];
    stride2 <= param_data[28:16];
    count3 <= param_data[45:32];
    stride3 <= param_data[60:48];
  end

  assign set_stride[0] = stride0;
  assign set_stride[1] = stride1;
  assign set_stride[2] = stride2;
  assign set_stride[3] = stride3;
  assign set_count[1] = count1;
  assign set_count[2] = count2;
  assign set_count[3] = count3;

  assign set_cfg.window_en = stage_enables[0];
  assign set_cfg.butterfly_en = stage_enables[1];
  assign set_cfg.twiddle_en = stage_enables[2];
  assign set_cfg.magnitude_en = stage_enables[3];
  assign set_cfg.radix2 = (count0 == 14'd2);
  assign set_cfg.scale = scale;
  assign set_cfg.twiddle_shift = twiddle_shift;
  assign set_end = set_last | (fetch_index == 4'd15);

  // rules of the parameter sets
  assign loop_count[0] = count0;
  assign loop_count[1] = set_count[1];
  assign loop_count[2] = set_count[2];
  assign loop_count[3] = set_count[3];

  for (genvar k = 0; k < 4; k++) begin : g_loop
    assign loop_used[k] = (loop_count[k][13:1] != '0);
    assign count_pow2[k] = is_pow2(loop_count[k]);
    assign stride_pow2[k] = is_pow2({1'b0, set_stride[k]});
    assign stride_log2[k] = onehot_log2({1'b0, set_stride[k]});
    assign count_log2[k] = onehot_log2(loop_count[k]);
    assign loop_top[k] = {1'b0, stride_log2[k]} + {1'b0, count_log2[k]};

    for (genvar b = 0; b < 13; b++) begin : g_bit
      assign loop_bits[k][b] = loop_used[k] && (5'(b) >= {1'b0, stride_log2[k]}) && (5'(b) < loop_top[k]);
    end
  end

  always_comb begin
    rule1_fail = (count0 != 14'd4) && (count0 != 14'd2);
    rule2_fail = 1'b0;
    rule3_fail = (set_lane_bit > 4'd12) || set_base[set_lane_bit];
    if ((set_base & (loop_bits[0] | loop_bits[1] | loop_bits[2] | loop_bits[3])) != '0) begin
      rule2_fail = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (loop_count[k] == '0) begin
        rule2_fail = 1'b1;
      end
      if (loop_used[k] && (!count_pow2[k] || !stride_pow2[k])) begin
        rule2_fail = 1'b1;
      end
      for (int other = k + 1; other < 4; other++) begin
        if ((loop_bits[k] & loop_bits[other]) != '0) begin
          rule2_fail = 1'b1;
        end
      end
      if (loop_used[k] && (stride_log2[k] <= set_lane_bit) && ({1'b0, set_lane_bit} < loop_top[k])) begin
        rule3_fail = 1'b1;
      end
    end
    if (rule1_fail) begin
      rule = 2'd1;
    end else if (rule2_fail) begin
      rule = 2'd2;
    end else if (rule3_fail) begin
      rule = 2'd3;
    end else begin
      rule = 2'd0;
    end
  end

  // memory ports, the bus first
  assign bus_pending = |bus_stage;
  assign bus_access = memory_request & ~bus_pending;
  assign bus_param = bus_access & ~memory_window;
  assign bus_window = bus_access & memory_window;

  assign param_enable = bus_param | fetch_access;
  assign param_write = bus_param & memory_write;
  assign param_write_half = {memory_word[0], ~memory_word[0]};
  assign param_row = bus_param ? memory_word[6:1] : {fetch_index, fetch_word};
  assign param_write_data = {memory_write_data, memory_write_data};

  assign window_enable = bus_window | lane_window_read;
  assign window_write = bus_window & memory_write;
  assign window_row = bus_window ? memory_word : lane_window_row;
  assign window_write_data = memory_write_data;

  // output registers at the memory pins
  always_ff @(posedge clk) begin
    param_data <= param_read_data;
    window_data <= window_read_data;
  end

  // done follows the access by two cycles. The pending stages last one cycle longer, so a request held until done is not taken twice.
  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      bus_stage <= '0;
    end else begin
      bus_stage <= {bus_stage[1:0], bus_access};
    end
  end

  always_ff @(posedge clk) begin
    bus_window_stage[0] <= memory_window;
    bus_window_stage[1] <= bus_window_stage[0];
    bus_half_stage[0] <= memory_word[0];
    bus_half_stage[1] <= bus_half_stage[0];
  end

  assign memory_done = bus_stage[1];
  assign memory_read_data = bus_window_stage[1] ? window_data : (bus_half_stage[1] ? param_data[63:32] : param_data[31:0]);

  assert property (@(posedge clk) disable iff (!rst_n) !(bus_window && lane_window_read));

endmodule
