module rce_ingest
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // adc stream
  input  logic                 adc_valid,
  input  logic [31:0]          adc_data,
  input  logic [1:0]           adc_channel,
  input  logic                 adc_chirp_start,
  input  logic                 adc_frame_start,

  // a frame stored or in processing
  input  logic                 engine_busy,

  // accepted sample to the mitigation unit, in the cycle of acceptance
  output logic                 accepted_valid,
  output logic                 accepted_frame_start,
  output logic [ADDR_BITS-1:0] accepted_address,
  output logic [31:0]          accepted_data,

  // zero writes of the mitigation unit still to come
  input  logic                 zero_pending,

  // bank port A request
  output logic                 write_valid,
  output logic [2:0]           write_bank,
  output logic [ROW_BITS-1:0]  write_row,
  output logic [31:0]          write_data,

  // status and events
  output logic                 in_frame,
  output logic                 status_busy,
  output logic                 frame_stored,
  output logic                 overrun,
  output logic                 format_error,
  output logic [2:0]           format_error_cause
);

  typedef enum logic [1:0] {
    WAIT,
    FRAME,
    FULL
  } ingest_state_t;

  // input registers at the pins
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [1:0]  sample_channel;
  logic        sample_chirp_start;
  logic        sample_frame_start;

  ingest_state_t        state;
  logic [12:0]          sample_count;
  logic [6:0]           channel_count [4];
  logic                 write_last;

  logic                 busy_view;
  logic                 start_frame;
  logic                 in_chirp;
  logic                 chirp_boundary;
  logic                 error_chirp_start;
  logic                 error_overflow;
  logic                 error_short;
  logic                 accept;
  logic [5:0]           range;
  logic [ADDR_BITS-1:0] address;

  logic                 request_valid;
  logic                 request_last;
  logic [ADDR_BITS-1:0] request_address;
  logic [31:0]          request_data;
  logic                 store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= adc_data;
    sample_channel <= adc_channel;
    sample_chirp_start <= adc_chirp_start;
    sample_frame_start <= adc_frame_start;
  end

  // a complete frame counts as busy until the engine has taken it
  assign busy_view = engine_busy | (state == FULL);

  // STATUS.BUSY reads the same view, so that it is already set while the
  // complete frame's last write is under way and a frame start then is an
  // overrun
  assign status_busy = busy_view;

  // frame and chirp rules
  assign start_frame = sample_valid & sample_frame_start & ~busy_view;
  assign in_chirp = sample_valid & ~sample_frame_start & (state == FRAME);
  assign chirp_boundary = (sample_count[7:0] == 8'd0);
  assign error_chirp_start = in_chirp & (sample_chirp_start != chirp_boundary);
  assign error_overflow = in_chirp & ~chirp_boundary & channel_count[sample_channel][6];
  assign error_short = start_frame & (state == FRAME);
  assign accept = start_frame | (in_chirp & ~error_chirp_start & ~error_overflow);

  assign range = (start_frame | chirp_boundary) ? 6'd0 : channel_count[sample_channel][5:0];
  assign address = {start_frame ? 5'd0 : sample_count[12:8], sample_channel, range};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      sample_count <= '0;
      channel_count <= '{default: '0};
      overrun <= 1'b0;
      format_error <= 1'b0;
      format_error_cause <= '0;
    end else begin
      // An event pulses for one cycle and never in two adjacent cycles: the
      // bridge passes it as a toggle, whose every level must last two clk
      // cycles to be seen in the hclk domain. A second event of the kind in
      // the next cycle merges with the first, as the status bit would merge
      // them anyway; the cause still records it.
      overrun <= sample_valid & sample_frame_start & busy_view & ~overrun;
      format_error <= (error_short | error_chirp_start | error_overflow) & ~format_error;
      if (error_short || error_chirp_start || error_overflow) begin
        format_error_cause <= {error_overflow, error_chirp_start, error_short};
      end

      // the engine has taken the stored frame
      if (state == FULL && engine_busy) begin
        state <= WAIT;
      end

      if (error_chirp_start || error_overflow) begin
        state <= WAIT;
      end else if (sample_valid && sample_frame_start && busy_view) begin
        state <= (state == FULL) ? FULL : WAIT;
      end else if (accept) begin
        if (start_frame || chirp_boundary) begin
          channel_count <= '{default: '0};
          channel_count[sample_channel] <= 7'd1;
        end else begin
          channel_count[sample_channel] <= channel_count[sample_channel] + 7'd1;
        end
        sample_count <= start_frame ? 13'd1 : sample_count + 13'd1;
        if (!start_frame && sample_count == 13'(SAMPLES - 1)) begin
          state <= FULL;
        end else begin
          state <= FRAME;
        end
      end
    end
  end

  assign in_frame = (state == FRAME);

  assign accepted_valid = accept;
  assign accepted_frame_start = start_frame;
  assign accepted_address = address;
  assign accepted_data = sample_data;

  if (MITIGATION) begin : g_mitigation
    logic                 delayed_valid;
    logic                 delayed_last;
    logic [ADDR_BITS-1:0] delayed_address;
    logic [31:0]          delayed_data;
    logic                 draining;
    logic                 last_written;

    // The write waits one cycle so that it reaches the banks together with the
    // unit's zero decision for the same sample.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delayed_valid <= 1'b0;
        delayed_last <= 1'b0;
      end else begin
        delayed_valid <= accept;
        delayed_last <= accept & ~start_frame & (sample_count == 13'(SAMPLES - 1));
      end
    end

    always_ff @(posedge clk) begin
      delayed_address <= address;
      delayed_data <= sample_data;
    end

    assign request_valid = delayed_valid;
    assign request_last = delayed_last;
    assign request_address = delayed_address;
    assign request_data = delayed_data;

    // stored once the last port A write is made and no zero write is left
    assign last_written = (write_valid & write_last) | draining;
    assign store = last_written & ~zero_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        draining <= 1'b0;
      end else begin
        draining <= last_written & zero_pending;
      end
    end
  end else begin : g_base
    assign request_valid = accept;
    assign request_last = accept & ~start_frame & (sample_count == 13'(SAMPLES - 1));
    assign request_address = address;
    assign request_data = sample_data;
    assign store = write_valid & write_last;
  end

  // bank write through the swizzle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      frame_stored <= 1'b0;
    end else begin
      write_valid <= request_valid;
      write_last <= request_last;
      frame_stored <= store;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= bank_of(request_address);
    write_row <= request_address[ADDR_BITS-1:3];
    write_data <= request_data;
  end

endmodule
