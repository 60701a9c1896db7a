module rce_map
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // magnitudes at cycle LATENCY
  input  logic                 result_magnitude [LANES],
  input  logic [ADDR_BITS-1:0] result_address [LANES],
  input  logic                 result_slot,
  input  logic                 result_last,
  input  logic [15:0]          lane_magnitude [LANES],
  input  logic                 lane_magnitude_valid [LANES],

  // credits to read issue
  input  logic                 credit_take,
  input  logic                 credit_radix2,
  output logic [5:0]           credits,
  output logic                 idle,

  // beats entering the buffer
  output logic                 beat_valid,
  output logic [15:0]          beat_magnitude0,
  output logic [15:0]          beat_magnitude1,
  output logic [ADDR_BITS-1:0] beat_address0,
  output logic [ADDR_BITS-1:0] beat_address1,

  // map port
  output logic                 map_valid,
  input  logic                 map_ready,
  output logic [31:0]          map_data,
  output logic                 map_last
);

  localparam int STORE_DEPTH = MAP_DEPTH - 1;

  logic                 beat_last;
  logic                 beat_next;
  logic                 beat_clk;
  logic                 beat_next_last;

  logic [31:0]          store [STORE_DEPTH];
  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic [4:0]           read_pointer_next;
  logic [5:0]           fill;
  logic [4:0]           last_pointer;
  logic                 last_stored;

  logic                 can_load;
  logic                 pop_ready;
  logic                 pop_waiting;
  logic [31:0]          head_data;
  logic                 head_last;
  logic [5:0]           credits_taken;
  logic [5:0]           fill_pushed;
  logic [31:0]          data_ready;
  logic [31:0]          data_waiting;

  // beat packing
  if (LANES == 2) begin : g_two_lanes
    assign beat_next = result_magnitude[0];
    assign beat_next_last = result_last;

    assert property (@(posedge clk) disable iff (!rst_n) result_magnitude[0] |-> !result_slot);

    always_ff @(posedge beat_clk) begin
      beat_magnitude0 <= lane_magnitude[0];
      beat_magnitude1 <= lane_magnitude[1];
      beat_address0 <= result_address[0];
      beat_address1 <= result_address[1];
    end
  end else begin : g_one_lane
    logic [15:0]          half_magnitude;
    logic [ADDR_BITS-1:0] half_address;

    // slot 0 waits in the half register for slot 1 of the same leg
    assign beat_next = result_magnitude[0] & result_slot;
    assign beat_next_last = result_last;

    logic                 half_clk;

    rce_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (result_magnitude[0] & ~result_slot),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_magnitude <= lane_magnitude[0];
      half_address <= result_address[0];
    end

    always_ff @(posedge beat_clk) begin
      beat_magnitude0 <= half_magnitude;
      beat_magnitude1 <= lane_magnitude[0];
      beat_address0 <= half_address;
      beat_address1 <= result_address[0];
    end
  end

  rce_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_next),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= beat_next;
      beat_last <= beat_next & beat_next_last;
    end
  end

  // buffer store, one clock gate an entry
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (write_pointer == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // one register an entry rather than a memory, since each has its own clock
    logic [31:0] data;

    always_ff @(posedge entry_clk) begin
      data <= {beat_magnitude1, beat_magnitude0};
    end

    assign store[entry] = data;
  end

  assign can_load = (fill != '0);
  // the pointers never reach STORE_DEPTH
  always_comb begin
    head_data = store[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (read_pointer == 5'(i)) begin
        head_data = store[i];
      end
    end
  end

  assign head_last = last_stored & (read_pointer == last_pointer);
  assign read_pointer_next = (read_pointer == 5'(STORE_DEPTH - 1)) ? '0 : read_pointer + 5'd1;

  // map_ready only selects between two prepared next states, which keeps it one gate from the flip-flops
  assign pop_ready = can_load;
  assign pop_waiting = can_load & ~map_valid;
  assign credits_taken = credits - (credit_take ? (credit_radix2 ? 6'd2 : 6'd4) : 6'd0);
  assign fill_pushed = fill + {5'd0, beat_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      last_pointer <= '0;
      last_stored <= 1'b0;
    end else if (beat_valid) begin
      // any later beat belongs to the next frame, whose first push clears the mark
      write_pointer <= (write_pointer == 5'(STORE_DEPTH - 1)) ? '0 : write_pointer + 5'd1;
      last_pointer <= beat_last ? write_pointer : last_pointer;
      last_stored <= beat_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fill <= '0;
      credits <= 6'(MAP_DEPTH);
      map_valid <= 1'b0;
      map_last <= 1'b0;
    end else if (map_ready) begin
      read_pointer <= pop_ready ? read_pointer_next : read_pointer;
      fill <= fill_pushed - {5'd0, pop_ready};
      credits <= credits_taken + {5'd0, map_valid};
      map_valid <= can_load;
      map_last <= can_load & head_last;
    end else begin
      read_pointer <= pop_waiting ? read_pointer_next : read_pointer;
      fill <= fill_pushed - {5'd0, pop_waiting};
      credits <= credits_taken;
      map_valid <= map_valid | can_load;
      map_last <= map_valid ? map_last : (can_load & head_last);
    end
  end

  assign data_ready = can_load ? head_data : map_data;
  assign data_waiting = map_valid ? map_data : data_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_data <= '0;
    end else begin
      map_data <= map_ready ? data_ready : data_waiting;
    end
  end

  assign idle = ~beat_valid & ~map_valid & (fill == '0);

  // the lanes deliver a magnitude exactly where the scoreboard expects one
  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) lane_magnitude_valid[l] == result_magnitude[l]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> (fill + {5'd0, map_valid}) < 6'(MAP_DEPTH));

endmodule
