module rce
  import rce_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // adc sample stream
  input  logic        adc_valid,
  input  logic [31:0] adc_data,
  input  logic [1:0]  adc_channel,
  input  logic        adc_chirp_start,
  input  logic        adc_frame_start,

  // magnitude map
  output logic        map_valid,
  input  logic        map_ready,
  output logic [31:0] map_data,
  output logic        map_last,

  // ahb-lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic memory_rst_n;

  // reset synchronizer, bypassed in scan
  rce_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .synced_rst_n  (core_rst_n),
    .clocked_rst_n (memory_rst_n)
  );

  // ingest
  logic                ingest_write;
  logic [2:0]          ingest_bank;
  logic [ROW_BITS-1:0] ingest_row;
  logic [31:0]         ingest_data;
  logic                ingest_active;
  logic                status_busy;
  logic                frame_stored;
  logic                overrun;
  logic                format_error;
  logic [2:0]          format_error_cause;
  logic                busy;

  logic                 accepted_valid;
  logic                 accepted_frame_start;
  logic [ADDR_BITS-1:0] accepted_address;
  logic [31:0]          accepted_data;
  logic                 mitigation_enable;
  logic [7:0]           mitigation_threshold;
  logic                 zero_sample;
  logic                 zero_write;
  logic [2:0]           zero_bank;
  logic [ROW_BITS-1:0]  zero_row;
  logic                 zero_pending;
  logic [13:0]          zeroed_count;

  rce_ingest u_ingest (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .adc_valid            (adc_valid),
    .adc_data             (adc_data),
    .adc_channel          (adc_channel),
    .adc_chirp_start      (adc_chirp_start),
    .adc_frame_start      (adc_frame_start),
    .engine_busy          (busy),
    .accepted_valid       (accepted_valid),
    .accepted_frame_start (accepted_frame_start),
    .accepted_address     (accepted_address),
    .accepted_data        (accepted_data),
    .zero_pending         (zero_pending),
    .write_valid          (ingest_write),
    .write_bank           (ingest_bank),
    .write_row            (ingest_row),
    .write_data           (ingest_data),
    .in_frame             (ingest_active),
    .status_busy          (status_busy),
    .frame_stored         (frame_stored),
    .overrun              (overrun),
    .format_error         (format_error),
    .format_error_cause   (format_error_cause)
  );

  // interference mitigation
  if (MITIGATION) begin : g_mitigation
    rce_mitigation u_mitigation (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .enable             (mitigation_enable),
      .threshold          (mitigation_threshold),
      .sample_valid       (accepted_valid),
      .sample_frame_start (accepted_frame_start),
      .sample_address     (accepted_address),
      .sample_data        (accepted_data),
      .zero_sample        (zero_sample),
      .zero_write         (zero_write),
      .zero_bank          (zero_bank),
      .zero_row           (zero_row),
      .pending            (zero_pending),
      .zeroed_count       (zeroed_count)
    );
  end else begin : g_no_mitigation
    assign zero_sample = 1'b0;
    assign zero_write = 1'b0;
    assign zero_bank = '0;
    assign zero_row = '0;
    assign zero_pending = 1'b0;
    assign zeroed_count = '0;
  end

  // sequencer and its memories
  logic                 run;
  logic                 processing;
  logic [3:0]           current_set;
  logic [15:0]          frame_count;
  logic [3:0]           param_error_set;
  logic [1:0]           param_error_rule;
  logic [31:0]          cycles;
  logic                 frame_done;
  logic                 param_error;
  logic                 stats_clear;

  logic                 issue_enable;
  logic                 set_ready;
  logic                 set_end;
  pass_cfg_t            set_cfg;
  logic [ADDR_BITS-1:0] set_base;
  logic [3:0]           set_lane_bit;
  logic [3:0]           set_fft_shift;
  logic [2:0]           set_fft_log2;
  logic [2:0]           set_span_log2;
  logic [8:0]           set_window_base;
  logic [13:0]          set_count [1:3];
  logic [ADDR_BITS-1:0] set_stride [4];
  logic                 set_wanted;
  logic                 set_load;
  logic                 issue_idle;
  logic                 map_idle;

  logic                 lane_window_read;
  logic [7:0]           lane_window_row;
  logic [31:0]          window_data;

  logic                 param_enable;
  logic                 param_write;
  logic [1:0]           param_write_half;
  logic [5:0]           param_row;
  logic [63:0]          param_write_data;
  logic [63:0]          param_read_data;
  logic                 window_enable;
  logic                 window_write;
  logic [7:0]           window_row;
  logic [31:0]          window_write_data;
  logic [31:0]          window_read_data;

  logic                 memory_request;
  logic                 memory_window;
  logic                 memory_write;
  logic [7:0]           memory_word;
  logic [31:0]          memory_write_data;
  logic                 memory_done;
  logic [31:0]          memory_read_data;

  rce_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .memory_rst_n      (memory_rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .frame_stored      (frame_stored),
    .busy              (busy),
    .processing        (processing),
    .current_set       (current_set),
    .frame_count       (frame_count),
    .param_error_set   (param_error_set),
    .param_error_rule  (param_error_rule),
    .cycles            (cycles),
    .frame_done        (frame_done),
    .param_error       (param_error),
    .stats_clear       (stats_clear),
    .issue_enable      (issue_enable),
    .set_ready         (set_ready),
    .set_end           (set_end),
    .set_cfg           (set_cfg),
    .set_base          (set_base),
    .set_lane_bit      (set_lane_bit),
    .set_fft_shift     (set_fft_shift),
    .set_fft_log2      (set_fft_log2),
    .set_span_log2     (set_span_log2),
    .set_window_base   (set_window_base),
    .set_count         (set_count),
    .set_stride        (set_stride),
    .set_wanted        (set_wanted),
    .set_load          (set_load),
    .issue_idle        (issue_idle),
    .map_idle          (map_idle),
    .lane_window_read  (lane_window_read),
    .lane_window_row   (lane_window_row),
    .window_data       (window_data),
    .param_enable      (param_enable),
    .param_write       (param_write),
    .param_write_half  (param_write_half),
    .param_row         (param_row),
    .param_write_data  (param_write_data),
    .param_read_data   (param_read_data),
    .window_enable     (window_enable),
    .window_write      (window_write),
    .window_row        (window_row),
    .window_write_data (window_write_data),
    .window_read_data  (window_read_data),
    .memory_request    (memory_request),
    .memory_window     (memory_window),
    .memory_write      (memory_write),
    .memory_word       (memory_word),
    .memory_write_data (memory_write_data),
    .memory_done       (memory_done),
    .memory_read_data  (memory_read_data)
  );

  rce_sram_param u_param (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (param_enable),
    .write      (param_write),
    .write_half (param_write_half),
    .row        (param_row),
    .write_data (param_write_data),
    .read_data  (param_read_data)
  );

  rce_sram_window u_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (window_enable),
    .write      (window_write),
    .row        (window_row),
    .write_data (window_write_data),
    .read_data  (window_read_data)
  );

  // read issue and scoreboard
  logic [5:0]           credits;
  logic                 credit_take;
  logic                 credit_radix2;
  logic                 read_valid [LANES];
  logic [ADDR_BITS-1:0] read_address [LANES];
  logic [2:0]           read_bank [LANES];
  logic                 tag_valid [LANES];
  logic [2:0]           tag_bank [LANES];
  logic                 tag_window_half;
  logic [1:0]           tag_leg;
  logic                 tag_slot;
  logic [3:0]           tag_span_index;
  pass_cfg_t            tag_cfg;
  logic                 write_valid [LANES];
  logic                 result_magnitude [LANES];
  logic [ADDR_BITS-1:0] result_address [LANES];
  logic                 result_slot;
  logic                 result_last;
  logic                 lane_write [LANES];

  rce_issue u_issue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .memory_rst_n     (memory_rst_n),
    .scan_en          (scan_en),
    .issue_enable     (issue_enable),
    .set_ready        (set_ready),
    .set_end          (set_end),
    .set_cfg          (set_cfg),
    .set_base         (set_base),
    .set_lane_bit     (set_lane_bit),
    .set_fft_shift    (set_fft_shift),
    .set_fft_log2     (set_fft_log2),
    .set_span_log2    (set_span_log2),
    .set_window_base  (set_window_base),
    .set_count        (set_count),
    .set_stride       (set_stride),
    .set_wanted       (set_wanted),
    .set_load         (set_load),
    .idle             (issue_idle),
    .credits          (credits),
    .credit_take      (credit_take),
    .credit_radix2    (credit_radix2),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_bank        (read_bank),
    .window_read      (lane_window_read),
    .window_row       (lane_window_row),
    .tag_valid        (tag_valid),
    .tag_bank         (tag_bank),
    .tag_window_half  (tag_window_half),
    .tag_leg          (tag_leg),
    .tag_slot         (tag_slot),
    .tag_span_index   (tag_span_index),
    .tag_cfg          (tag_cfg),
    .write_valid      (write_valid),
    .result_magnitude (result_magnitude),
    .result_address   (result_address),
    .result_slot      (result_slot),
    .result_last      (result_last),
    .lane_write       (lane_write)
  );

  // bank crossbar
  logic                bank_read_enable [BANKS];
  logic [ROW_BITS-1:0] bank_read_row [BANKS];
  logic [31:0]         bank_read_data [BANKS];
  logic                bank_zero_enable [BANKS];
  logic [2:0]          bank_write_select [BANKS];
  logic [ROW_BITS-1:0] source_row [3];
  logic [31:0]         source_data [3];
  logic                lane_valid [LANES];
  logic [31:0]         lane_sample [LANES];
  logic [15:0]         lane_window;
  logic [1:0]          lane_leg;
  logic                lane_slot;
  logic [3:0]          lane_span_index;
  pass_cfg_t           lane_cfg;
  logic [31:0]         lane_result [LANES];

  rce_xbar u_xbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_bank         (read_bank),
    .bank_read_enable  (bank_read_enable),
    .bank_read_row     (bank_read_row),
    .bank_read_data    (bank_read_data),
    .window_data       (window_data),
    .tag_valid         (tag_valid),
    .tag_bank          (tag_bank),
    .tag_window_half   (tag_window_half),
    .tag_leg           (tag_leg),
    .tag_slot          (tag_slot),
    .tag_span_index    (tag_span_index),
    .tag_cfg           (tag_cfg),
    .lane_valid        (lane_valid),
    .lane_sample       (lane_sample),
    .lane_window       (lane_window),
    .lane_leg          (lane_leg),
    .lane_slot         (lane_slot),
    .lane_span_index   (lane_span_index),
    .lane_cfg          (lane_cfg),
    .write_valid       (write_valid),
    .write_address     (result_address),
    .write_data        (lane_result),
    .ingest_write      (ingest_write),
    .ingest_bank       (ingest_bank),
    .ingest_row        (ingest_row),
    .ingest_data       (ingest_data),
    .ingest_zero       (zero_sample),
    .zero_write        (zero_write),
    .zero_bank         (zero_bank),
    .zero_row          (zero_row),
    .bank_zero_enable  (bank_zero_enable),
    .bank_write_select (bank_write_select),
    .source_row        (source_row),
    .source_data       (source_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rce_bank u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .write_select (bank_write_select[b]),
      .source_row   (source_row),
      .source_data  (source_data),
      .read_enable  (bank_read_enable[b]),
      .zero_enable  (bank_zero_enable[b]),
      .read_row     (bank_read_row[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // processing lanes, clocked while a frame is processed and until its last sample has left
  logic        lane_out_valid [LANES];
  logic        lane_out_write [LANES];
  logic        lane_magnitude_valid [LANES];
  logic [15:0] lane_magnitude [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    rce_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (processing),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rce_lane u_lane (
      .clk                 (lane_clk),
      .rst_n               (core_rst_n),
      .in_valid            (lane_valid[l]),
      .in_sample           (lane_sample[l]),
      .in_window           (lane_window),
      .in_leg              (lane_leg),
      .in_slot             (lane_slot),
      .in_span_index       (lane_span_index),
      .in_cfg              (lane_cfg),
      .out_valid           (lane_out_valid[l]),
      .out_write           (lane_out_write[l]),
      .out_sample          (lane_result[l]),
      .out_magnitude_valid (lane_magnitude_valid[l]),
      .out_magnitude       (lane_magnitude[l])
    );

    assign lane_write[l] = lane_out_valid[l] & lane_out_write[l];
  end

  // map output
  logic                 beat_valid;
  logic [15:0]          beat_magnitude0;
  logic [15:0]          beat_magnitude1;
  logic [ADDR_BITS-1:0] beat_address0;
  logic [ADDR_BITS-1:0] beat_address1;

  rce_map u_map (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .result_magnitude     (result_magnitude),
    .result_address       (result_address),
    .result_slot          (result_slot),
    .result_last          (result_last),
    .lane_magnitude       (lane_magnitude),
    .lane_magnitude_valid (lane_magnitude_valid),
    .credit_take          (credit_take),
    .credit_radix2        (credit_radix2),
    .credits              (credits),
    .idle                 (map_idle),
    .beat_valid           (beat_valid),
    .beat_magnitude0      (beat_magnitude0),
    .beat_magnitude1      (beat_magnitude1),
    .beat_address0        (beat_address0),
    .beat_address1        (beat_address1),
    .map_valid            (map_valid),
    .map_ready            (map_ready),
    .map_data             (map_data),
    .map_last             (map_last)
  );

  // statistics
  logic [15:0] peak;
  logic [5:0]  peak_range;
  logic [4:0]  peak_doppler;
  logic [1:0]  peak_channel;
  logic [31:0] sum;
  logic [4:0]  histogram_index;
  logic [15:0] histogram_count;

  rce_stats u_stats (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .processing      (processing),
    .clear           (stats_clear),
    .beat_valid      (beat_valid),
    .beat_magnitude0 (beat_magnitude0),
    .beat_magnitude1 (beat_magnitude1),
    .beat_address0   (beat_address0),
    .beat_address1   (beat_address1),
    .peak            (peak),
    .peak_range      (peak_range),
    .peak_doppler    (peak_doppler),
    .peak_channel    (peak_channel),
    .sum             (sum),
    .histogram_index (histogram_index),
    .histogram_count (histogram_count)
  );

  // registers
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;

  rce_regs #(
    .MITIGATION (MITIGATION)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .memory_rst_n         (memory_rst_n),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_write_data   (request_write_data),
    .response_valid       (response_valid),
    .response_error       (response_error),
    .response_read_data   (response_read_data),
    .run                  (run),
    .busy                 (status_busy),
    .ingest               (ingest_active),
    .processing           (processing),
    .waiting              (busy & ~processing),
    .current_set          (current_set),
    .frame_count          (frame_count),
    .param_error_set      (param_error_set),
    .param_error_rule     (param_error_rule),
    .format_error_cause   (format_error_cause),
    .cycles               (cycles),
    .peak                 (peak),
    .peak_range           (peak_range),
    .peak_doppler         (peak_doppler),
    .peak_channel         (peak_channel),
    .sum                  (sum),
    .histogram_index      (histogram_index),
    .histogram_count      (histogram_count),
    .mitigation_enable    (mitigation_enable),
    .mitigation_threshold (mitigation_threshold),
    .zeroed_count         (zeroed_count),
    .memory_request       (memory_request),
    .memory_window        (memory_window),
    .memory_write         (memory_write),
    .memory_word          (memory_word),
    .memory_write_data    (memory_write_data),
    .memory_done          (memory_done),
    .memory_read_data     (memory_read_data)
  );

  // bus bridge and ahb-lite slave
  logic        bus_start;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_read_data;
  logic [3:0]  bus_events;

  rce_bridge u_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .bus_start          (bus_start),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_read_data      (bus_read_data),
    .bus_events         (bus_events),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .memory_rst_n       (memory_rst_n),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_events        ({param_error, format_error, overrun, frame_done})
  );

  rce_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .irq            (irq),
    .bus_start      (bus_start),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_done       (bus_done),
    .bus_error      (bus_error),
    .bus_read_data  (bus_read_data),
    .bus_events     (bus_events)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
