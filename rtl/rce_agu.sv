module rce_agu
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // new loop nest, taken at the end of a cycle with load; config_clk runs only then
  input  logic                 config_clk,
  input  logic                 load,
  input  logic [ADDR_BITS-1:0] base,
  input  logic [3:0]           lane_bit,
  input  logic                 radix2,
  input  logic [13:0]          count [1:3],
  input  logic [ADDR_BITS-1:0] stride [4],

  // advance to the next leg
  input  logic                 step,

  output logic [ADDR_BITS-1:0] address0,
  output logic [ADDR_BITS-1:0] address1,
  output logic [1:0]           leg,
  output logic                 leg_first,
  output logic                 last
);

  logic [1:0]           leg_last;
  logic [ADDR_BITS-1:0] remaining [1:3];
  logic [ADDR_BITS-1:0] reload [1:3];
  logic [ADDR_BITS-1:0] loop_stride [4];
  logic [ADDR_BITS-1:0] loop_base [1:3];
  logic [ADDR_BITS-1:0] lane_offset;
  logic                 loop_done [1:3];

  logic                 loop_end [4];
  logic [ADDR_BITS-1:0] candidate [4];
  logic [ADDR_BITS-1:0] next_address;
  logic [ADDR_BITS-1:0] load_offset;
  logic [ADDR_BITS-1:0] count_minus_one [1:3];

  // wrap of each loop, registered for the outer loops to keep the select short
  assign loop_end[0] = (leg == leg_last);
  assign loop_end[1] = loop_done[1];
  assign loop_end[2] = loop_done[2];
  assign loop_end[3] = loop_done[3];

  assign leg_first = (leg == 2'd0);
  assign last = loop_end[0] & loop_end[1] & loop_end[2] & loop_end[3];

  // one candidate per loop, the innermost loop that does not wrap wins
  assign candidate[0] = address0 + loop_stride[0];
  assign candidate[1] = loop_base[1] + loop_stride[1];
  assign candidate[2] = loop_base[2] + loop_stride[2];
  assign candidate[3] = loop_base[3] + loop_stride[3];

  always_comb begin
    if (!loop_end[0]) begin
      next_address = candidate[0];
    end else if (!loop_end[1]) begin
      next_address = candidate[1];
    end else if (!loop_end[2]) begin
      next_address = candidate[2];
    end else begin
      next_address = candidate[3];
    end
  end

  // values taken at load
  assign load_offset = ADDR_BITS'(1) << lane_bit;

  for (genvar k = 1; k < 4; k++) begin : g_reload
    assign count_minus_one[k] = ADDR_BITS'(count[k] - 14'd1);
  end

  // loop settings
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_last <= '0;
      reload <= '{default: '0};
      loop_stride <= '{default: '0};
      lane_offset <= '0;
    end else begin
      leg_last <= radix2 ? 2'd1 : 2'd3;
      reload <= count_minus_one;
      loop_stride <= stride;
      lane_offset <= load_offset;
    end
  end

  // counters and addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg <= '0;
      remaining <= '{default: '0};
      loop_done <= '{default: 1'b0};
      loop_base <= '{default: '0};
      address0 <= '0;
      address1 <= '0;
    end else if (load) begin
      leg <= '0;
      remaining <= count_minus_one;
      for (int k = 1; k < 4; k++) begin
        loop_done[k] <= (count_minus_one[k] == '0);
      end
      loop_base <= '{default: base};
      address0 <= base;
      address1 <= base + load_offset;
    end else if (step) begin
      address0 <= next_address;
      address1 <= next_address + lane_offset;

      // leg loop
      if (loop_end[0]) begin
        leg <= '0;
      end else begin
        leg <= leg + 2'd1;
      end

      // outer loops step when every loop inside wraps
      if (loop_end[0]) begin
        if (!loop_end[1]) begin
          remaining[1] <= remaining[1] - 1'b1;
          loop_done[1] <= (remaining[1] == ADDR_BITS'(1));
          loop_base[1] <= candidate[1];
        end else if (!loop_end[2]) begin
          remaining[1] <= reload[1];
          loop_done[1] <= (reload[1] == '0);
          remaining[2] <= remaining[2] - 1'b1;
          loop_done[2] <= (remaining[2] == ADDR_BITS'(1));
          loop_base[1] <= candidate[2];
          loop_base[2] <= candidate[2];
        end else if (!loop_end[3]) begin
          remaining[1] <= reload[1];
          loop_done[1] <= (reload[1] == '0);
          remaining[2] <= reload[2];
          loop_done[2] <= (reload[2] == '0);
          remaining[3] <= remaining[3] - 1'b1;
          loop_done[3] <= (remaining[3] == ADDR_BITS'(1));
          loop_base[1] <= candidate[3];
          loop_base[2] <= candidate[3];
          loop_base[3] <= candidate[3];
        end
      end
    end
  end

endmodule
