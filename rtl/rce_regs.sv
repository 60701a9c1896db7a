module rce_regs #(
  parameter logic MITIGATION = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,

  // requests from the bridge
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // control and status
  output logic        run,
  input  logic        busy,
  input  logic        ingest,
  input  logic        processing,
  input  logic        waiting,
  input  logic [3:0]  current_set,
  input  logic [15:0] frame_count,
  input  logic [3:0]  param_error_set,
  input  logic [1:0]  param_error_rule,
  input  logic [2:0]  format_error_cause,
  input  logic [31:0] cycles,

  // statistics
  input  logic [15:0] peak,
  input  logic [5:0]  peak_range,
  input  logic [4:0]  peak_doppler,
  input  logic [1:0]  peak_channel,
  input  logic [31:0] sum,
  output logic [4:0]  histogram_index,
  input  logic [15:0] histogram_count,

  // mitigation settings and count
  output logic        mitigation_enable,
  output logic [7:0]  mitigation_threshold,
  input  logic [13:0] zeroed_count,

  // parameter and window memory access outside processing
  output logic        memory_request,
  output logic        memory_window,
  output logic        memory_write,
  output logic [7:0]  memory_word,
  output logic [31:0] memory_write_data,
  input  logic        memory_done,
  input  logic [31:0] memory_read_data
);

  localparam logic [1:0] LANE_COUNT = 2'(rce_pkg::LANES);

  logic        memory_access;
  logic        memory_waiting;
  logic        control_write;
  logic [31:0] register_read_data;
  logic [31:0] mitigation_read_data;
  logic        unused_address;

  // The bridge holds the request fields until it has the response, so the
  // decode and the memory port are driven from them directly. rce_ahb has
  // already answered every address outside the map.
  assign memory_access = request_address[13] | request_address[12];
  assign control_write = request_valid & request_write & ~memory_access & (request_address[8:2] == 7'd0);
  assign unused_address = ^{request_address[15:14], request_address[11:10], request_address[1:0]};

  // register reads
  assign histogram_index = request_address[6:2];

  always_comb begin
    register_read_data = '0;
    if (request_address[8]) begin
      register_read_data[15:0] = histogram_count;
    end else begin
      case (request_address[7:2])
        6'h00: register_read_data[0] = run;
        6'h01: register_read_data[7:0] = {current_set, waiting, processing, ingest, busy};
        6'h04: register_read_data[15:0] = frame_count;
        6'h05: register_read_data[10:0] = {format_error_cause, 2'b00, param_error_rule, param_error_set};
        6'h06: register_read_data[15:0] = peak;
        6'h07: register_read_data[17:0] = {peak_channel, 3'b000, peak_doppler, 2'b00, peak_range};
        6'h08: register_read_data = sum;
        6'h09: register_read_data = cycles;
        6'h0A: register_read_data[4:0] = {MITIGATION, 2'b00, LANE_COUNT};
        6'h10, 6'h11, 6'h12: register_read_data = mitigation_read_data;
        default: register_read_data = '0;
      endcase
    end
  end

  // mitigation registers, reserved in base
  if (MITIGATION) begin : g_mitigation
    logic mitigation_write;

    assign mitigation_write = request_valid & request_write & ~memory_access & (request_address[8:3] == 6'h08);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mitigation_enable <= 1'b0;
        mitigation_threshold <= '0;
      end else if (mitigation_write) begin
        if (request_address[2]) begin
          mitigation_threshold <= request_write_data[7:0];
        end else begin
          mitigation_enable <= request_write_data[0];
        end
      end
    end

    always_comb begin
      mitigation_read_data = '0;
      case (request_address[3:2])
        2'd0: mitigation_read_data[0] = mitigation_enable;
        2'd1: mitigation_read_data[7:0] = mitigation_threshold;
        2'd2: mitigation_read_data[13:0] = zeroed_count;
        default: mitigation_read_data = '0;
      endcase
    end
  end else begin : g_reserved
    assign mitigation_enable = 1'b0;
    assign mitigation_threshold = '0;
    assign mitigation_read_data = '0;
  end

  // memory access, refused during processing
  // A stored frame that waits for RUN leaves the memories open, so that
  // software can load a program after the ADC has started streaming.
  assign memory_request = request_valid & memory_access & ~processing;
  assign memory_window = request_address[13];
  assign memory_write = request_write;
  assign memory_word = request_address[9:2];
  assign memory_write_data = request_write_data;

  // registers answer in the request cycle, memories on memory_done
  assign response_valid = (request_valid & (~memory_access | processing)) | (memory_waiting & memory_done);
  assign response_error = request_valid & memory_access & processing;
  assign response_read_data = memory_waiting ? memory_read_data : register_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (control_write) begin
      run <= request_write_data[0];
    end
  end

  // memory_waiting is part of response_valid, which the bridge's handshake
  // samples, so it clears at a clk edge with the handshake
  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      memory_waiting <= 1'b0;
    end else if (memory_request) begin
      memory_waiting <= 1'b1;
    end else if (memory_done) begin
      memory_waiting <= 1'b0;
    end
  end

endmodule
