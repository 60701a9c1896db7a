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

  // cycles between two legs of one butterfly
  localparam int STEP = (LANES == 2) ? 1 : 2;

  // the butterfly of a leg is formed this many cycles after the leg enters
  localparam int BUTTERFLY_STAGE = 2 + 3 * STEP;
  localparam int TAPS = 6 * STEP + 1;

  if (LANE_DEPTH != BUTTERFLY_STAGE + 5) begin : g_depth_check
    $error("rce_lane: LANE_DEPTH does not match the lane pipeline");
  end

  typedef struct packed {
    logic [1:0] leg;
    logic       butterfly_en;
    logic       radix2;
    logic       magnitude_en;
    logic [1:0] scale;
    logic [5:0] exponent;
  } leg_info_t;

  typedef struct packed {
    logic       magnitude_en;
    logic [1:0] scale;
  } back_info_t;

  // twiddle exponent
  logic [5:0] leg_times_span;
  logic [5:0] exponent;

  assign leg_times_span = (in_leg[0] ? {2'b00, in_span_index} : 6'd0) + (in_leg[1] ? {1'b0, in_span_index, 1'b0} : 6'd0);
  assign exponent = in_cfg.twiddle_en ? (leg_times_span << in_cfg.twiddle_shift) : 6'd0;

  // settings pipe, one entry per cycle up to the butterfly
  leg_info_t info [1:BUTTERFLY_STAGE];
  logic      info_valid [1:BUTTERFLY_STAGE];

  always_ff @(posedge clk) begin
    info[1].leg <= in_leg;
    info[1].butterfly_en <= in_cfg.butterfly_en;
    info[1].radix2 <= in_cfg.radix2;
    info[1].magnitude_en <= in_cfg.magnitude_en;
    info[1].scale <= in_cfg.scale;
    info[1].exponent <= exponent;
    for (int n = 2; n <= BUTTERFLY_STAGE; n++) begin
      info[n] <= info[n-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= BUTTERFLY_STAGE; n++) begin
        info_valid[n] <= 1'b0;
      end
    end else begin
      info_valid[1] <= in_valid;
      for (int n = 2; n <= BUTTERFLY_STAGE; n++) begin
        info_valid[n] <= info_valid[n-1];
      end
    end
  end

  // window multiply, unsigned low byte of the coefficient
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [8:0]  window_low;
  logic signed [23:0] window_i_low;
  logic signed [23:0] window_q_low;
  logic signed [7:0]  window_high;
  logic        [31:0] window_sample;
  logic               window_enable;

  assign in_i = in_sample[31:16];
  assign in_q = in_sample[15:0];
  assign window_low = {1'b0, in_window[7:0]};

  always_ff @(posedge clk) begin
    window_i_low <= 24'(in_i * window_low);
    window_q_low <= 24'(in_q * window_low);
    window_high <= in_window[15:8];
    window_sample <= in_sample;
    window_enable <= in_cfg.window_en;
  end

  // window multiply, signed high byte, rounding and saturation
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] windowed_i_wide;
  logic signed [16:0] windowed_q_wide;
  logic        [15:0] windowed_i;
  logic        [15:0] windowed_q;

  assign sample_i = window_sample[31:16];
  assign sample_q = window_sample[15:0];
  assign windowed_i_wide = 17'(((32'(sample_i * window_high) <<< 8) + 32'(window_i_low) + 32'sd16384) >>> 15);
  assign windowed_q_wide = 17'(((32'(sample_q * window_high) <<< 8) + 32'(window_q_low) + 32'sd16384) >>> 15);

  // only -1.0 times -1.0 overflows, to 32768
  assign windowed_i = (windowed_i_wide == 17'sd32768) ? 16'h7fff : windowed_i_wide[15:0];
  assign windowed_q = (windowed_q_wide == 17'sd32768) ? 16'h7fff : windowed_q_wide[15:0];

  // windowed legs, delay[d] holds the leg that entered d + 2 cycles ago
  logic [31:0] delay [0:TAPS-1];

  always_ff @(posedge clk) begin
    delay[0] <= window_enable ? {windowed_i, windowed_q} : window_sample;
    for (int d = 1; d < TAPS; d++) begin
      delay[d] <= delay[d-1];
    end
  end

  // butterfly operands
  // every output is formed a fixed time after its own leg entered, so output k finds leg j of its
  // butterfly at tap STEP * (3 + k - j) whatever the radix, gaps or pass before it
  leg_info_t          current;
  logic        [1:0]  leg0_select;
  logic        [1:0]  pattern;
  logic        [31:0] operand [0:3];
  logic signed [17:0] x0_i;
  logic signed [17:0] x0_q;
  logic signed [17:0] x1_i;
  logic signed [17:0] x1_q;
  logic signed [17:0] x2_i;
  logic signed [17:0] x2_q;
  logic signed [17:0] x3_i;
  logic signed [17:0] x3_q;

  assign current = info[BUTTERFLY_STAGE];
  assign leg0_select = current.butterfly_en ? current.leg : 2'd0;
  assign pattern = current.radix2 ? {current.leg[0], 1'b0} : current.leg;

  always_comb begin
    operand[0] = delay[STEP * (3 + int'(leg0_select))];
    for (int j = 1; j < 4; j++) begin
      operand[j] = delay[STEP * (3 + int'(current.leg) - j)];
    end
  end

  // pass-through keeps leg 0 alone, radix 2 drops legs 2 and 3
  logic use_leg1;
  logic use_leg23;

  assign use_leg1 = current.butterfly_en;
  assign use_leg23 = current.butterfly_en & ~current.radix2;

  assign x0_i = 18'(signed'(operand[0][31:16]));
  assign x0_q = 18'(signed'(operand[0][15:0]));
  assign x1_i = use_leg1 ? 18'(signed'(operand[1][31:16])) : 18'sd0;
  assign x1_q = use_leg1 ? 18'(signed'(operand[1][15:0])) : 18'sd0;
  assign x2_i = use_leg23 ? 18'(signed'(operand[2][31:16])) : 18'sd0;
  assign x2_q = use_leg23 ? 18'(signed'(operand[2][15:0])) : 18'sd0;
  assign x3_i = use_leg23 ? 18'(signed'(operand[3][31:16])) : 18'sd0;
  assign x3_q = use_leg23 ? 18'(signed'(operand[3][15:0])) : 18'sd0;

  // odd outputs take legs 1 and 3 from the other component (times -j or +j)
  logic signed [17:0] term1_i;
  logic signed [17:0] term1_q;
  logic signed [17:0] term3_i;
  logic signed [17:0] term3_q;
  logic               negate1_i;
  logic               negate1_q;
  logic               negate2;
  logic               negate3_i;
  logic               negate3_q;

  assign term1_i = pattern[0] ? x1_q : x1_i;
  assign term1_q = pattern[0] ? x1_i : x1_q;
  assign term3_i = pattern[0] ? x3_q : x3_i;
  assign term3_q = pattern[0] ? x3_i : x3_q;
  assign negate1_i = pattern[1];
  assign negate1_q = pattern[1] ^ pattern[0];
  assign negate2 = pattern[0];
  assign negate3_i = pattern[1] ^ pattern[0];
  assign negate3_q = pattern[1];

  // subtraction as inverted term plus a carry, which keeps the sum one adder tree
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  assign sum_i = x0_i + (term1_i ^ {18{negate1_i}}) + (x2_i ^ {18{negate2}}) + (term3_i ^ {18{negate3_i}}) + 18'(negate1_i) + 18'(negate2) + 18'(negate3_i);
  assign sum_q = x0_q + (term1_q ^ {18{negate1_q}}) + (x2_q ^ {18{negate2}}) + (term3_q ^ {18{negate3_q}}) + 18'(negate1_q) + 18'(negate2) + 18'(negate3_q);

  // twiddle factor of this output
  logic signed [16:0] cosine;
  logic signed [16:0] sine;

  rce_twiddle u_twiddle (
    .exponent (current.exponent),
    .cosine   (cosine),
    .sine     (sine)
  );

  // butterfly output register
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic signed [16:0] twiddle_cosine;
  logic signed [16:0] twiddle_sine;

  always_ff @(posedge clk) begin
    y_i <= sum_i;
    y_q <= sum_q;
    twiddle_cosine <= cosine;
    twiddle_sine <= sine;
  end

  // settings pipe after the butterfly
  back_info_t back [1:4];
  logic       back_valid [1:4];

  always_ff @(posedge clk) begin
    back[1].magnitude_en <= current.magnitude_en;
    back[1].scale <= current.scale;
    for (int n = 2; n <= 4; n++) begin
      back[n] <= back[n-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 4; n++) begin
        back_valid[n] <= 1'b0;
      end
    end else begin
      back_valid[1] <= info_valid[BUTTERFLY_STAGE];
      for (int n = 2; n <= 4; n++) begin
        back_valid[n] <= back_valid[n-1];
      end
    end
  end

  // twiddle multiply, factors split at bit 9
  logic signed [7:0]  cosine_high;
  logic signed [9:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [9:0]  sine_low;
  logic signed [26:0] real_high;
  logic signed [27:0] real_low;
  logic signed [26:0] imag_high;
  logic signed [27:0] imag_low;

  assign cosine_high = twiddle_cosine[16:9];
  assign cosine_low = {1'b0, twiddle_cosine[8:0]};
  assign sine_high = twiddle_sine[16:9];
  assign sine_low = {1'b0, twiddle_sine[8:0]};

  always_ff @(posedge clk) begin
    real_high <= 27'(y_i * cosine_high) + 27'(y_q * sine_high);
    real_low <= 28'(y_i * cosine_low) + 28'(y_q * sine_low);
    imag_high <= 27'(y_q * cosine_high) - 27'(y_i * sine_high);
    imag_low <= 28'(y_q * cosine_low) - 28'(y_i * sine_low);
  end

  // twiddle multiply, halves joined with the scaling round-off
  logic signed [35:0] rounding;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;

  assign rounding = 36'sd16384 <<< back[2].scale;

  always_ff @(posedge clk) begin
    rounded_i <= 21'(((36'(real_high) <<< 9) + 36'(real_low) + rounding) >>> 15);
    rounded_q <= 21'(((36'(imag_high) <<< 9) + 36'(imag_low) + rounding) >>> 15);
  end

  // scaling shift, saturation and absolute values
  logic signed [20:0] shifted_i;
  logic signed [20:0] shifted_q;
  logic        [15:0] scaled_i;
  logic        [15:0] scaled_q;
  logic        [15:0] scaled_abs_i;
  logic        [15:0] scaled_abs_q;
  logic        [15:0] result_i;
  logic        [15:0] result_q;
  logic        [15:0] abs_i;
  logic        [15:0] abs_q;

  assign shifted_i = rounded_i >>> back[3].scale;
  assign shifted_q = rounded_q >>> back[3].scale;

  always_comb begin
    if (shifted_i > 21'sd32767) begin
      scaled_i = 16'h7fff;
    end else if (shifted_i < -21'sd32768) begin
      scaled_i = 16'h8000;
    end else begin
      scaled_i = shifted_i[15:0];
    end
    if (shifted_q > 21'sd32767) begin
      scaled_q = 16'h7fff;
    end else if (shifted_q < -21'sd32768) begin
      scaled_q = 16'h8000;
    end else begin
      scaled_q = shifted_q[15:0];
    end
  end

  // -32768 gives 32768, which still fits the unsigned 16 bits
  assign scaled_abs_i = scaled_i[15] ? 16'(-scaled_i) : scaled_i;
  assign scaled_abs_q = scaled_q[15] ? 16'(-scaled_q) : scaled_q;

  always_ff @(posedge clk) begin
    result_i <= scaled_i;
    result_q <= scaled_q;
    abs_i <= scaled_abs_i;
    abs_q <= scaled_abs_q;
  end

  // magnitude
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] magnitude;

  assign larger = (abs_i > abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i > abs_q) ? abs_q : abs_i;
  assign magnitude = larger + (smaller >> 2) + (smaller >> 3);

  // output register
  always_ff @(posedge clk) begin
    out_sample <= {result_i, result_q};
    out_magnitude <= magnitude;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_magnitude_valid <= 1'b0;
    end else begin
      out_valid <= back_valid[4];
      out_write <= back_valid[4] & ~back[4].magnitude_en;
      out_magnitude_valid <= back_valid[4] & back[4].magnitude_en;
    end
  end

`ifndef SYNTHESIS
  // leg order check
  // the butterfly taps rely on the legs of one butterfly arriving STEP cycles apart with one span index
  logic       previous_valid [1:STEP];
  logic [1:0] previous_leg [1:STEP];
  logic       previous_slot [1:STEP];
  logic [3:0] previous_span [1:STEP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= STEP; n++) begin
        previous_valid[n] <= 1'b0;
      end
    end else begin
      previous_valid[1] <= in_valid;
      for (int n = 2; n <= STEP; n++) begin
        previous_valid[n] <= previous_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_leg[1] <= in_leg;
    previous_slot[1] <= in_slot;
    previous_span[1] <= in_span_index;
    for (int n = 2; n <= STEP; n++) begin
      previous_leg[n] <= previous_leg[n-1];
      previous_slot[n] <= previous_slot[n-1];
      previous_span[n] <= previous_span[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_leg != 2'd0) begin
      assert (previous_valid[STEP] && previous_leg[STEP] == in_leg - 2'd1 && previous_span[STEP] == in_span_index && previous_slot[STEP] == in_slot)
        else $error("rce_lane: leg %0d of slot %0d does not follow its previous leg", in_leg, in_slot);
    end
    if (in_valid && in_slot) begin
      assert (LANES == 1 && previous_valid[1] && previous_slot[1] == 1'b0 && previous_leg[1] == in_leg && previous_span[1] == in_span_index)
        else $error("rce_lane: leg %0d of slot 1 does not follow the same leg of slot 0", in_leg);
    end
    if (LANES == 1 && previous_valid[1] && previous_slot[1] == 1'b0) begin
      assert (in_valid && in_slot)
        else $error("rce_lane: leg %0d of slot 0 without its slot 1 leg", previous_leg[1]);
    end
  end
`endif

endmodule
