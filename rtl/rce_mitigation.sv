module rce_mitigation
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // MIT_CTRL.ENABLE and MIT_THRESHOLD
  input  logic                 enable,
  input  logic [7:0]           threshold,

  // accepted sample
  input  logic                 sample_valid,
  input  logic                 sample_frame_start,
  input  logic [ADDR_BITS-1:0] sample_address,
  input  logic [31:0]          sample_data,

  // zero the ingest write
  output logic                 zero_sample,

  // zero writes on bank port B
  output logic                 zero_write,
  output logic [2:0]           zero_bank,
  output logic [ROW_BITS-1:0]  zero_row,

  output logic                 pending,
  output logic [13:0]          zeroed_count
);

  localparam int QUEUE_DEPTH = 4;

  // settings of the current frame
  logic                 frame_begins;
  logic                 frame_enable;
  logic [7:0]           frame_threshold;
  logic                 sample_enable;
  logic [7:0]           sample_threshold;

  // magnitude
  logic [15:0]          magnitude_i;
  logic [15:0]          magnitude_q;
  logic                 i_larger;
  logic [15:0]          high;
  logic [15:0]          low;
  logic [15:0]          magnitude;
  logic [23:0]          product;

  // measured sample
  logic                 measure_valid;
  logic                 measure_frame_start;
  logic                 measure_enable;
  logic [ADDR_BITS-1:0] measure_address;
  logic [15:0]          measure_magnitude;
  logic [19:0]          measure_product;

  // per-channel state
  logic [19:0]          limit [4];
  logic [3:0]           distance [4];

  logic [1:0]           channel;
  logic [5:0]           range;
  logic                 first;
  logic [19:0]          current_limit;
  logic [3:0]           current_distance;
  logic                 follower;
  logic [2:0]           clean;
  logic                 flag;
  logic                 zero_now;
  logic [1:0]           shift;
  logic [20:0]          half;
  logic [20:0]          difference;
  logic [20:0]          step;
  logic [19:0]          updated;
  logic [2:0]           increment;

  // queue of preceding-neighbour runs
  logic [ADDR_BITS-1:0] entry_address [QUEUE_DEPTH];
  logic [1:0]           entry_last [QUEUE_DEPTH];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           occupancy;
  logic [1:0]           done_count;
  logic                 flush;
  logic                 push;
  logic                 head_valid;
  logic                 head_done;
  logic [ADDR_BITS-1:0] head_address;
  logic [ADDR_BITS-1:0] target;

  // a frame's first sample already uses the settings taken with it
  assign frame_begins = sample_valid & sample_frame_start;
  assign sample_enable = frame_begins ? enable : frame_enable;
  assign sample_threshold = frame_begins ? threshold : frame_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
      frame_threshold <= '0;
    end else if (frame_begins) begin
      frame_enable <= enable;
      frame_threshold <= threshold;
    end
  end

  // magnitude and its product with the threshold
  assign magnitude_i = sample_data[31] ? 16'(-sample_data[31:16]) : sample_data[31:16];
  assign magnitude_q = sample_data[15] ? 16'(-sample_data[15:0]) : sample_data[15:0];
  assign i_larger = (magnitude_i > magnitude_q);
  assign high = i_larger ? magnitude_i : magnitude_q;
  assign low = i_larger ? magnitude_q : magnitude_i;
  assign magnitude = high + (low >> 2) + (low >> 3);
  assign product = sample_threshold * magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    measure_frame_start <= sample_frame_start;
    measure_enable <= sample_enable;
    measure_address <= sample_address;
    measure_magnitude <= magnitude;
    measure_product <= product[23:4];
  end

  // flag against the channel's limit
  assign channel = measure_address[7:6];
  assign range = measure_address[5:0];
  assign first = (range == 6'd0);
  assign current_limit = limit[channel];

  // A range 0 sample starts its channel afresh as if a flag lay five samples back, so the
  // follower test fails and the clean count below gives the samples that exist.
  assign current_distance = first ? 4'd5 : distance[channel];
  assign follower = (current_distance < 4'd5);
  assign clean = follower ? 3'd0 : 3'(current_distance - 4'd5);

  assign flag = measure_valid & measure_enable & (range > 6'd3) & ({4'd0, measure_magnitude} > current_limit);
  assign zero_now = measure_valid & (flag | follower);

  // running average, rounded half up
  assign shift = (range == 6'd1) ? 2'd1 : (range < 6'd4) ? 2'd2 : 2'd3;
  assign half = (range == 6'd1) ? 21'd1 : (range < 6'd4) ? 21'd2 : 21'd4;
  assign difference = {1'b0, measure_product} - {1'b0, current_limit} + half;
  assign step = 21'($signed(difference) >>> shift);
  assign updated = current_limit + step[19:0];

  // limit and distance of each channel, clocked only by its own samples
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic channel_clk;

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (measure_valid & (channel == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    logic [19:0] channel_limit;
    logic [3:0]  channel_distance;

    always_ff @(posedge channel_clk) begin
      if (first) begin
        channel_limit <= measure_product;
      end else if (!flag) begin
        channel_limit <= updated;
      end
      if (flag) begin
        channel_distance <= 4'd1;
      end else if (current_distance != 4'd9) begin
        channel_distance <= current_distance + 4'd1;
      end
    end

    assign limit[c] = channel_limit;
    assign distance[c] = channel_distance;
  end

  // zeroed sample count
  assign increment = {2'b00, zero_now} + (flag ? clean : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_sample <= 1'b0;
      zeroed_count <= '0;
    end else begin
      zero_sample <= zero_now;
      if (flush) begin
        zeroed_count <= 14'(increment);
      end else begin
        zeroed_count <= zeroed_count + 14'(increment);
      end
    end
  end

  // run queue, one write per cycle
  assign flush = measure_valid & measure_frame_start;
  assign push = flag & (clean != 3'd0);
  assign head_valid = (occupancy != 3'd0) & ~flush;
  assign head_done = head_valid & (done_count == entry_last[read_pointer]);
  assign head_address = entry_address[read_pointer];
  assign target = {head_address[ADDR_BITS-1:6], head_address[5:0] - 6'd1 - 6'(done_count)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      done_count <= '0;
      zero_write <= 1'b0;
    end else begin
      zero_write <= head_valid;
      if (flush) begin
        read_pointer <= write_pointer;
        occupancy <= '0;
        done_count <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (head_done) begin
          read_pointer <= read_pointer + 2'd1;
          done_count <= '0;
        end else if (head_valid) begin
          done_count <= done_count + 2'd1;
        end
        occupancy <= occupancy + 3'(push) - 3'(head_done);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_address[write_pointer] <= measure_address;
      entry_last[write_pointer] <= 2'(clean - 3'd1);
    end
    zero_bank <= bank_of(target);
    zero_row <= target[ADDR_BITS-1:3];
  end

  assign pending = zero_write | (occupancy != 3'd0);

  // four runs at most
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (occupancy < 3'(QUEUE_DEPTH)) || head_done);

endmodule
