`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam realtime CLK_PERIOD = 10ns;
  localparam realtime HCLK_PERIOD = 12.5ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 100;
  localparam int TRANSFER_TIMEOUT = 64;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;

  wire         map_valid;
  wire  [31:0] map_data;
  wire         map_last;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  // hclk starts 3 ns late, so that no edge of the two clocks coincides
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  rce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .adc_valid       (1'b0),
    .adc_data        (32'd0),
    .adc_channel     (2'd0),
    .adc_chirp_start (1'b0),
    .adc_frame_start (1'b0),
    .map_valid       (map_valid),
    .map_ready       (1'b1),
    .map_data        (map_data),
    .map_last        (map_last),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // unknown outputs
  bit core_checked = 1'b0;
  bit bus_checked = 1'b0;
  int core_samples = 0;
  int bus_samples = 0;
  int errors = 0;

  function automatic void stop_on_unknown(string domain, string outputs);
    $error("unknown on %s after reset at %0.1f ns:%s", domain, $realtime, outputs);
    $display("XPROP FAIL: %s output unknown at %0.1f ns", domain, $realtime);
    $finish;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      string unknown;
      unknown = "";
      if ($isunknown(map_valid)) unknown = {unknown, $sformatf(" map_valid=%b", map_valid)};
      if ($isunknown(map_last)) unknown = {unknown, $sformatf(" map_last=%b", map_last)};
      if ($isunknown(scan_out[6:0])) unknown = {unknown, $sformatf(" scan_out[6:0]=%b", scan_out[6:0])};
      if (unknown != "") begin
        stop_on_unknown("clk", unknown);
      end
      core_samples++;
    end
  end

  always @(negedge hclk) begin
    if (bus_checked) begin
      string unknown;
      unknown = "";
      if ($isunknown(hreadyout)) unknown = {unknown, $sformatf(" hreadyout=%b", hreadyout)};
      if ($isunknown(hresp)) unknown = {unknown, $sformatf(" hresp=%b", hresp)};
      if ($isunknown(irq)) unknown = {unknown, $sformatf(" irq=%b", irq)};
      if ($isunknown(scan_out[7])) unknown = {unknown, $sformatf(" scan_out[7]=%b", scan_out[7])};
      if (unknown != "") begin
        stop_on_unknown("hclk", unknown);
      end
      bus_samples++;
    end
  end

  // single read, driven at falling edges. Both phases end at a rising edge with hreadyout high.
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waited;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    waited = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waited++;
      if (waited > TRANSFER_TIMEOUT) begin
        $fatal(1, "address phase of the read of 0x%04h not taken", address);
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waited++;
      if (waited > TRANSFER_TIMEOUT) begin
        $fatal(1, "read of 0x%04h not answered in %0d hclk cycles", address, TRANSFER_TIMEOUT);
      end
    end
    data = hrdata;
    error = hresp;
    @(posedge hclk);
  endtask

  task automatic check_read(input logic [15:0] address, input string register_name, output logic [31:0] data);
    logic error;

    ahb_read(address, data, error);
    $display("%s (0x%04h) = 0x%08h, hresp %b", register_name, address, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      $error("read of %s returned unknown bits: data %b, hresp %b", register_name, data, error);
      errors++;
    end else if (error) begin
      $error("read of %s answered ERROR", register_name);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] id;
    int          lanes;

    // outputs must still be unknown here, or the run did not start from an unknown state
    #1ns;
    if (!$isunknown(map_valid) || !$isunknown(hreadyout)) begin
      $error("map_valid %b and hreadyout %b are known before any reset", map_valid, hreadyout);
      errors++;
    end

    // both resets asserted at power-up, released one after the other
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(negedge clk);
    repeat (2) @(negedge hclk);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #2ns rst_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #1ns hresetn = 1'b1;
      end
    join
    core_checked = 1'b1;
    bus_checked = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    check_read(16'h0004, "STATUS", status);
    check_read(16'h0028, "ID", id);
    if (status !== 32'd0) begin
      $error("STATUS is 0x%08h after reset, idle reads 0", status);
      errors++;
    end
    if ($value$plusargs("lanes=%d", lanes)) begin
      if (id[1:0] !== lanes[1:0]) begin
        $error("ID gives %0d lanes, the build has %0d", id[1:0], lanes);
        errors++;
      end
    end else if (id[1:0] != 2'd1 && id[1:0] != 2'd2) begin
      $error("ID gives %0d lanes", id[1:0]);
      errors++;
    end
    repeat (10) @(posedge clk);

    if (errors == 0) begin
      $display("XPROP PASS: %0d clk and %0d hclk samples after reset without an unknown control output",
               core_samples, bus_samples);
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
