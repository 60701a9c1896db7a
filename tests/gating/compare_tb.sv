module gating_compare_tb;
  import rce_pkg::*;

  localparam int STORE_DEPTH = MAP_DEPTH - 1;
  localparam int REPORTED = 20;

  // the locked testbench drives the engine, and the ungated engine follows its ports
  rce_tb tb ();

  logic [7:0] old_scan_out;
  logic       old_map_valid;
  logic [31:0] old_map_data;
  logic       old_map_last;
  logic       old_hreadyout;
  logic [31:0] old_hrdata;
  logic       old_hresp;
  logic       old_irq;

  old_rce old (
    .clk             (tb.clk),
    .rst_n           (tb.rst_n),
    .adc_valid       (tb.adc_valid),
    .adc_data        (tb.adc_data),
    .adc_channel     (tb.adc_channel),
    .adc_chirp_start (tb.adc_chirp_start),
    .adc_frame_start (tb.adc_frame_start),
    .map_valid       (old_map_valid),
    .map_ready       (tb.map_ready),
    .map_data        (old_map_data),
    .map_last        (old_map_last),
    .hclk            (tb.hclk),
    .hresetn         (tb.hresetn),
    .hsel            (tb.hsel),
    .haddr           (tb.haddr),
    .htrans          (tb.htrans),
    .hwrite          (tb.hwrite),
    .hsize           (tb.hsize),
    .hwdata          (tb.hwdata),
    .hready          (tb.hready),
    .hreadyout       (old_hreadyout),
    .hrdata          (old_hrdata),
    .hresp           (old_hresp),
    .irq             (old_irq),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (old_scan_out)
  );

  // comparison starts once both resets have been asserted
  bit core_seen = 1'b0;
  bit bus_seen = 1'b0;
  bit armed = 1'b0;

  always @(negedge tb.rst_n) core_seen = 1'b1;
  always @(negedge tb.hresetn) bus_seen = 1'b1;

  int mismatches = 0;
  int unknown_enables = 0;
  longint compared_clk = 0;
  longint compared_hclk = 0;

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= REPORTED)
      $display("compare: %s (at %0t)", what, $time);
  endfunction

  `define SAME(name, gated, ungated) \
    if ((gated) !== (ungated)) \
      mismatch($sformatf("%s is %0h, ungated %0h", name, gated, ungated));

  // the gated clock pulses at exactly the edges where the ungated design selected the new value
  `define GATE_CHECK(label, domain, gated_clock, ungated_enable, loads) \
    if (1) begin : label \
      logic expected = 1'b0; \
      int pulses = 0; \
      always @(posedge domain) \
        expected = (ungated_enable); \
      always @(posedge gated_clock) \
        pulses++; \
      always @(negedge domain) begin \
        if (armed) begin \
          if ($isunknown(expected)) \
            unknown_enables++; \
          else if (pulses != int'(expected)) \
            mismatch($sformatf("%s pulsed %0d times where the ungated enable was %b", `"label`", pulses, expected)); \
          else if (expected) \
            loads++; \
        end \
        pulses = 0; \
      end \
    end

  // loads seen at each gate
  int half_loads = 0;
  int beat_loads = 0;
  int entry_loads [STORE_DEPTH];
  int word_loads [3];
  int result_loads = 0;
  int config_loads = 0;
  int stage_loads = 0;
  int total_loads = 0;
  int held_loads = 0;
  int request_loads = 0;
  int response_loads = 0;
  int channel_loads [4];

  initial begin
    foreach (entry_loads[e]) entry_loads[e] = 0;
    foreach (word_loads[w]) word_loads[w] = 0;
    foreach (channel_loads[c]) channel_loads[c] = 0;
  end

  // clk gates
  if (LANES == 1) begin : g_half
    `GATE_CHECK(half_gate, tb.clk, tb.dut.u_map.g_one_lane.half_clk,
                old.u_map.result_magnitude[0] & ~old.u_map.result_slot, half_loads)
  end

  `GATE_CHECK(beat_gate, tb.clk, tb.dut.u_map.beat_clk, old.u_map.beat_next, beat_loads)

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    `GATE_CHECK(entry_gate, tb.clk, tb.dut.u_map.g_entry[e].entry_clk,
                old.u_map.beat_valid & (old.u_map.write_pointer == 5'(e)), entry_loads[e])
  end

  `GATE_CHECK(word0_gate, tb.clk, tb.dut.u_seq.word_clk[0],
              old.u_seq.fetch_stage[1][2] & (old.u_seq.fetch_stage[1][1:0] == 2'd0), word_loads[0])
  `GATE_CHECK(word1_gate, tb.clk, tb.dut.u_seq.word_clk[1],
              old.u_seq.fetch_stage[1][2] & (old.u_seq.fetch_stage[1][1:0] == 2'd1), word_loads[1])
  `GATE_CHECK(word2_gate, tb.clk, tb.dut.u_seq.word_clk[2],
              old.u_seq.fetch_stage[1][2] & (old.u_seq.fetch_stage[1][1:0] >= 2'd2), word_loads[2])
  `GATE_CHECK(result_gate, tb.clk, tb.dut.u_seq.result_clk,
              old.u_seq.finish & ~old.u_seq.error_stop_seen, result_loads)
  `GATE_CHECK(config_gate, tb.clk, tb.dut.u_issue.config_clk, old.u_issue.set_load, config_loads)
  `GATE_CHECK(stage_gate, tb.clk, tb.dut.u_stats.stage_clk, old.processing, stage_loads)
  `GATE_CHECK(total_gate, tb.clk, tb.dut.u_stats.total_clk,
              old.processing & (old.u_stats.clear | old.u_stats.pair_valid), total_loads)
  `GATE_CHECK(request_gate, tb.clk, tb.dut.u_bridge.request_clk, old.u_bridge.start, request_loads)
  `GATE_CHECK(response_gate, tb.clk, tb.dut.u_bridge.response_clk,
              old.u_bridge.serving & old.u_bridge.response_valid, response_loads)

  if (MITIGATION) begin : g_mitigation
    for (genvar c = 0; c < 4; c++) begin : g_channel
      `GATE_CHECK(channel_gate, tb.clk, tb.dut.g_mitigation.u_mitigation.g_channel[c].channel_clk,
                  old.g_mitigation.u_mitigation.measure_valid & (old.g_mitigation.u_mitigation.channel == 2'(c)),
                  channel_loads[c])
    end
  end

  // hclk gate
  `GATE_CHECK(held_gate, tb.hclk, tb.dut.u_bridge.held_clk, old.u_bridge.raise, held_loads)

  // registers behind the clk gates, and the outputs
  always @(negedge tb.clk) begin
    armed = core_seen & bus_seen;
    if (armed) begin
      compared_clk++;
      `SAME("map_valid", tb.map_valid, old_map_valid)
      `SAME("map_data", tb.map_data, old_map_data)
      `SAME("map_last", tb.map_last, old_map_last)

      for (int e = 0; e < STORE_DEPTH; e++) begin
        `SAME($sformatf("u_map.store[%0d]", e), tb.dut.u_map.store[e], old.u_map.store[e])
      end
      `SAME("u_map.beat_magnitude0", tb.dut.u_map.beat_magnitude0, old.u_map.beat_magnitude0)
      `SAME("u_map.beat_magnitude1", tb.dut.u_map.beat_magnitude1, old.u_map.beat_magnitude1)
      `SAME("u_map.beat_address0", tb.dut.u_map.beat_address0, old.u_map.beat_address0)
      `SAME("u_map.beat_address1", tb.dut.u_map.beat_address1, old.u_map.beat_address1)

      `SAME("u_stats.beat_valid_q", tb.dut.u_stats.beat_valid_q, old.u_stats.beat_valid_q)
      `SAME("u_stats.magnitude0", tb.dut.u_stats.magnitude0, old.u_stats.magnitude0)
      `SAME("u_stats.magnitude1", tb.dut.u_stats.magnitude1, old.u_stats.magnitude1)
      `SAME("u_stats.address0", tb.dut.u_stats.address0, old.u_stats.address0)
      `SAME("u_stats.address1", tb.dut.u_stats.address1, old.u_stats.address1)
      `SAME("u_stats.pair_valid", tb.dut.u_stats.pair_valid, old.u_stats.pair_valid)
      `SAME("u_stats.pair_peak", tb.dut.u_stats.pair_peak, old.u_stats.pair_peak)
      `SAME("u_stats.pair_address", tb.dut.u_stats.pair_address, old.u_stats.pair_address)
      `SAME("u_stats.pair_sum", tb.dut.u_stats.pair_sum, old.u_stats.pair_sum)
      `SAME("u_stats.pair_bin0", tb.dut.u_stats.pair_bin0, old.u_stats.pair_bin0)
      `SAME("u_stats.pair_bin1", tb.dut.u_stats.pair_bin1, old.u_stats.pair_bin1)
      `SAME("u_stats.peak_seen", tb.dut.u_stats.peak_seen, old.u_stats.peak_seen)
      `SAME("u_stats.peak", tb.dut.u_stats.peak, old.u_stats.peak)
      `SAME("u_stats.peak_address", tb.dut.u_stats.peak_address, old.u_stats.peak_address)
      `SAME("u_stats.sum", tb.dut.u_stats.sum, old.u_stats.sum)
      for (int bin = 0; bin < 32; bin++) begin
        `SAME($sformatf("u_stats.histogram[%0d]", bin), tb.dut.u_stats.histogram[bin], old.u_stats.histogram[bin])
      end

      `SAME("u_seq.frame_count", tb.dut.u_seq.frame_count, old.u_seq.frame_count)
      `SAME("u_seq.cycles", tb.dut.u_seq.cycles, old.u_seq.cycles)
      `SAME("u_seq.set_base", tb.dut.u_seq.set_base, old.u_seq.set_base)
      `SAME("u_seq.set_lane_bit", tb.dut.u_seq.set_lane_bit, old.u_seq.set_lane_bit)
      `SAME("u_seq.set_fft_shift", tb.dut.u_seq.set_fft_shift, old.u_seq.set_fft_shift)
      `SAME("u_seq.set_fft_log2", tb.dut.u_seq.set_fft_log2, old.u_seq.set_fft_log2)
      `SAME("u_seq.set_span_log2", tb.dut.u_seq.set_span_log2, old.u_seq.set_span_log2)
      `SAME("u_seq.twiddle_shift", tb.dut.u_seq.twiddle_shift, old.u_seq.twiddle_shift)
      `SAME("u_seq.scale", tb.dut.u_seq.scale, old.u_seq.scale)
      `SAME("u_seq.stage_enables", tb.dut.u_seq.stage_enables, old.u_seq.stage_enables)
      `SAME("u_seq.set_last", tb.dut.u_seq.set_last, old.u_seq.set_last)
      `SAME("u_seq.set_window_base", tb.dut.u_seq.set_window_base, old.u_seq.set_window_base)
      `SAME("u_seq.count0", tb.dut.u_seq.count0, old.u_seq.count0)
      for (int k = 0; k < 4; k++) begin
        `SAME($sformatf("u_seq.set_stride[%0d]", k), tb.dut.u_seq.set_stride[k], old.u_seq.set_stride[k])
      end
      for (int k = 1; k < 4; k++) begin
        `SAME($sformatf("u_seq.set_count[%0d]", k), tb.dut.u_seq.set_count[k], old.u_seq.set_count[k])
      end

      `SAME("u_issue.pass_active", tb.dut.u_issue.pass_active, old.u_issue.pass_active)
      `SAME("u_issue.pass_end", tb.dut.u_issue.pass_end, old.u_issue.pass_end)
      `SAME("u_issue.cfg", {tb.dut.u_issue.cfg}, {old.u_issue.cfg})
      `SAME("u_issue.fft_shift", tb.dut.u_issue.fft_shift, old.u_issue.fft_shift)
      `SAME("u_issue.fft_mask", tb.dut.u_issue.fft_mask, old.u_issue.fft_mask)
      `SAME("u_issue.span_mask", tb.dut.u_issue.span_mask, old.u_issue.span_mask)
      `SAME("u_issue.window_base", tb.dut.u_issue.window_base, old.u_issue.window_base)
      `SAME("u_issue.keep_mask", tb.dut.u_issue.keep_mask, old.u_issue.keep_mask)
      `SAME("u_agu.leg_last", tb.dut.u_issue.u_agu.leg_last, old.u_issue.u_agu.leg_last)
      `SAME("u_agu.lane_offset", tb.dut.u_issue.u_agu.lane_offset, old.u_issue.u_agu.lane_offset)
      for (int k = 0; k < 4; k++) begin
        `SAME($sformatf("u_agu.reload[%0d]", k), tb.dut.u_issue.u_agu.reload[k], old.u_issue.u_agu.reload[k])
        `SAME($sformatf("u_agu.loop_stride[%0d]", k), tb.dut.u_issue.u_agu.loop_stride[k], old.u_issue.u_agu.loop_stride[k])
      end

      `SAME("u_bridge.request_write", tb.dut.u_bridge.request_write, old.u_bridge.request_write)
      `SAME("u_bridge.request_address", tb.dut.u_bridge.request_address, old.u_bridge.request_address)
      `SAME("u_bridge.request_write_data", tb.dut.u_bridge.request_write_data, old.u_bridge.request_write_data)
      `SAME("u_bridge.response_error_held", tb.dut.u_bridge.response_error_held, old.u_bridge.response_error_held)
      `SAME("u_bridge.response_read_data_held", tb.dut.u_bridge.response_read_data_held, old.u_bridge.response_read_data_held)
    end
  end

  if (LANES == 1) begin : g_half_registers
    always @(negedge tb.clk) begin
      if (armed) begin
        `SAME("u_map.half_magnitude", tb.dut.u_map.g_one_lane.half_magnitude, old.u_map.g_one_lane.half_magnitude)
        `SAME("u_map.half_address", tb.dut.u_map.g_one_lane.half_address, old.u_map.g_one_lane.half_address)
      end
    end
  end

  if (MITIGATION) begin : g_mitigation_registers
    always @(negedge tb.clk) begin
      if (armed) begin
        for (int c = 0; c < 4; c++) begin
          `SAME($sformatf("u_mitigation.limit[%0d]", c), tb.dut.g_mitigation.u_mitigation.limit[c], old.g_mitigation.u_mitigation.limit[c])
          `SAME($sformatf("u_mitigation.distance[%0d]", c), tb.dut.g_mitigation.u_mitigation.distance[c], old.g_mitigation.u_mitigation.distance[c])
        end
      end
    end
  end

  // registers behind the hclk gate, and the outputs
  always @(negedge tb.hclk) begin
    if (armed) begin
      compared_hclk++;
      `SAME("hreadyout", tb.hreadyout, old_hreadyout)
      `SAME("hrdata", tb.hrdata, old_hrdata)
      `SAME("hresp", tb.hresp, old_hresp)
      `SAME("irq", tb.irq, old_irq)
      `SAME("u_bridge.held_write", tb.dut.u_bridge.held_write, old.u_bridge.held_write)
      `SAME("u_bridge.held_address", tb.dut.u_bridge.held_address, old.u_bridge.held_address)
      `SAME("u_bridge.held_write_data", tb.dut.u_bridge.held_write_data, old.u_bridge.held_write_data)
    end
  end

  // the locked testbench ends the run and prints its own verdict first
  final begin
    int entries_loaded;
    entries_loaded = 0;
    foreach (entry_loads[e]) entries_loaded += (entry_loads[e] != 0);
    $display("compare: %0d clk and %0d hclk cycles, %0d mismatches, %0d cycles with an unknown enable",
             compared_clk, compared_hclk, mismatches, unknown_enables);
    $display("compare: loads half %0d beat %0d entries %0d (%0d of %0d entries) words %0d %0d %0d result %0d config %0d",
             half_loads, beat_loads, entry_loads.sum(), entries_loaded, STORE_DEPTH,
             word_loads[0], word_loads[1], word_loads[2], result_loads, config_loads);
    $display("compare: loads stage %0d total %0d held %0d request %0d response %0d channels %0d %0d %0d %0d",
             stage_loads, total_loads, held_loads, request_loads, response_loads,
             channel_loads[0], channel_loads[1], channel_loads[2], channel_loads[3]);
    if (compared_clk == 0 || compared_hclk == 0)
      $display("BENCH FAIL nothing compared");
    else if (mismatches != 0)
      $display("BENCH FAIL %0d mismatches between the gated and the ungated engine", mismatches);
    else
      $display("BENCH PASS");
  end

endmodule
