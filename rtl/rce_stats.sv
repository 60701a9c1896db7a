module rce_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        processing,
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

  // clocks, the totals only at a clear or a beat pair
  logic        stage_clk;
  logic        total_clk;
  logic        pair_valid;

  rce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (processing),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  rce_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (processing & (clear | pair_valid)),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // beat register
  logic        beat_valid_q;
  logic [15:0] magnitude0;
  logic [15:0] magnitude1;
  logic [12:0] address0;
  logic [12:0] address1;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    magnitude0 <= beat_magnitude0;
    magnitude1 <= beat_magnitude1;
    address0 <= beat_address0;
    address1 <= beat_address1;
  end

  // larger of the beat, magnitude 0 on a tie
  logic [15:0] pair_peak;
  logic [12:0] pair_address;
  logic [16:0] pair_sum;
  logic [4:0]  pair_bin0;
  logic [4:0]  pair_bin1;

  // a beat that is still in the pipe when clear arrives belongs to the frame before
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid_q & ~clear;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (magnitude1 > magnitude0) begin
      pair_peak <= magnitude1;
      pair_address <= address1;
    end else begin
      pair_peak <= magnitude0;
      pair_address <= address0;
    end
    pair_sum <= {1'b0, magnitude0} + {1'b0, magnitude1};
    pair_bin0 <= magnitude0[15:11];
    pair_bin1 <= magnitude1[15:11];
  end

  // frame peak, the first beat of a frame always takes it
  logic        peak_seen;
  logic [12:0] peak_address;

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_seen <= 1'b0;
      peak <= 16'd0;
      peak_address <= 13'd0;
    end else if (clear) begin
      peak_seen <= 1'b0;
      peak <= 16'd0;
      peak_address <= 13'd0;
    end else if (!peak_seen || pair_peak > peak) begin
      peak_seen <= 1'b1;
      peak <= pair_peak;
      peak_address <= pair_address;
    end
  end

  // range position 16r+4s+t holds bin 16t+4s+r, chirp position 8u+2v+w holds Doppler bin u+4v+16w
  assign peak_range = {peak_address[1:0], peak_address[3:2], peak_address[5:4]};
  assign peak_channel = peak_address[7:6];
  assign peak_doppler = {peak_address[8], peak_address[10:9], peak_address[12:11]};

  // sum
  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 32'd0;
    end else if (clear) begin
      sum <= 32'd0;
    end else begin
      sum <= sum + 32'(pair_sum);
    end
  end

  // histogram, both magnitudes of a beat may land in one bin
  logic [15:0] histogram [0:31];

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bin = 0; bin < 32; bin++) begin
        histogram[bin] <= 16'd0;
      end
    end else if (clear) begin
      for (int bin = 0; bin < 32; bin++) begin
        histogram[bin] <= 16'd0;
      end
    end else begin
      for (int bin = 0; bin < 32; bin++) begin
        histogram[bin] <= histogram[bin] + 16'(pair_bin0 == 5'(bin)) + 16'(pair_bin1 == 5'(bin));
      end
    end
  end

  assign histogram_count = histogram[histogram_index];

endmodule
