module rce_bridge (
  // hclk half
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_read_data,
  output logic [3:0]  bus_events,

  // clk half
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        memory_rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data,
  input  logic [3:0]  core_events
);

  // hclk half
  logic        core_ready_synced;
  logic        core_ready;
  logic        core_reset;
  logic        acknowledge_synced;
  logic [1:0]  settle_count;
  logic        settled;
  logic        waiting;
  logic        request;
  logic        raise;
  logic        held_clk;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic [3:0]  event_synced;
  logic [3:0]  event_previous;

  // clk half
  logic        core_running;
  logic        request_synced;
  logic        armed;
  logic        serving;
  logic        acknowledge;
  logic        request_clk;
  logic        response_clk;
  logic        start;
  logic        response_error_held;
  logic [31:0] response_read_data_held;
  logic [3:0]  event_toggle;

  // core reset flag
  // The flag is kept as its complement (core_ready). u_core_ready_sync
  // clears at once with rst_n and sets two hclk edges after core_running.
  // Because it clears asynchronously, its output passes two more hclk stages
  // before any transfer or event logic sees it. Those stages have no reset,
  // so a bus reset does not show a core reset that did not happen. The raw
  // rst_n port resets u_core_ready_sync in scan mode too, since its output is
  // data, never a reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  rce_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_ready_synced)
  );

  rce_level_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_ready_synced),
    .q   (core_ready)
  );

  assign core_reset = ~core_ready;

  rce_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // settling after a bus reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // request handshake, hclk side
  // No request is raised in the first three cycles after a bus reset. By then
  // the synchronized acknowledge shows the real level, so an acknowledge
  // still high from a transfer before the reset is never taken for a new one.
  // A request cut short by the reset also stays low for at least 50 ns, so
  // the clk half sees it fall and has copied the held fields before they
  // change.
  assign raise = (bus_start | waiting) & ~request & ~acknowledge_synced & ~core_reset & settled;
  assign bus_done = waiting & (core_reset | (request & acknowledge_synced));
  assign bus_error = core_reset | response_error_held;
  assign bus_read_data = response_read_data_held;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      waiting <= (waiting | bus_start) & ~bus_done;
      request <= (request | raise) & ~bus_done;
    end
  end

  // rce_ahb keeps the transfer on its outputs until bus_done, so the load can
  // wait for the acknowledge of the previous transfer to fall
  rce_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= bus_write;
    held_address <= bus_address;
    held_write_data <= bus_write_data;
  end

  // request handshake, clk side
  // start loads request_valid and the request fields at one edge, and those
  // reach the memory pins. So no register behind start clears between two clk
  // edges: the request synchronizer has no reset, and the handshake state
  // takes the synchronous clear of the memory port registers. A core reset
  // then cannot change start just before an edge, and every element that
  // samples start at an edge sees the same level.
  rce_level_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign start = request_synced & armed & ~serving & ~acknowledge;

  // A request that falls before its response is dropped without an
  // acknowledge. Only a bus reset does this, and its transfer is not answered.
  // The request synchronizer is not cleared, so armed rises only once it has
  // shown the request low.
  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      armed <= 1'b0;
      serving <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      if (start) begin
        serving <= 1'b1;
      end else if (response_valid) begin
        serving <= 1'b0;
      end
      if (serving && response_valid) begin
        acknowledge <= request_synced & ~armed;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request_valid reaches the memory pins, so it clears at a clk edge
  always_ff @(posedge clk) begin
    if (!memory_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= start;
    end
  end

  // copy of the held fields, kept until the next request
  rce_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= held_write;
    request_address <= held_address;
    request_write_data <= held_write_data;
  end

  // response, read by the hclk half while the acknowledge is high
  rce_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serving & response_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error_held <= response_error;
    response_read_data_held <= response_read_data;
  end

  // events cross as toggles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_toggle <= 4'd0;
    end else begin
      event_toggle <= event_toggle ^ core_events;
    end
  end

  // Each toggle must hold every level for at least two clk cycles, so that
  // an hclk edge samples it away from both of its changes (two clk periods
  // exceed one hclk period and the synchronizer's window). The event
  // sources pulse for one cycle and never in two adjacent cycles.
  for (genvar i = 0; i < 4; i++) begin : g_event_spacing
    assert property (@(posedge clk) disable iff (!core_rst_n) $changed(event_toggle[i]) |=> $stable(event_toggle[i]));
  end

  // The toggles clear with rst_n, and the hclk side has no reset. A core
  // reset therefore shows as a change, which the flag hides because it is
  // set no later than the change arrives through three stages. A bus reset
  // leaves the history in step with the toggles.
  for (genvar i = 0; i < 4; i++) begin : g_event
    rce_level_sync #(
      .STAGES (3)
    ) u_event_sync (
      .clk (hclk),
      .d   (event_toggle[i]),
      .q   (event_synced[i])
    );
  end

  always_ff @(posedge hclk) begin
    event_previous <= event_synced;
  end

  assign bus_events = (event_synced ^ event_previous) & {4{~core_reset}};

endmodule
