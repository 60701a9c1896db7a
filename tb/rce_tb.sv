`timescale 1ns/1ps

module rce_tb;

  // register map
  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] IRQ_STATUS    = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE    = 16'h000C;
  localparam logic [15:0] FRAME_COUNT   = 16'h0010;
  localparam logic [15:0] ERROR_INFO    = 16'h0014;
  localparam logic [15:0] PEAK          = 16'h0018;
  localparam logic [15:0] PEAK_LOCATION = 16'h001C;
  localparam logic [15:0] SUM           = 16'h0020;
  localparam logic [15:0] CYCLES        = 16'h0024;
  localparam logic [15:0] ID            = 16'h0028;
  localparam logic [15:0] MITIGATION    = 16'h0040;
  localparam logic [15:0] MIT_CTRL      = 16'h0040;
  localparam logic [15:0] MIT_THRESHOLD = 16'h0044;
  localparam logic [15:0] MIT_COUNT     = 16'h0048;
  localparam logic [15:0] HISTOGRAM     = 16'h0100;
  localparam logic [15:0] PARAMETERS    = 16'h1000;
  localparam logic [15:0] WINDOW        = 16'h2000;

  localparam int FRAME_DONE = 0;
  localparam int OVERRUN = 1;
  localparam int FORMAT_ERROR = 2;
  localparam int PARAMETER_ERROR = 3;

  localparam logic [2:0] WORD = 3'b010;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int SAMPLES = 8192;
  localparam int HEADER = 40;
  localparam int MAP_BEATS = 4096;
  // the mitigation program reads eight beats ahead of the whole cube
  localparam int MOST_BEATS = MAP_BEATS + 8;
  localparam int MOST_BURSTS = 128;
  localparam int BAD_PROGRAMS = 18;
  localparam int ISSUE_CYCLES = 24576;
  localparam int STATUS_FRAMES = 7;
  localparam int STATUS_LEAD = 2;
  localparam int STATUS_READS = 3;

  localparam int ROUND_ROBIN = 0;
  localparam int BLOCKED = 1;
  localparam int REVERSED = 2;
  localparam int MIXED = 3;

  localparam int TAMPER_NONE = 0;
  localparam int TAMPER_DROP_CHIRP = 1;
  localparam int TAMPER_ADD_CHIRP = 2;
  localparam int TAMPER_CHANNEL = 3;
  localparam int TAMPER_CHANNEL_CHIRP = 4;

  localparam int FRAME_W = 0;
  localparam int FRAME_X = 1;
  localparam int FRAME_M = 2;

  // words of mit_expect.hex
  localparam int EXPECT_THRESHOLD = 0;
  localparam int EXPECT_LATER_THRESHOLD = 1;
  localparam int EXPECT_COUNT = 2;
  localparam int EXPECT_LATER_COUNT = 3;
  localparam int EXPECT_ZERO_COUNT = 4;
  localparam int EXPECT_COUNT_W = 5;
  localparam int EXPECT_PAUSE_AT = 6;
  localparam int EXPECT_PAUSE_COUNT = 7;
  localparam int EXPECT_STORE_DELAY = 8;
  localparam int EXPECT_RESET_CHIRP = 9;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TRICKLE = 2;

  // clocks, resets and ports
  string test_name = "workload";
  real clk_period = 10.0;
  real hclk_period = 12.5;
  real run_clk_period = 10.0;
  real run_hclk_period = 12.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic        adc_valid = 1'b0;
  logic [31:0] adc_data = '0;
  logic [1:0]  adc_channel = '0;
  logic        adc_chirp_start = 1'b0;
  logic        adc_frame_start = 1'b0;
  logic        map_valid;
  logic        map_ready = 1'b1;
  logic [31:0] map_data;
  logic        map_last;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // another slave's wait state, as the bus multiplexer would show it
  logic hready_hold = 1'b0;
  assign hready = hreadyout & ~hready_hold;

  rce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .adc_channel     (adc_channel),
    .adc_chirp_start (adc_chirp_start),
    .adc_frame_start (adc_frame_start),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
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
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // test data
  logic [31:0] frame_w [SAMPLES];
  logic [31:0] frame_x [SAMPLES];
  logic [31:0] window_image [256];
  logic [31:0] program_image [128];
  logic [31:0] bad_images [BAD_PROGRAMS * 128];
  logic [31:0] bad_expect [BAD_PROGRAMS];
  logic [31:0] expect_a [HEADER + MOST_BEATS];
  logic [31:0] expect_b [HEADER + MOST_BEATS];
  logic [31:0] frame_m [SAMPLES];
  logic [31:0] bursts [1 + 2 * MOST_BURSTS];
  logic [31:0] mitigation_expect [10];

  // bench state
  int          lanes = 0;
  bit          mitigation_revision = 1'b0;
  int          cube_bound = 0;
  longint      clk_count = 0;
  longint      last_sample_edge = 0;
  longint      frame_start_edge = 0;
  int          samples_sent = 0;
  int          ready_mode = READY_HIGH;
  int          ready_stretch = 0;
  int          ready_kind = 0;
  int          ready_gap = 0;
  logic [31:0] adc_seed = 32'h2545f491;
  logic [31:0] ready_seed = 32'h9e3779b9;
  logic [31:0] bench_seed = 32'h6b8b4567;
  bit          monitors_on = 1'b0;
  bit          irq_must_be_low = 1'b0;
  int          bus_resets = 0;

  // map checker state
  bit          map_armed = 1'b0;
  bit          map_two = 1'b0;
  bit          map_open = 1'b0;
  bit          match_a = 1'b0;
  bit          match_b = 1'b0;
  bit          map_done = 1'b0;
  int          map_beats = 0;
  int          map_index = 0;
  longint      map_done_edge = 0;
  longint      beat_edges [MOST_BEATS];
  bit          map_waiting = 1'b0;
  logic [31:0] map_held_data = '0;
  logic        map_held_last = 1'b0;

  // bus monitor state
  bit          bus_data_phase = 1'b0;
  bit          error_first_seen = 1'b0;

  function automatic void fail(string why);
    $display("BENCH FAIL %s: %s (at %0d ns)", test_name, why, $time);
    $error("%s", why);
    $finish;
  endfunction

  function automatic void check(bit condition, string why);
    if (!condition)
      fail(why);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int bench_random(int limit);
    bench_seed = next_random(bench_seed);
    return int'(bench_seed % limit);
  endfunction

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    $fclose(handle);
  endfunction

  // clk side monitor, sampled mid-cycle
  always @(negedge clk) begin
    clk_count = clk_count + 1;
    if (monitors_on) begin
      if (scan_out !== 8'h00)
        fail("scan_out is not low outside scan");
      if (rst_n !== 1'b1) begin
        if (map_valid !== 1'b0)
          fail("map_valid is high while rst_n is low");
        map_waiting = 1'b0;
      end else begin
        if ($isunknown({map_valid, map_last}))
          fail("map_valid or map_last is unknown");
        if (map_waiting && (map_valid !== 1'b1 || map_data !== map_held_data || map_last !== map_held_last))
          fail("the map beat changed while map_ready was low");
        if (map_valid && map_ready)
          take_beat();
        map_waiting = map_valid && !map_ready;
        map_held_data = map_data;
        map_held_last = map_last;
      end
    end
  end

  function automatic void take_beat();
    logic [31:0] wanted;
    if (!map_armed)
      fail($sformatf("map beat %08h when no map is due", map_data));
    if (map_index >= map_beats)
      fail("more map beats than the frame has");
    wanted = expect_a[HEADER + map_index];
    if (map_two) begin
      if (map_data !== wanted)
        match_a = 1'b0;
      if (map_data !== expect_b[HEADER + map_index])
        match_b = 1'b0;
      if (!match_a && !match_b)
        fail($sformatf("map beat %0d is %08h, which matches neither parameter set", map_index, map_data));
    end else if (map_data !== wanted) begin
      fail($sformatf("map beat %0d is %08h, expected %08h", map_index, map_data, wanted));
    end
    if (map_last !== (map_index == map_beats - 1 && !map_open))
      fail($sformatf("map_last is %b on beat %0d of %0d", map_last, map_index, map_beats));
    beat_edges[map_index] = clk_count;
    map_index = map_index + 1;
    if (map_open && map_index == map_beats)
      map_armed = 1'b0;
    if (map_last) begin
      map_done = 1'b1;
      map_done_edge = clk_count + 1;
      map_armed = 1'b0;
    end
  endfunction

  // hclk side monitor, sampled mid-cycle
  always @(negedge hclk) begin
    if (monitors_on) begin
      if (hresetn !== 1'b1) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)
          fail("hreadyout, hresp or irq is wrong while hresetn is low");
        bus_data_phase = 1'b0;
        error_first_seen = 1'b0;
      end else begin
        if ($isunknown({hreadyout, hresp, irq}))
          fail("hreadyout, hresp or irq is unknown");
        if (irq_must_be_low && irq)
          fail("irq is high while no event is enabled");
        if (error_first_seen && !(hresp && hreadyout))
          fail("ERROR response without its second cycle");
        if (!error_first_seen && hresp && hreadyout)
          fail("ERROR response without its first cycle");
        if (!bus_data_phase && (!hreadyout || hresp))
          fail("wait state or ERROR with no transfer in its data phase");
        error_first_seen = hresp && !hreadyout;
        if (hready)
          bus_data_phase = hsel && htrans[1];
      end
    end
  end

  always @(negedge hresetn)
    bus_resets = bus_resets + 1;

  realtime hclk_rise = 0.0;

  always @(posedge hclk)
    hclk_rise = $realtime;

  // map_ready patterns
  always @(posedge clk) begin
    #1;
    if (ready_mode == READY_HIGH) begin
      map_ready = 1'b1;
    end else if (ready_mode == READY_TRICKLE) begin
      // one high cycle after 1 to 7 low ones, so that the credits stop short of a butterfly at every count
      if (ready_stretch == 0) begin
        ready_gap = ready_gap % 7 + 1;
        ready_stretch = ready_gap + 1;
      end
      ready_stretch = ready_stretch - 1;
      map_ready = (ready_stretch == 0);
    end else begin
      if (ready_stretch == 0) begin
        ready_seed = next_random(ready_seed);
        ready_kind = int'(ready_seed % 10);
        ready_seed = next_random(ready_seed);
        if (ready_kind < 2)
          ready_stretch = 200 + int'(ready_seed % 2800);
        else
          ready_stretch = 20 + int'(ready_seed % 400);
      end
      ready_stretch = ready_stretch - 1;
      ready_seed = next_random(ready_seed);
      if (ready_kind < 2)
        map_ready = 1'b0;
      else if (ready_kind < 5)
        map_ready = 1'b1;
      else
        map_ready = ready_seed[7];
    end
  end

  // bus master, one process serving every transfer so that the calling tasks stay small
  bit          bus_request = 1'b0;
  bit          bus_immediate = 1'b0;
  bit          bus_request_write = 1'b0;
  logic [15:0] bus_request_address = '0;
  logic [31:0] bus_request_data = '0;
  logic [2:0]  bus_request_size = WORD;
  logic [1:0]  bus_request_transfer = IDLE;
  bit          bus_reply = 1'b0;
  logic [31:0] bus_reply_data = '0;
  logic        bus_reply_error = 1'b0;
  int          bus_reply_waits = 0;

  // inputs change 1 ns after a clock edge, so that no simulator lets a flop take them on that edge
  // a transfer starts after the next hclk edge, or at once with bus_immediate, and replies on the edge ending its data phase
  initial begin
    bit taken;
    forever begin
      wait (bus_request);
      bus_request = 1'b0;
      if (!bus_immediate)
        @(posedge hclk);
      bus_immediate = 1'b0;
      #1;
      hsel = 1'b1;
      haddr = bus_request_address;
      htrans = bus_request_transfer;
      hwrite = bus_request_write;
      hsize = bus_request_size;
      taken = 1'b0;
      while (!taken) begin
        @(negedge hclk);
        taken = hready;
        @(posedge hclk);
      end
      #1;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      if (bus_request_write)
        hwdata = bus_request_data;
      bus_reply_waits = 0;
      taken = 1'b0;
      while (!taken) begin
        @(negedge hclk);
        bus_reply_data = hrdata;
        bus_reply_error = hresp;
        taken = hready;
        if (!taken)
          bus_reply_waits = bus_reply_waits + 1;
        if (bus_reply_waits > 400)
          fail($sformatf("transfer to %04h never completed", bus_request_address));
        @(posedge hclk);
      end
      bus_reply = 1'b1;
      wait (!bus_reply);
    end
  end

  // adc stream, one process serving every frame
  bit stream_request = 1'b0;
  bit stream_reply = 1'b0;
  int stream_which = 0;
  int stream_order = 0;
  int stream_first = 0;
  int stream_stop = 0;
  int stream_tamper = TAMPER_NONE;
  int stream_tamper_at = -1;
  int stream_gap_percent = 0;

  initial begin
    int chirp;
    int index;
    int channel;
    int range_index;
    logic [31:0] data;
    logic chirp_start;
    forever begin
      wait (stream_request);
      stream_request = 1'b0;
      #1;
      for (int n = stream_first; n < stream_stop; n++) begin
        chirp = n >> 8;
        index = n & 255;
        channel = index & 3;
        range_index = index >> 2;
        if (stream_order == BLOCKED || (stream_order == MIXED && chirp % 3 == 0)) begin
          channel = index >> 6;
          range_index = index & 63;
        end else if (stream_order == REVERSED || (stream_order == MIXED && chirp % 3 == 1)) begin
          channel = 3 - (index & 3);
        end
        if (stream_which == FRAME_M)
          data = frame_m[{chirp[4:0], channel[1:0], range_index[5:0]}];
        else if (stream_which == FRAME_X)
          data = frame_x[{chirp[4:0], channel[1:0], range_index[5:0]}];
        else
          data = frame_w[{chirp[4:0], channel[1:0], range_index[5:0]}];
        chirp_start = (index == 0 && chirp > 0);
        if (n == stream_tamper_at && stream_tamper == TAMPER_DROP_CHIRP)
          chirp_start = 1'b0;
        if (n == stream_tamper_at && (stream_tamper == TAMPER_ADD_CHIRP || stream_tamper == TAMPER_CHANNEL_CHIRP))
          chirp_start = 1'b1;
        if (n == stream_tamper_at && (stream_tamper == TAMPER_CHANNEL || stream_tamper == TAMPER_CHANNEL_CHIRP))
          channel = 2;

        // gaps carry random data and markers, which must be ignored
        while (stream_gap_percent > 0 && bench_random(100) < stream_gap_percent) begin
          adc_seed = next_random(adc_seed);
          adc_valid = 1'b0;
          adc_data = adc_seed;
          adc_channel = adc_seed[1:0];
          adc_chirp_start = adc_seed[8];
          adc_frame_start = adc_seed[9];
          @(posedge clk);
          #1;
        end

        adc_valid = 1'b1;
        adc_data = data;
        adc_channel = channel[1:0];
        adc_chirp_start = chirp_start;
        adc_frame_start = (n == 0);
        @(posedge clk);
        if (n == 0)
          frame_start_edge = clk_count + 1;
        last_sample_edge = clk_count + 1;
        samples_sent = samples_sent + 1;
        #1;
      end
      adc_valid = 1'b0;
      adc_chirp_start = 1'b0;
      adc_frame_start = 1'b0;
      stream_reply = 1'b1;
      wait (!stream_reply);
    end
  end

  // test steps and runs
  class Bench;

    // words 64 to 127 of the parameter memory in the bus_reset run
    logic [31:0] shadow [64];

    task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size, input logic [1:0] transfer,
                                output logic [31:0] read_data, output logic error, output int waits);
      bus_request_write = write;
      bus_request_address = address;
      bus_request_data = data;
      bus_request_size = size;
      bus_request_transfer = transfer;
      bus_request = 1'b1;
      wait (bus_reply);
      read_data = bus_reply_data;
      error = bus_reply_error;
      waits = bus_reply_waits;
      bus_reply = 1'b0;
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      logic error;
      int waits;
      bus_transfer(1'b1, address, data, WORD, NONSEQ, read_data, error, waits);
      check(!error, $sformatf("write to %04h got ERROR", address));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      logic error;
      int waits;
      bus_transfer(1'b0, address, 32'h0, WORD, NONSEQ, data, error, waits);
      check(!error, $sformatf("read of %04h got ERROR", address));
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (wanted & mask))
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, wanted, mask));
    endtask

    task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size);
      logic [31:0] data;
      logic error;
      int waits;
      bus_transfer(write, address, 32'hdead_beef, size, NONSEQ, data, error, waits);
      check(error, $sformatf("%s of %04h with hsize %0d got OKAY, expected ERROR",
                             write ? "write" : "read", address, size));
    endtask

    // retries a transfer to the clk domain while the core reset flag answers ERROR
    task automatic reg_read_retry(input logic [15:0] address, output logic [31:0] data, output int tries);
      logic error;
      int waits;
      tries = 0;
      error = 1'b1;
      while (error) begin
        bus_transfer(1'b0, address, 32'h0, WORD, NONSEQ, data, error, waits);
        tries = tries + 1;
        if (tries > 60)
          fail($sformatf("read of %04h kept getting ERROR after the core reset", address));
      end
    endtask

    task automatic reg_write_retry(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      logic error;
      int waits;
      int tries;
      tries = 0;
      error = 1'b1;
      while (error) begin
        bus_transfer(1'b1, address, data, WORD, NONSEQ, read_data, error, waits);
        tries = tries + 1;
        if (tries > 60)
          fail($sformatf("write to %04h kept getting ERROR after the core reset", address));
      end
    endtask

    task automatic wait_event(input int event_bit, input int polls);
      logic [31:0] status;
      for (int poll = 0; poll < polls; poll++) begin
        reg_read(IRQ_STATUS, status);
        if (status[event_bit])
          return;
        repeat (8) @(posedge hclk);
      end
      fail($sformatf("IRQ_STATUS bit %0d was never set", event_bit));
    endtask

    task automatic wait_idle();
      logic [31:0] status;
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(STATUS, status);
        if (!status[0])
          return;
        repeat (8) @(posedge hclk);
      end
      fail("STATUS.BUSY never cleared");
    endtask

    task automatic wait_busy();
      logic [31:0] status;
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(STATUS, status);
        if (status[0])
          return;
        repeat (8) @(posedge hclk);
      end
      fail("STATUS.BUSY was never set for a stored frame");
    endtask

    // memories
    task automatic write_window();
      require_file("tests/cases/window.hex");
      $readmemh("tests/cases/window.hex", window_image);
      for (int word = 0; word < 256; word++)
        reg_write(WINDOW + 16'(4 * word), window_image[word]);
    endtask

    task automatic read_program(input string name);
      string path;
      path = {"tests/cases/prog_", name, ".hex"};
      require_file(path);
      $readmemh(path, program_image);
    endtask

    task automatic write_program(input string name);
      read_program(name);
      for (int word = 0; word < 128; word++)
        reg_write(PARAMETERS + 16'(4 * word), program_image[word]);
    endtask

    task automatic load_bad_programs();
      require_file("tests/cases/prog_bad.hex");
      require_file("tests/cases/bad_expect.hex");
      $readmemh("tests/cases/prog_bad.hex", bad_images);
      $readmemh("tests/cases/bad_expect.hex", bad_expect);
    endtask

    task automatic load_result(input string name, input bit second);
      string path;
      path = {"tests/cases/result_", name, ".hex"};
      require_file(path);
      if (second)
        $readmemh(path, expect_b);
      else
        $readmemh(path, expect_a);
    endtask

    function automatic void arm_map(bit alternatives);
      map_beats = int'(expect_a[0]);
      if (alternatives && expect_b[0] != expect_a[0])
        fail("the two expected maps differ in length");
      map_two = alternatives;
      map_open = 1'b0;
      match_a = 1'b1;
      match_b = 1'b1;
      map_index = 0;
      map_done = 1'b0;
      map_armed = 1'b1;
    endfunction

    task automatic wait_map_done(input int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (map_done)
          return;
        @(posedge clk);
      end
      fail($sformatf("no map_last within %0d cycles (%0d of %0d beats)", cycles, map_index, map_beats));
    endtask

    task automatic check_statistics(input bit with_location);
      expect_register(PEAK, expect_a[1], 32'h0000_ffff);
      if (with_location)
        expect_register(PEAK_LOCATION, expect_a[2], 32'h0003_1f3f);
      expect_register(SUM, expect_a[3], 32'hffff_ffff);
      for (int bin = 0; bin < 32; bin++)
        expect_register(HISTOGRAM + 16'(4 * bin), expect_a[4 + bin], 32'h0000_ffff);
    endtask

    task automatic check_statistics_clear();
      expect_register(PEAK, 0, 32'h0000_ffff);
      expect_register(PEAK_LOCATION, 0, 32'h0003_1f3f);
      expect_register(SUM, 0, 32'hffff_ffff);
      for (int bin = 0; bin < 32; bin++)
        expect_register(HISTOGRAM + 16'(4 * bin), 0, 32'h0000_ffff);
    endtask

    task automatic finish_frame(input int frames_done, input bit with_location);
      wait_map_done(4 * cube_bound);
      wait_event(FRAME_DONE, 200);
      reg_write(IRQ_STATUS, 32'h1);
      expect_register(FRAME_COUNT, frames_done, 32'h0000_ffff);
      wait_idle();
      check_statistics(with_location);
    endtask

    // drives from 1 ns after the call and returns 1 ns after the edge that takes the last sample
    task automatic send_frame(input int which, input int order, input int first, input int stop,
                              input int tamper, input int tamper_at, input int gap_percent);
      stream_which = which;
      stream_order = order;
      stream_first = first;
      stream_stop = stop;
      stream_tamper = tamper;
      stream_tamper_at = tamper_at;
      stream_gap_percent = gap_percent;
      stream_request = 1'b1;
      wait (stream_reply);
      stream_reply = 1'b0;
    endtask

    // samples outside any frame
    task automatic send_loose(input int count);
      #1;
      for (int n = 0; n < count; n++) begin
        adc_seed = next_random(adc_seed);
        adc_valid = 1'b1;
        adc_data = adc_seed;
        adc_channel = adc_seed[1:0];
        adc_chirp_start = adc_seed[8];
        adc_frame_start = 1'b0;
        @(posedge clk);
        #1;
      end
      adc_valid = 1'b0;
      adc_chirp_start = 1'b0;
    endtask

    // resets
    task automatic core_reset(input real length);
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    endtask

    task automatic start_up();
      logic [31:0] data;
      logic error;
      int waits;
      int tries;
      #1;
      rst_n = 1'b0;
      hresetn = 1'b0;
      #1;
      monitors_on = 1'b1;
      repeat (6) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      @(posedge hclk);

      // the core is still in reset, so the bus refuses its registers
      bus_transfer(1'b0, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
      check(error, "CTRL answered OKAY while rst_n was low");
      #3.7;
      rst_n = 1'b1;
      @(posedge hclk);
      reg_read_retry(CTRL, data, tries);
      check(data[0] === 1'b0, "CTRL.RUN is set after reset");
      reg_read(ID, data);
      lanes = int'(data[1:0]);
      check(lanes == 1 || lanes == 2, $sformatf("ID gives %0d lanes", lanes));
  `ifdef RCE_LANES
      check(lanes == `RCE_LANES, $sformatf("ID gives %0d lanes, the build has %0d", lanes, `RCE_LANES));
  `endif
      mitigation_revision = data[4];
  `ifdef RCE_MITIGATION
      check(mitigation_revision, "ID[4] is clear in a build with RCE_MITIGATION");
  `endif
      cube_bound = (lanes == 2) ? 26000 : 52000;
    endtask

    task automatic set_up(input string program_name);
      write_window();
      write_program(program_name);
      reg_write(IRQ_ENABLE, 32'hf);
      reg_write(CTRL, 32'h1);
    endtask

    // the bridge sweeps run at the run's own clocks, with hclk at exactly 12.5 ns, and with clk at 12.4 ns,
    // close to the rule that clk is the faster clock
    task automatic set_clocks(input int setting);
      @(posedge hclk);
      case (setting)
        0: begin
          clk_period = run_clk_period;
          hclk_period = run_hclk_period;
        end
        1: begin
          clk_period = run_clk_period;
          hclk_period = 12.5;
        end
        default: begin
          clk_period = 12.4;
          hclk_period = 12.5;
        end
      endcase
      repeat (4) @(posedge hclk);
    endtask

    // The run's hclk drifts against clk, and may leave its edges a few picoseconds from those of clk.
    // This waits for a clk edge 0.5 to 0.75 ns after an hclk edge, modulo 1.25 ns, and then holds hclk at
    // exactly 12.5 ns, so that the edges of the two clocks stay at least 0.5 ns apart.
    task automatic settle_phase();
      real spare;
      for (int cycle = 0; cycle < 2000; cycle++) begin
        @(posedge clk);
        spare = ($realtime - hclk_rise) - 1.25 * $floor(($realtime - hclk_rise) / 1.25);
        if (spare >= 0.5 && spare <= 0.75) begin
          set_clocks(1);
          return;
        end
      end
      fail("the edges of clk and hclk never came 0.5 ns apart");
    endtask

    // At exact periods of 10 and 12.5 ns a clk edge takes one of five alignments to hclk, which repeat
    // every fifth edge. Returns 1 ns after an edge whose count from base is the alignment, modulo 5.
    task automatic wait_alignment(input longint base, input int alignment);
      @(posedge clk);
      while ((clk_count - base) % 5 != alignment)
        @(posedge clk);
      #1;
    endtask

    // one sample, driven 1 ns after an edge, returning 1 ns after the edge that takes it and that edge's
    // time after the last hclk edge
    task automatic drive_sample(input logic [1:0] channel, input logic chirp_start, input logic frame_start,
                                output real offset);
      adc_seed = next_random(adc_seed);
      adc_valid = 1'b1;
      adc_data = adc_seed;
      adc_channel = channel;
      adc_chirp_start = chirp_start;
      adc_frame_start = frame_start;
      @(posedge clk);
      offset = $realtime - hclk_rise;
      #1;
      adc_valid = 1'b0;
      adc_chirp_start = 1'b0;
      adc_frame_start = 1'b0;
    endtask

    task automatic sample_irq(output logic value);
      @(negedge hclk);
      value = irq;
      @(posedge hclk);
    endtask

    // runs

    task automatic test_workload();
      longint cube_cycles;
      logic [31:0] data;
      logic irq_value;
      start_up();
      $display("FIGURE lanes %0d", lanes);
      set_up("standard");
      load_result("w_standard", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);

      // from the edge that takes the last sample, with RUN already set, to the edge that takes the last beat
      wait_map_done(2 * cube_bound);
      cube_cycles = map_done_edge - last_sample_edge;
      $display("FIGURE cube_cycles %0d", cube_cycles);
      check(cube_cycles <= cube_bound,
            $sformatf("the cube took %0d cycles, over the bound of %0d", cube_cycles, cube_bound));

      wait_event(FRAME_DONE, 200);
      sample_irq(irq_value);
      check(irq_value, "irq is low with frame done pending and enabled");
      reg_write(IRQ_STATUS, 32'h1);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);
      expect_register(FRAME_COUNT, 1, 32'hffff);
      expect_register(ERROR_INFO, 0, 32'h0000_073f);
      wait_idle();
      check_statistics(1'b1);
      reg_read(CYCLES, data);
      check(data >= ISSUE_CYCLES * 2 / lanes && data <= cube_bound,
            $sformatf("CYCLES reads %0d", data));
    endtask

    task automatic test_hazard();
      int latency;
      longint gap;
      start_up();
      write_window();
      reg_write(IRQ_ENABLE, 32'hf);
      reg_write(CTRL, 32'h1);

      // one butterfly that waits for the last writes of a range pass
      write_program("r1");
      load_result("w_r1", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(1, 1'b1);

      // chained passes over two chirps, with stalls inside and between passes
      write_program("chain");
      load_result("w_chain", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, MIXED, 0, SAMPLES, TAMPER_NONE, -1, 5);
      finish_frame(2, 1'b1);

      // hundreds of magnitudes tie at the peak, and the first in map order wins, lane 0 first
      write_program("tie");
      load_result("w_tie", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(3, 1'b1);

      // Set A writes 0, 1, 4 and 5 right after a magnitude pass, and the first butterfly of set B reads 1
      // and 5. Beat 15 is the last of the magnitude pass and beat 16 the first of B, and map_ready stays
      // high, so the map adds the same delay to both. A issues for 4 / LANES cycles, B must issue
      // LATENCY + 1 cycles after A's last issue, and at one lane a beat leaves with the second issue of its pair.
      write_program("boundary");
      load_result("w_boundary", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(4, 1'b1);
      latency = (lanes == 2) ? 14 : 17;
      gap = beat_edges[16] - beat_edges[15];
      $display("note: set B's first beat came %0d cycles after the beat before it", gap);
      check(gap == 4 / lanes + latency + 1 + (lanes == 1 ? 1 : 0),
            $sformatf("set B issued %0d cycles after set A's last issue, expected LATENCY + 1 = %0d",
                      gap - 4 / lanes - (lanes == 1 ? 1 : 0), latency + 1));
    endtask

    task automatic test_params();
      int set_index;
      int rule;
      logic irq_value;
      start_up();
      write_window();
      reg_write(IRQ_ENABLE, 32'hf);
      reg_write(CTRL, 32'h1);
      load_bad_programs();
      for (int program_index = 0; program_index < BAD_PROGRAMS; program_index++) begin
        set_index = int'(bad_expect[program_index][3:0]);
        rule = int'(bad_expect[program_index][5:4]);
        for (int word = 0; word < 8 * (set_index + 1); word++)
          reg_write(PARAMETERS + 16'(4 * word), bad_images[128 * program_index + word]);
        map_armed = 1'b0;
        if (bad_expect[program_index][8]) begin
          load_result("w_tiny", 1'b0);
          arm_map(1'b0);
          map_open = 1'b1;
        end
        @(posedge clk);
        send_frame(bad_expect[program_index][8] ? 0 : program_index % 2, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
        wait_event(PARAMETER_ERROR, 400);
        sample_irq(irq_value);
        check(irq_value, "irq is low after a parameter error");
        expect_register(IRQ_STATUS, 32'h8, 32'hf);
        expect_register(ERROR_INFO, set_index | rule << 4, 32'h3f);
        expect_register(FRAME_COUNT, 0, 32'hffff);
        wait_idle();
        reg_write(IRQ_STATUS, 32'h8);
        sample_irq(irq_value);
        check(!irq_value, "irq stays high after the parameter error is cleared");
        if (bad_expect[program_index][8]) begin
          check(map_index == map_beats, $sformatf("%0d of %0d beats came before the parameter error",
                                                  map_index, map_beats));
          check_statistics(1'b0);
        end
      end

      $display("note: %0d programs with a broken set, each ended with its parameter error", BAD_PROGRAMS);

      // a good program whose unused loop has a stride that is no power of two
      write_program("check_odd");
      load_result("w_check", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, REVERSED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(1, 1'b0);
      expect_register(ERROR_INFO, bad_expect[BAD_PROGRAMS - 1], 32'h3f);
    expect_register(IRQ_STATUS, 32'h0, 32'hf);
    endtask

    task automatic test_backpressure();
      start_up();
      set_up("standard");
      load_result("w_standard", 1'b0);
      arm_map(1'b0);
      ready_mode = READY_RANDOM;
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 2);
      wait_map_done(40 * cube_bound);
      ready_mode = READY_HIGH;
      finish_frame(1, 1'b1);

      // credits that fall below one butterfly while its legs issue
      write_program("check");
      load_result("w_check", 1'b0);
      arm_map(1'b0);
      ready_mode = READY_TRICKLE;
      @(posedge clk);
      send_frame(0, REVERSED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_map_done(20 * cube_bound);
      ready_mode = READY_HIGH;
      finish_frame(2, 1'b0);
    endtask

    task automatic test_ingest();
      logic [31:0] data;
      start_up();

      // A frame stored before the memories are loaded waits for RUN, and the bus loads them meanwhile
      map_armed = 1'b0;
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_busy();
      expect_register(STATUS, 32'h9, 32'hd);
      write_window();
      write_program("standard");
      for (int word = 0; word < 128; word++)
        expect_register(PARAMETERS + 16'(4 * word), program_image[word], 32'hffff_ffff);
      for (int word = 0; word < 256; word += 15)
        expect_register(WINDOW + 16'(4 * word), window_image[word], 32'hffff_ffff);
      expect_register(STATUS, 32'h9, 32'hd);
      load_result("w_standard", 1'b0);
      arm_map(1'b0);
      reg_write(IRQ_ENABLE, 32'hf);
      reg_write(CTRL, 32'h1);

      // processing has started, so the memories refuse the bus and keep their words
      expect_register(STATUS, 32'h5, 32'hd);
      expect_error(1'b0, PARAMETERS + 16'h4, WORD);
      expect_error(1'b1, PARAMETERS + 16'h4, WORD);
      expect_error(1'b0, WINDOW + 16'h8, WORD);
      expect_error(1'b1, WINDOW + 16'h8, WORD);
      expect_register(STATUS, 32'h5, 32'hd);
      finish_frame(1, 1'b1);
      expect_register(PARAMETERS + 16'h4, program_image[1], 32'hffff_ffff);
      expect_register(WINDOW + 16'h8, window_image[2], 32'hffff_ffff);

      // the checks below count frames from a fresh reset
      start_up();
      set_up("check");
      load_result("w_check", 1'b0);

      // samples outside any frame
      @(posedge clk);
      send_loose(300);
      repeat (40) @(posedge clk);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);

      // a short frame, cut by the frame start of a good one
      arm_map(1'b0);
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, 3000, TAMPER_NONE, -1, 0);
      send_frame(0, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h100, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);
      finish_frame(1, 1'b0);

      // a long frame, whose extra samples are dropped
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, REVERSED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      send_loose(200);
      finish_frame(2, 1'b0);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);

      // a chirp without its chirp start, after which the rest of the frame is dropped
      map_armed = 1'b0;
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, SAMPLES, TAMPER_DROP_CHIRP, 5 * 256, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h200, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);
      repeat (100) @(posedge clk);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);
      expect_register(FRAME_COUNT, 2, 32'hffff);
      wait_idle();

      // a chirp start inside a chirp
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, 2000, TAMPER_ADD_CHIRP, 3 * 256 + 17, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h200, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);

      // one sample that is a 65th sample and has a misplaced chirp start
      @(posedge clk);
      send_frame(0, BLOCKED, 0, 2500, TAMPER_CHANNEL_CHIRP, 3 * 256 + 192, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h600, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);

      // a 65th sample of channel 2 in chirp 7
      @(posedge clk);
      send_frame(1, BLOCKED, 0, 2500, TAMPER_CHANNEL, 7 * 256 + 192, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h400, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);

      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, MIXED, 0, SAMPLES, TAMPER_NONE, -1, 10);
      finish_frame(3, 1'b0);

      // RUN cleared while a frame is processed, which still completes
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, REVERSED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      repeat (100) @(posedge clk);
      reg_write(CTRL, 32'h0);
      finish_frame(4, 1'b0);

      // a frame start while a stored frame waits for RUN
      map_armed = 1'b0;
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_busy();
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_event(OVERRUN, 200);
      reg_write(IRQ_STATUS, 32'h2);
      expect_register(FRAME_COUNT, 4, 32'hffff);
      expect_register(STATUS, 32'h9, 32'hd);

      // another program loaded while the frame waits, which the frame then runs
      write_program("tiny");
      for (int word = 0; word < 128; word++)
        expect_register(PARAMETERS + 16'(4 * word), program_image[word], 32'hffff_ffff);
      expect_register(STATUS, 32'h9, 32'hd);
      load_result("w_tiny", 1'b0);
      arm_map(1'b0);
      reg_write(CTRL, 32'h1);
      finish_frame(5, 1'b0);
      write_program("check");
      load_result("w_check", 1'b0);

      // a frame start while the frame is processed, which drops the rest of that frame too
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      repeat (20) @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_event(OVERRUN, 200);
      reg_write(IRQ_STATUS, 32'h2);
      finish_frame(6, 1'b0);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);

      // a frame start at the edge after the last sample of a frame, while that sample is still written
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      send_frame(1, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_event(OVERRUN, 200);
      reg_write(IRQ_STATUS, 32'h2);
      finish_frame(7, 1'b0);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);

      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(8, 1'b0);
      expect_register(ERROR_INFO, 32'h400, 32'h700);
      status_after_last_sample();
    endtask

    // The stream pauses before the last sample of a frame, and back-to-back STATUS reads begin. The last
    // sample comes two clk edges later in each frame than in the one before. Reads are taken 11 to 13
    // cycles apart, so over seven frames one of them falls in any two cycles after the last sample. A core
    // reset drops each stored frame but the last, which RUN then starts.
    task automatic status_after_last_sample();
      logic [31:0] status;
      longint base;
      int phase;
      int tries;
      int counts [3];
      counts = '{0, 0, 0};
      reg_write(CTRL, 32'h0);
      settle_phase();
      base = clk_count;
      for (int frame = 0; frame < STATUS_FRAMES; frame++) begin
        send_frame(0, ROUND_ROBIN, 0, SAMPLES - 1, TAMPER_NONE, -1, 0);
        wait_alignment(base, 0);
        phase = 0;
        fork
          begin
            repeat (STATUS_LEAD + 2 * frame) @(posedge clk);
            send_frame(0, ROUND_ROBIN, SAMPLES - 1, SAMPLES, TAMPER_NONE, -1, 0);
          end
          for (int read = 0; read < STATUS_READS; read++) begin
            reg_read(STATUS, status);
            case (status[3:0])
              4'h2: check(phase == 0, $sformatf("STATUS reads INGEST again after the last sample, read %0d of frame %0d", read, frame));
              4'h1: begin
                check(phase <= 1, $sformatf("STATUS reads BUSY alone after WAITING, read %0d of frame %0d", read, frame));
                phase = 1;
              end
              4'h9: phase = 2;
              4'h0:
                fail($sformatf("STATUS reads BUSY, INGEST, PROCESSING and WAITING all 0 after the last sample of a frame, read %0d of frame %0d (last sample %0d clk edges after the first read was requested)",
                               read, frame, STATUS_LEAD + 2 * frame));
              default:
                fail($sformatf("STATUS[3:0] reads %h around the last sample of a frame, read %0d of frame %0d",
                               status[3:0], read, frame));
            endcase
            counts[phase] = counts[phase] + 1;
          end
        join
        check(phase == 2, $sformatf("STATUS.WAITING is clear after the last read of frame %0d", frame));
        if (frame < STATUS_FRAMES - 1) begin
          core_reset(50.0);
          reg_read_retry(STATUS, status, tries);
          check(status[3:0] == 4'h0, "STATUS shows a frame after the core reset");
        end
      end
      $display("note: STATUS around the last sample of %0d frames: %0d reads INGEST, %0d BUSY alone, %0d BUSY and WAITING",
               STATUS_FRAMES, counts[0], counts[1], counts[2]);
      check(counts[1] > 0, "no STATUS read fell between the last sample and the store");
      set_clocks(0);

      // the last frame is processed as usual, with BUSY set until its last beat
      arm_map(1'b0);
      reg_write(CTRL, 32'h1);
      while (!map_done) begin
        reg_read(STATUS, status);
        if (!map_done && status[3:0] != 4'h5 && status[3:0] != 4'h9)
          fail($sformatf("STATUS[3:0] reads %h while a frame is processed", status[3:0]));
      end
      finish_frame(1, 1'b0);
    endtask

    // one transfer to the clk domain cut by rst_n after delay half cycles of hclk
    task automatic core_reset_in_transfer(input int delay, input int word, inout logic [31:0] memory_word);
      logic [31:0] data;
      logic [31:0] fresh;
      logic error;
      int waits;
      int tries;
      bit write;
      write = delay[0];
      fresh = 32'h5a00_0000 | 32'(delay << 8) | 32'(word);
      @(posedge hclk);
      bus_immediate = 1'b1;
      fork
        bus_transfer(write, PARAMETERS + 16'(4 * word), fresh, WORD, NONSEQ, data, error, waits);
        begin
          #(hclk_period * (0.4 + 0.5 * delay));
          rst_n = 1'b0;
          #(60.0);
          rst_n = 1'b1;
        end
      join
      if (!error && !write)
        check(data === memory_word, $sformatf("read cut by rst_n answered OKAY with %08h, expected %08h",
                                              data, memory_word));

      // an access in the first hclk cycle after rst_n rises
      @(posedge hclk);
      reg_read_retry(PARAMETERS + 16'(4 * word), data, tries);
      check(tries <= 16, $sformatf("the bus refused the core for %0d tries after rst_n rose", tries));
      if (write && !error)
        check(data === fresh, "a write that got OKAY across rst_n was lost");
      else if (write)
        check(data === fresh || data === memory_word, $sformatf("word %0d reads %08h after a cut write", word, data));
      else
        check(data === memory_word, "a read cut by rst_n changed the memory");
      memory_word = data;
    endtask

    // rst_n for exactly 50 ns at 0.5 ns steps across the handshake of a transfer. Each transfer starts
    // eight idle cycles after the last, so that its request rises at the edge after its address phase.
    task automatic core_reset_sweep(input int setting);
      logic [31:0] data;
      logic [31:0] fresh;
      logic [31:0] words [32];
      logic error;
      int waits;
      int tries;
      int word;
      real start;
      real fall;
      real reply;
      int errors;
      int late;
      int performed;
      int dropped;
      int answered;
      int steps;
      set_clocks(setting);
      for (int index = 0; index < 32; index++)
        reg_read(PARAMETERS + 16'(4 * (96 + index)), words[index]);

      // A read of CTRL, which holds 1, over the last three hclk cycles of its data phase. It answers ERROR,
      // or OKAY with the value from before the reset, also where the reset falls before the answer. The
      // flag sets two hclk edges after rst_n falls, so an acknowledge that has reached the first stage of
      // its synchronizer by then still completes, and only a reset before that gives ERROR.
      reg_write_retry(CTRL, 32'h1);
      repeat (8) @(posedge hclk);
      bus_immediate = 1'b1;
      bus_transfer(1'b0, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
      check(!error && data[0] === 1'b1, "CTRL did not read back 1");
      start = hclk_period * (waits - 2.5);
      errors = 0;
      late = 0;
      for (int step = 0; step < 80; step++) begin
        repeat (8) @(posedge hclk);
        bus_immediate = 1'b1;
        fork
          begin
            bus_transfer(1'b0, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
            reply = $realtime;
          end
          begin
            @(posedge hclk);
            #(start + 0.5 * step);
            fall = $realtime;
            rst_n = 1'b0;
            #(50.0);
            rst_n = 1'b1;
          end
        join
        if (error) begin
          errors = errors + 1;
        end else begin
          check(data[0] === 1'b1, $sformatf("a read of CTRL cut by rst_n answered OKAY with %08h", data));
          if (reply > fall)
            late = late + 1;
        end
        @(posedge hclk);
        reg_write_retry(CTRL, 32'h1);
      end
      $display("note: rst_n sweep of a read at clock setting %0d: %0d ERROR, %0d OKAY after rst_n fell",
               setting, errors, late);
      check(errors > 0 && late > 0, "the rst_n sweep of a read never crossed the edge at which the bus side sees the reset");

      // a write of CTRL cut in the hclk cycle after its request rises, before the clk half can see it
      for (int step = 0; step < 25; step++) begin
        repeat (8) @(posedge hclk);
        bus_immediate = 1'b1;
        fork
          bus_transfer(1'b1, CTRL, 32'h1, WORD, NONSEQ, data, error, waits);
          begin
            repeat (2) @(posedge hclk);
            #(0.3 + 0.5 * step);
            rst_n = 1'b0;
            #(50.0);
            rst_n = 1'b1;
          end
        join
        check(error, "a write of CTRL cut by rst_n in the cycle after its request got OKAY");
        @(posedge hclk);
        reg_read_retry(CTRL, data, tries);
        check(data[0] === 1'b0, "a write of CTRL cut by rst_n before the clk half saw it was performed after the reset");
        repeat (20) @(posedge hclk);
        expect_register(CTRL, 32'h0, 32'h1);
      end

      // A parameter write cut at every point from its request to the end of its data phase. A write that
      // got ERROR may have been performed, and one that got OKAY must have been. Neither may land later.
      repeat (8) @(posedge hclk);
      bus_immediate = 1'b1;
      bus_transfer(1'b1, PARAMETERS + 16'(4 * 96), words[0], WORD, NONSEQ, data, error, waits);
      check(!error, "a parameter write got ERROR");
      steps = int'(2.0 * hclk_period * waits);
      performed = 0;
      dropped = 0;
      answered = 0;
      for (int step = 0; step < steps; step++) begin
        word = step % 32;
        fresh = 32'h3c00_0000 | 32'(setting << 16) | 32'(step << 4) | 32'(word[3:0]);
        repeat (8) @(posedge hclk);
        bus_immediate = 1'b1;
        fork
          bus_transfer(1'b1, PARAMETERS + 16'(4 * (96 + word)), fresh, WORD, NONSEQ, data, error, waits);
          begin
            repeat (2) @(posedge hclk);
            #(0.3 + 0.5 * step);
            rst_n = 1'b0;
            #(50.0);
            rst_n = 1'b1;
          end
        join
        @(posedge hclk);
        reg_read_retry(PARAMETERS + 16'(4 * (96 + word)), data, tries);
        if (!error) begin
          check(data === fresh, "a parameter write that got OKAY across rst_n is missing");
          answered = answered + 1;
        end else if (data === fresh) begin
          performed = performed + 1;
        end else if (data === words[word]) begin
          dropped = dropped + 1;
        end else begin
          fail($sformatf("word %0d reads %08h after a write of %08h cut by rst_n", 96 + word, data, fresh));
        end
        words[word] = data;
        repeat (20) @(posedge hclk);
        expect_register(PARAMETERS + 16'(4 * (96 + word)), data, 32'hffff_ffff);
      end
      for (int index = 0; index < 32; index++)
        expect_register(PARAMETERS + 16'(4 * (96 + index)), words[index], 32'hffff_ffff);
      $display("note: rst_n sweep of a write at clock setting %0d: %0d OKAY, %0d ERROR and performed, %0d ERROR and dropped",
               setting, answered, performed, dropped);
      check(answered > 0 && performed > 0 && dropped > 0,
            "the rst_n sweep of a write missed one of its three outcomes");
      expect_register(CTRL, 32'h0, 32'h1);
      set_clocks(0);
    endtask

    // The core-reset flag sets two or three hclk edges after rst_n falls, and clears one clk and four hclk
    // edges after the clk domain leaves reset at the second clk edge after rst_n rises.
    task automatic core_reset_flag_timing(input int setting);
      logic [31:0] data;
      logic error;
      int waits;
      int tries;
      int edges;
      int third_edge;
      int fourth_edge;
      real fall;
      string outcome;
      set_clocks(setting);

      // A parameter read waits when rst_n falls, at 25 points over the cycle after its request rises. The
      // clk half is reset before it can answer, so the flag alone ends the read, and its ERROR response
      // starts at the edge after the flag is set.
      third_edge = 0;
      fourth_edge = 0;
      for (int step = 0; step < 25; step++) begin
        repeat (8) @(posedge hclk);
        bus_immediate = 1'b1;
        fork
          bus_transfer(1'b0, PARAMETERS + 16'(4 * (96 + step)), 32'h0, WORD, NONSEQ, data, error, waits);
          begin
            repeat (2) @(posedge hclk);
            #(0.3 + 0.5 * step);
            fall = $realtime;
            rst_n = 1'b0;
            edges = 0;
            do begin
              @(posedge hclk);
              edges = edges + 1;
              @(negedge hclk);
            end while (!(hresp && !hreadyout) && edges < 8);
            if ($realtime < fall + 50.0)
              #(fall + 50.0 - $realtime);
            rst_n = 1'b1;
          end
        join
        check(error, "a read that waited when rst_n fell got OKAY");
        check(edges == 3 || edges == 4,
              $sformatf("a read that waited when rst_n fell got its ERROR at the hclk edge %0d after the fall, expected the third or fourth", edges));
        if (edges == 3)
          third_edge = third_edge + 1;
        else
          fourth_edge = fourth_edge + 1;
        @(posedge hclk);
        reg_read_retry(CTRL, data, tries);
      end

      // A read of CTRL whose address phase is at the hclk edge k after the first clk edge out of reset. Up
      // to the second it meets the flag and gets ERROR, from the fourth on the flag is clear. At the third
      // the flag clears within its first data cycle, so either answer is allowed.
      for (int k = 2; k <= 7; k++) begin
        repeat (8) @(posedge hclk);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        #(50.0 + 0.37 * k + 1.3 * setting);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        repeat (k - 1) @(posedge hclk);
        bus_immediate = 1'b1;
        bus_transfer(1'b0, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
        if (k == 2)
          check(error, "a read whose address phase was at the second hclk edge after the clk domain left reset got OKAY, the flag must still be set");
        if (k >= 4)
          check(!error && data[0] === 1'b0,
                $sformatf("a read whose address phase was at hclk edge %0d after the clk domain left reset got ERROR or %08h", k, data));
        if (k == 3) begin
          outcome = "OKAY";
          if (error)
            outcome = "ERROR";
          $display("note: core-reset flag at clock setting %0d: ERROR began at the third hclk edge after rst_n fell at %0d of 25 points and at the fourth at %0d, a read at the third edge after release got %s",
                   setting, third_edge, fourth_edge, outcome);
        end
        @(posedge hclk);
        reg_read_retry(CTRL, data, tries);
      end
      set_clocks(0);
    endtask

    task automatic test_core_reset();
      logic [31:0] data;
      logic [31:0] pattern [32];
      logic irq_value;
      int tries;
      logic error;
      int waits;
      start_up();
      set_up("check");
      for (int word = 0; word < 32; word++) begin
        pattern[word] = 32'hc0de_0000 | 32'(word * 977);
        reg_write(PARAMETERS + 16'(4 * (96 + word)), pattern[word]);
      end

      // an event that the core reset must keep
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, 40, TAMPER_ADD_CHIRP, 20, 0);
      wait_event(FORMAT_ERROR, 200);

      // rst_n in mid-ingest, with bus traffic while the core is in reset
      samples_sent = 0;
      fork
        begin
          @(posedge clk);
          send_frame(0, ROUND_ROBIN, 0, 3600, TAMPER_NONE, -1, 0);
        end
        begin
          wait (samples_sent >= 3000);
          @(posedge clk);
          #1;
          rst_n = 1'b0;
          @(posedge hclk);
          expect_register(IRQ_STATUS, 32'h4, 32'hf);
          expect_register(IRQ_ENABLE, 32'hf, 32'hf);
          expect_error(1'b0, CTRL, WORD);
          expect_error(1'b1, PARAMETERS, WORD);
          sample_irq(irq_value);
          check(irq_value, "irq fell during the core reset");
          rst_n = 1'b1;
        end
      join
      @(posedge hclk);
      reg_read_retry(CTRL, data, tries);
      check(data[0] === 1'b0, "CTRL.RUN survived the core reset");
      expect_register(FRAME_COUNT, 0, 32'hffff);
      expect_register(ERROR_INFO, 0, 32'h73f);
      expect_register(IRQ_STATUS, 32'h4, 32'hf);
      wait_idle();

      // Frame starts at the first and second clk edges after rst_n rises are dropped, and the one at the
      // third edge starts the frame. A frame started one or two edges early would end short at the third.
      load_result("w_check", 1'b0);
      arm_map(1'b0);
      core_reset(63.7);
      fork
        begin
          adc_valid = 1'b1;
          adc_frame_start = 1'b1;
          adc_channel = 2'd1;
          adc_data = 32'h8000_7fff;
          @(posedge clk);
          @(posedge clk);
          send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
        end
        begin
          @(posedge hclk);
          bus_immediate = 1'b1;
          bus_transfer(1'b0, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
          check(error || data[0] === 1'b0, "CTRL reads wrong in the first cycle after rst_n rose");
          reg_write_retry(CTRL, 32'h1);
        end
      join
      finish_frame(1, 1'b0);
      reg_read(ERROR_INFO, data);
      check(data[10:8] == 3'b000, $sformatf("a frame start at the first or second clk edge after rst_n rose was taken (ERROR_INFO %08h)", data));

      // rst_n in each phase of a bus transfer, which also clears the statistics
      for (int delay = 0; delay < 24; delay++)
        core_reset_in_transfer(delay, 96 + delay % 32, pattern[delay % 32]);
      for (int word = 0; word < 32; word++)
        expect_register(PARAMETERS + 16'(4 * (96 + word)), pattern[word], 32'hffff_ffff);
      expect_register(IRQ_ENABLE, 32'hf, 32'hf);
      expect_register(IRQ_STATUS, 32'h4, 32'hf);
      expect_register(FRAME_COUNT, 0, 32'hffff);
      expect_register(CTRL, 0, 32'h1);
      check_statistics_clear();

      // rst_n at fine steps across the bridge's handshake, at each clock setting
      for (int setting = 0; setting < 3; setting++)
        core_reset_sweep(setting);
      expect_register(IRQ_STATUS, 32'h4, 32'hf);
      for (int setting = 0; setting < 3; setting++)
        core_reset_flag_timing(setting);
      expect_register(IRQ_STATUS, 32'h4, 32'hf);

      // rst_n in the first range pass
      write_program("standard");
      reg_write(CTRL, 32'h1);
      map_armed = 1'b0;
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      repeat (3000) @(posedge clk);
      core_reset(80.0);
      @(posedge hclk);
      reg_read_retry(FRAME_COUNT, data, tries);
      check(data[15:0] == 0, "FRAME_COUNT is not zero after the core reset");
      wait_idle();
      expect_register(IRQ_STATUS, 32'h4, 32'hf);

      // rst_n in mid-map, with backpressure
      write_program("check");
      reg_write(CTRL, 32'h1);
      arm_map(1'b0);
      ready_mode = READY_RANDOM;
      @(posedge clk);
      send_frame(0, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      for (int cycle = 0; map_index < 1000; cycle++) begin
        check(cycle < 20 * cube_bound, "the map never reached beat 1000");
        @(posedge clk);
      end
      core_reset(70.0);
      map_armed = 1'b0;
      ready_mode = READY_HIGH;
      check(!map_done, "map_last came on a map cut by rst_n");
      @(posedge hclk);
      reg_read_retry(FRAME_COUNT, data, tries);
      check(data[15:0] == 0, "FRAME_COUNT is not zero after the core reset");
      check_statistics_clear();
      expect_register(IRQ_STATUS, 32'h4, 32'hf);

      // a full frame afterwards
      write_program("standard");
      reg_write(CTRL, 32'h1);
      load_result("w_standard", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(1, 1'b1);
    endtask

    // hresetn after delay half cycles of a transfer, then an access in the first cycle after it
    task automatic bus_reset_in_transfer(input int delay, input bit write, input logic [15:0] address,
                                         input logic [31:0] fresh, input logic [15:0] next_address,
                                         input logic [31:0] next_wanted, output logic [31:0] data,
                                         output logic error);
      logic [31:0] next_data;
      logic next_error;
      int waits;
      @(posedge hclk);
      bus_immediate = 1'b1;
      fork
        bus_transfer(write, address, fresh, WORD, NONSEQ, data, error, waits);
        begin
          #(hclk_period * (0.3 + 0.5 * delay));
          hresetn = 1'b0;
        end
      join
      repeat (2) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      bus_immediate = 1'b1;
      bus_transfer(1'b0, next_address, 32'h0, WORD, NONSEQ, next_data, next_error, waits);
      check(!next_error, "the first access after hresetn got ERROR");
      check(next_data === next_wanted,
            $sformatf("the first read after hresetn gave %08h, expected %08h", next_data, next_wanted));
    endtask

    // A transfer driven here rather than by the bus master, so that hresetn can cut it. hresetn falls
    // offset ns after the edge at which the request rises and stays low across exactly the given number
    // of rising hclk edges, and a read is taken in the first hclk cycle after it rises. That read goes to
    // the clk domain and must wait at least three cycles.
    task automatic cut_by_bus_reset(input bit write, input logic [15:0] address, input logic [31:0] fresh,
                                    input real offset, input int edges, input logic [15:0] next_address,
                                    output logic [31:0] next_data, output logic next_error, output bit ended,
                                    output int next_waits);
      int waits;
      bit taken;
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      haddr = address;
      htrans = NONSEQ;
      hwrite = write;
      hsize = WORD;
      @(negedge hclk);
      check(hready, "the slave was busy before a transfer of the hresetn sweep");
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      if (write)
        hwdata = fresh;

      // the request rises at the next edge
      @(posedge hclk);
      #(offset);
      ended = hreadyout;
      hresetn = 1'b0;
      repeat (edges) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      hsel = 1'b1;
      haddr = next_address;
      htrans = NONSEQ;
      hwrite = 1'b0;
      @(negedge hclk);
      check(hready, "the slave did not take a transfer in the first cycle after hresetn");
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = IDLE;
      waits = 0;
      next_waits = 0;
      taken = 1'b0;
      while (!taken) begin
        @(negedge hclk);
        next_data = hrdata;
        next_error = hresp;
        taken = hready;
        waits = waits + 1;
        if (!hready)
          next_waits = next_waits + 1;
        check(waits < 400, "the read after hresetn never completed");
      end
      check(next_waits >= 3, $sformatf("the read in the first cycle after hresetn waited only %0d cycles", next_waits));
      @(posedge hclk);
    endtask

    // A read of ID, then a read of a word that holds another value, and a write of a word, then a read of
    // the same word, from the request to the last cycle of the data phase. Each transfer starts eight idle
    // cycles after the last, so that its request rises at the edge after its address phase.
    task automatic bus_reset_sweep(input int setting);
      logic [31:0] data;
      logic [31:0] fresh;
      logic error;
      int waits;
      int steps;
      int word;
      int landed;
      int dropped;
      int ended;
      bit over;
      landed = 0;
      dropped = 0;
      ended = 0;
      set_clocks(setting);
      repeat (8) @(posedge hclk);
      bus_immediate = 1'b1;
      bus_transfer(1'b0, ID, 32'h0, WORD, NONSEQ, data, error, waits);
      steps = int'(2.0 * hclk_period * (waits - 1));
      for (int step = 0; step < steps; step++) begin
        word = (5 * step + setting) % 64;
        repeat (8) @(posedge hclk);
        cut_by_bus_reset(1'b0, ID, 32'h0, 0.3 + 0.5 * step, 1, PARAMETERS + 16'(4 * (64 + word)), data, error, over,
                         waits);
        ended = ended + int'(over);
        check(!error && data === shadow[word],
              $sformatf("read of word %0d after a read cut by hresetn %.1f ns after its request gave %08h, ERROR %b",
                        word, 0.3 + 0.5 * step, data, error));

        word = (11 * step + 3 + setting) % 64;
        fresh = 32'h5e00_0001 | 32'(setting << 16) | 32'(step << 8);
        repeat (8) @(posedge hclk);
        cut_by_bus_reset(1'b1, PARAMETERS + 16'(4 * (64 + word)), fresh, 0.3 + 0.5 * step, 1,
                         PARAMETERS + 16'(4 * (64 + word)), data, error, over, waits);
        ended = ended + int'(over);
        check(!error, "the read after a write cut by hresetn got ERROR");
        if (data === fresh)
          landed = landed + 1;
        else if (data === shadow[word])
          dropped = dropped + 1;
        else
          fail($sformatf("word %0d reads %08h after a write of %08h cut by hresetn %.1f ns after its request",
                         word, data, fresh, 0.3 + 0.5 * step));
        shadow[word] = data;

        // a write performed late or at another address shows here
        repeat (20) @(posedge hclk);
        expect_register(PARAMETERS + 16'(4 * (64 + word)), data, 32'hffff_ffff);
        expect_register(CTRL, 32'h0, 32'h1);
      end
      for (int index = 0; index < 64; index++)
        expect_register(PARAMETERS + 16'(4 * (64 + index)), shadow[index], 32'hffff_ffff);
      $display("note: hresetn sweep at clock setting %0d: %0d points, %0d cut writes performed, %0d dropped, %0d transfers ended first",
               setting, steps, landed, dropped, ended);
      check(landed > 0 && dropped > 0, "the hresetn sweep never crossed the edge at which the clk half takes a request");
      set_clocks(0);
    endtask

    // A parameter read of word A cut by hresetn across one, two or three hclk edges, from the edge after its
    // address phase to the end of its data phase, then a read of word B in the first cycle after. B must not
    // take the acknowledge of A, which the clk half may still be serving.
    task automatic bus_reset_read_sweep(input int setting);
      logic [31:0] data;
      logic error;
      int waits;
      int steps;
      int word;
      int other;
      int ended;
      int shortest;
      int longest;
      bit over;
      set_clocks(setting);
      for (int index = 0; index < 64; index++) begin
        shadow[index] = 32'ha5a5_0000 | 32'(index * 257) | 32'(setting << 14);
        reg_write(PARAMETERS + 16'(4 * (64 + index)), shadow[index]);
      end
      repeat (8) @(posedge hclk);
      bus_immediate = 1'b1;
      bus_transfer(1'b0, PARAMETERS + 16'(4 * 64), 32'h0, WORD, NONSEQ, data, error, waits);
      steps = int'(2.0 * hclk_period * waits);
      for (int edges = 1; edges <= 3; edges++) begin
        ended = 0;
        shortest = 1000;
        longest = 0;
        for (int step = 0; step < steps; step++) begin
          word = (7 * step + 13 * edges + setting) % 64;
          other = (word + 1 + step % 63) % 64;
          repeat (8) @(posedge hclk);
          cut_by_bus_reset(1'b0, PARAMETERS + 16'(4 * (64 + word)), 32'h0, 0.3 + 0.5 * step, edges,
                           PARAMETERS + 16'(4 * (64 + other)), data, error, over, waits);
          check(!error && data === shadow[other],
                $sformatf("read of word %0d after a read of word %0d cut by hresetn for %0d edges %.1f ns after its request gave %08h, ERROR %b, expected %08h",
                          other, word, edges, 0.3 + 0.5 * step, data, error, shadow[other]));
          ended = ended + int'(over);
          shortest = (waits < shortest) ? waits : shortest;
          longest = (waits > longest) ? waits : longest;
        end
        $display("note: %0d-edge hresetn in a parameter read at clock setting %0d: %0d points, %0d reads had ended, %0d cut, the next read waited %0d to %0d cycles",
                 edges, setting, steps, ended, steps - ended, shortest, longest);
        check(ended > 0 && ended < steps, "the hresetn sweep of a parameter read never crossed the end of its data phase");
      end
      for (int index = 0; index < 64; index++)
        expect_register(PARAMETERS + 16'(4 * (64 + index)), shadow[index], 32'hffff_ffff);
      set_clocks(0);
    endtask

    task automatic test_bus_reset();
      logic [31:0] data;
      logic [31:0] fresh;
      logic error;
      int word;
      int other;
      start_up();
      set_up("check");
      for (int index = 0; index < 64; index++) begin
        shadow[index] = 32'hb0b0_0000 | 32'(index * 131);
        reg_write(PARAMETERS + 16'(4 * (64 + index)), shadow[index]);
      end

      // each phase of a read and a write while idle
      for (int delay = 0; delay < 36; delay++) begin
        word = (delay * 7) % 64;
        other = (word + 29) % 64;
        fresh = 32'h0f00_0000 | 32'(delay << 8);
        bus_reset_in_transfer(delay / 2, delay[0], PARAMETERS + 16'(4 * (64 + word)), fresh,
                              PARAMETERS + 16'(4 * (64 + other)), shadow[other], data, error);
        expect_register(IRQ_ENABLE, 32'h0, 32'hf);
        reg_read(PARAMETERS + 16'(4 * (64 + word)), data);
        if (delay[0])
          check(data === shadow[word] || data === fresh, $sformatf("word %0d reads %08h after a cut write", word, data));
        else
          check(data === shadow[word], "a read cut by hresetn changed the memory");
        shadow[word] = data;

        // a replayed write would show here
        fresh = ~fresh;
        reg_write(PARAMETERS + 16'(4 * (64 + word)), fresh);
        expect_register(PARAMETERS + 16'(4 * (64 + word)), fresh, 32'hffff_ffff);
        shadow[word] = fresh;
      end

      // hresetn for one edge at every point of the first 40 ns of a request, at each clock setting
      reg_write(CTRL, 32'h0);
      for (int setting = 0; setting < 3; setting++)
        bus_reset_sweep(setting);
      for (int setting = 0; setting < 3; setting++)
        bus_reset_read_sweep(setting);

      // hresetn while the core takes and processes a frame
      reg_write(CTRL, 32'h1);
      load_result("w_check", 1'b0);
      arm_map(1'b0);
      fork
        begin
          @(posedge clk);
          send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 3);
        end
        begin
          for (int pulse = 0; !map_done; pulse++) begin
            check(pulse < 2000, "the map never ended");
            case (pulse % 3)
              0: bus_reset_in_transfer(pulse % 13, 1'b0, ID, 32'h0, ERROR_INFO, 32'h0, data, error);
              1: bus_reset_in_transfer(pulse % 11, 1'b1, CTRL, 32'h1, ERROR_INFO, 32'h0, data, error);
              default: bus_reset_in_transfer(pulse % 17, 1'b0, ERROR_INFO, 32'h0, CTRL, 32'h1, data, error);
            endcase
            repeat (20 + bench_random(200)) @(posedge hclk);
          end
        end
      join
      wait_map_done(cube_bound);
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(FRAME_COUNT, data);
        if (data[15:0] == 1)
          break;
        repeat (8) @(posedge hclk);
      end
      check(data[15:0] == 1, "the frame did not complete across bus resets");
      expect_register(CTRL, 32'h1, 32'h1);
      wait_idle();
      check_statistics(1'b0);
    endtask

    // writes IRQ_STATUS and checks that irq is high in the data phase and low in the cycle after it
    task automatic clear_and_watch_irq(input logic [31:0] bits);
      bit taken;
      #1;
      hsel = 1'b1;
      haddr = IRQ_STATUS;
      htrans = NONSEQ;
      hwrite = 1'b1;
      hsize = WORD;
      taken = 1'b0;
      while (!taken) begin
        @(negedge hclk);
        taken = hready;
        @(posedge hclk);
      end
      #1;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hwdata = bits;
      @(negedge hclk);
      check(hreadyout && !hresp, "IRQ_STATUS write has a wait state or an ERROR");
      check(irq, "irq is low before the clearing write completes");
      @(posedge hclk);
      @(negedge hclk);
      check(!irq, "irq is still high in the cycle after the clearing write");
      @(posedge hclk);
    endtask

    // leaves one event of the kind in IRQ_STATUS and clears it, so that its toggle in the design flips once
    task automatic raise_event(input int kind);
      case (kind)
        FRAME_DONE: begin
          write_program("tiny");
          load_result("w_tiny", 1'b0);
          arm_map(1'b0);
          reg_write(CTRL, 32'h1);
          @(posedge clk);
          send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
          wait_map_done(cube_bound);
        end
        OVERRUN: begin
          reg_write(CTRL, 32'h0);
          map_armed = 1'b0;
          @(posedge clk);
          send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
          wait_busy();
          @(posedge clk);
          send_frame(1, ROUND_ROBIN, 0, 64, TAMPER_NONE, -1, 0);
        end
        FORMAT_ERROR: begin
          @(posedge clk);
          send_frame(1, ROUND_ROBIN, 0, 40, TAMPER_ADD_CHIRP, 20, 0);
        end
        default: begin
          for (int word = 0; word < 8; word++)
            reg_write(PARAMETERS + 16'(4 * word), bad_images[word]);
          reg_write(CTRL, 32'h1);
          map_armed = 1'b0;
          @(posedge clk);
          send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
        end
      endcase
      wait_event(kind, 400);
      if (kind != OVERRUN)
        wait_idle();
      expect_register(IRQ_STATUS, 32'(1 << kind), 32'hf);
      reg_write(IRQ_STATUS, 32'hf);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);
    endtask

    // hresetn falls offset ns after an hclk edge, stays low across the given number of rising edges and
    // rises 1 ns after the last of them
    task automatic bus_reset_pulse(input real offset, input int edges);
      @(posedge hclk);
      #(offset);
      hresetn = 1'b0;
      repeat (edges) @(posedge hclk);
      #1;
      hresetn = 1'b1;
    endtask

    task automatic expect_no_event(input string what);
      logic [31:0] status;
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(negedge hclk);
        if (irq !== 1'b0)
          fail($sformatf("irq rose %0d hclk cycles after %s", cycle, what));
      end
      reg_read(IRQ_STATUS, status);
      if (status[3:0] !== 4'h0)
        fail($sformatf("IRQ_STATUS reads %h after %s", status[3:0], what));
    endtask

    // A reset of one domain alone while one event kind has flipped its toggle an odd number of times. After
    // a core reset every toggle is back at 0, so the event is raised again before the longer pulse.
    task automatic reset_without_event(input int setting);
      string name;
      set_clocks(setting);
      reg_write(IRQ_ENABLE, 32'hf);
      for (int kind = 0; kind < 4; kind++) begin
        name = $sformatf("one event of kind %0d at clock setting %0d", kind, setting);
        raise_event(kind);
        bus_reset_pulse(1.1 + 2.3 * kind + 1.7 * setting, 1);
        fork
          reg_write(IRQ_ENABLE, 32'hf);
          expect_no_event({"hresetn across one edge with ", name});
        join
        bus_reset_pulse(9.7 - 2.3 * kind + 0.6 * setting, 4);
        fork
          reg_write(IRQ_ENABLE, 32'hf);
          expect_no_event({"hresetn across four edges with ", name});
        join
        core_reset(50.0);
        expect_no_event({"rst_n for 50 ns with ", name});
        expect_register(IRQ_ENABLE, 32'hf, 32'hf);
        raise_event(kind);
        core_reset(317.0 + 3.1 * kind);
        expect_no_event({"rst_n for 317 ns or more with ", name});
      end
      set_clocks(0);
    endtask

    // the sweep must put its first sample at every alignment, with no edge near one of hclk
    function automatic void check_alignments(real offsets [5], string what);
      bit [4:0] seen;
      real spare;
      string list;
      seen = '0;
      list = "";
      for (int alignment = 0; alignment < 5; alignment++) begin
        spare = offsets[alignment] - 1.25 * $floor(offsets[alignment] / 1.25);
        if (spare < 0.4 || spare > 0.85)
          fail($sformatf("%s: a clk edge %.3f ns after an hclk edge is too close to an edge of hclk",
                         what, offsets[alignment]));
        seen[int'($floor(offsets[alignment] / 2.5))] = 1'b1;
        list = {list, $sformatf(" %.2f", offsets[alignment])};
      end
      if (seen != 5'b11111)
        fail($sformatf("%s did not take all five alignments of clk to hclk:%s ns", what, list));
      $display("note: %s at clk edges%s ns after an hclk edge", what, list);
    endfunction

    // Format errors in adjacent clk cycles: a frame start inside a frame (short frame), then a chirp start
    // on the next sample, the second of the new frame. They must set IRQ_STATUS[2], and the later cause
    // stays in ERROR_INFO.
    task automatic format_error_pairs();
      real offsets [5];
      real offset;
      longint base;
      logic [31:0] status;
      settle_phase();
      base = clk_count;
      for (int alignment = 0; alignment < 5; alignment++) begin
        wait_alignment(base, alignment);
        drive_sample(2'd0, 1'b0, 1'b1, offset);
        for (int channel = 1; channel < 4; channel++)
          drive_sample(2'(channel), 1'b0, 1'b0, offset);
        drive_sample(2'd0, 1'b0, 1'b1, offsets[alignment]);
        drive_sample(2'd1, 1'b1, 1'b0, offset);
        repeat (12) @(posedge hclk);
        reg_read(IRQ_STATUS, status);
        if (!status[FORMAT_ERROR])
          fail($sformatf("IRQ_STATUS[2] is clear after format errors in adjacent clk cycles, alignment %0d of 5 (short frame taken %.2f ns after an hclk edge)",
                         alignment, offsets[alignment]));
        expect_register(ERROR_INFO, 32'h200, 32'h700);
        reg_write(IRQ_STATUS, 32'h4);
        expect_register(IRQ_STATUS, 32'h0, 32'h4);
      end
      check_alignments(offsets, "format error pairs");
      set_clocks(0);
    endtask

    // Frame starts on two adjacent samples while a stored frame waits, each an overrun. They must set
    // IRQ_STATUS[1].
    task automatic overrun_pairs();
      real offsets [5];
      real offset;
      longint base;
      logic [31:0] status;
      settle_phase();
      base = clk_count;
      for (int alignment = 0; alignment < 5; alignment++) begin
        wait_alignment(base, alignment);
        drive_sample(2'd0, 1'b0, 1'b1, offsets[alignment]);
        drive_sample(2'd0, 1'b0, 1'b1, offset);
        repeat (12) @(posedge hclk);
        reg_read(IRQ_STATUS, status);
        if (!status[OVERRUN])
          fail($sformatf("IRQ_STATUS[1] is clear after overruns in adjacent clk cycles, alignment %0d of 5 (first frame start taken %.2f ns after an hclk edge)",
                         alignment, offsets[alignment]));
        reg_write(IRQ_STATUS, 32'h2);
        expect_register(IRQ_STATUS, 32'h0, 32'h2);
      end
      check_alignments(offsets, "overrun pairs");
      set_clocks(0);
    endtask

    task automatic test_irq();
      logic irq_value;
      start_up();
      load_bad_programs();

      // no event from a reset of one domain alone, at each clock setting
      for (int setting = 0; setting < 3; setting++)
        reset_without_event(setting);
      $display("note: no event after resets of one domain with each event kind pending an odd number of times");

      // the checks below start from a fresh reset with the memories still loaded
      start_up();
      for (int word = 0; word < 8; word++)
        reg_write(PARAMETERS + 16'(4 * word), bad_images[word]);
      reg_write(IRQ_ENABLE, 32'h0);
      irq_must_be_low = 1'b1;
      format_error_pairs();

      // events while disabled set status only
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, 40, TAMPER_ADD_CHIRP, 20, 0);
      wait_event(FORMAT_ERROR, 200);

      map_armed = 1'b0;
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_busy();

      // a stored frame that waits for RUN leaves the memories open
      expect_register(STATUS, 32'h9, 32'hd);
      expect_register(PARAMETERS + 16'h8, bad_images[2], 32'hffff_ffff);
      reg_write(PARAMETERS + 16'h8, 32'hdead_beef);
      expect_register(PARAMETERS + 16'h8, 32'hdead_beef, 32'hffff_ffff);
      reg_write(PARAMETERS + 16'h8, bad_images[2]);
      reg_write(WINDOW + 16'h4, 32'hdead_beef);
      expect_register(WINDOW + 16'h4, 32'hdead_beef, 32'hffff_ffff);
      overrun_pairs();
      expect_register(STATUS, 32'h9, 32'hd);

      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, 64, TAMPER_NONE, -1, 0);
      wait_event(OVERRUN, 200);

      reg_write(CTRL, 32'h1);
      wait_event(PARAMETER_ERROR, 400);
      expect_register(ERROR_INFO, 32'h10, 32'h3f);
      wait_idle();
      expect_register(PARAMETERS + 16'h8, bad_images[2], 32'hffff_ffff);

      write_program("tiny");
      load_result("w_tiny", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_map_done(cube_bound);
      wait_event(FRAME_DONE, 200);
      expect_register(IRQ_STATUS, 32'hf, 32'hf);
      repeat (4) @(posedge hclk);
      irq_must_be_low = 1'b0;

      // enable masking
      reg_write(IRQ_ENABLE, 32'h4);
      repeat (2) @(posedge hclk);
      sample_irq(irq_value);
      check(irq_value, "irq did not rise when its pending event was enabled");
      reg_write(IRQ_STATUS, 32'h1);
      expect_register(IRQ_STATUS, 32'he, 32'hf);
      sample_irq(irq_value);
      check(irq_value, "clearing a disabled event dropped irq");
      clear_and_watch_irq(32'h4);
      expect_register(IRQ_STATUS, 32'ha, 32'hf);
      reg_write(IRQ_ENABLE, 32'hf);
      expect_register(IRQ_ENABLE, 32'hf, 32'hf);
      repeat (2) @(posedge hclk);
      reg_write(IRQ_STATUS, 32'h2);
      sample_irq(irq_value);
      check(irq_value, "irq fell with an enabled event still pending");
      reg_write(IRQ_STATUS, 32'h0);
      expect_register(IRQ_STATUS, 32'h8, 32'hf);
      clear_and_watch_irq(32'h8);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);

      // an enabled event
      @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, 40, TAMPER_ADD_CHIRP, 20, 0);
      wait_event(FORMAT_ERROR, 200);
      repeat (2) @(posedge hclk);
      sample_irq(irq_value);
      check(irq_value, "irq is low with an enabled event pending");
      clear_and_watch_irq(32'h4);
      reg_write(IRQ_ENABLE, 32'h0);
      expect_register(IRQ_ENABLE, 32'h0, 32'hf);
    endtask

    task automatic test_back_to_back();
      longint first_cycles;
      longint second_cycles;
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic error;
      int waits;
      int round_trip;
      int accepted;
      int refused;
      longint target;
      start_up();
      set_up("standard");
      load_result("w_standard", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);

      // the memories refuse the bus while the frame is processed
      repeat (200) @(posedge clk);
      expect_error(1'b0, PARAMETERS, WORD);
      expect_error(1'b1, PARAMETERS, WORD);
      expect_error(1'b0, WINDOW, WORD);
      expect_error(1'b1, WINDOW + 16'h3fc, WORD);
      wait_map_done(2 * cube_bound);
      first_cycles = map_done_edge - last_sample_edge;
      check(first_cycles <= cube_bound, $sformatf("the first frame took %0d cycles", first_cycles));

      // the next frame starts a few cycles after the last beat
      load_result("x_standard", 1'b0);
      arm_map(1'b0);
      repeat (4) @(posedge clk);
      send_frame(1, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_map_done(2 * cube_bound);
      second_cycles = map_done_edge - last_sample_edge;
      check(second_cycles <= cube_bound, $sformatf("the second frame took %0d cycles", second_cycles));
      wait_event(FRAME_DONE, 200);
      reg_write(IRQ_STATUS, 32'h1);
      expect_register(FRAME_COUNT, 2, 32'hffff);
      wait_idle();
      check_statistics(1'b1);
      read_program("standard");
      for (int word = 0; word < 128; word++)
        expect_register(PARAMETERS + 16'(4 * word), program_image[word], 32'hffff_ffff);

      // a bus write to set 0 around the cycle in which the frame is stored
      read_program("tiny_alt");
      new_word = program_image[0];
      write_program("tiny");
      old_word = program_image[0];
      load_result("w_tiny", 1'b0);
      load_result("w_tiny_alt", 1'b1);
      @(posedge hclk);
      bus_transfer(1'b0, PARAMETERS, 32'h0, WORD, NONSEQ, data, error, waits);
      round_trip = waits + 2;
      accepted = 0;
      refused = 0;
      for (int step = 0; step < 8; step++) begin
        arm_map(1'b1);
        frame_start_edge = 0;
        fork
          begin
            @(posedge clk);
            send_frame(0, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
          end
          begin
            wait (frame_start_edge != 0);
            target = frame_start_edge + SAMPLES - 1 - (round_trip * 5) / 4 - 4 + 2 * step;
            wait (clk_count + 1 >= target);
            @(posedge hclk);
            bus_transfer(1'b1, PARAMETERS, new_word, WORD, NONSEQ, data, error, waits);
          end
        join
        wait_map_done(cube_bound);
        wait_event(FRAME_DONE, 200);
        reg_write(IRQ_STATUS, 32'h1);
        wait_idle();
        reg_read(PARAMETERS, data);
        if (error) begin
          refused = refused + 1;
          check(data === old_word, "a refused parameter write changed the memory");
          check(match_a, "the frame used a parameter write that was refused");
        end else begin
          accepted = accepted + 1;
          check(data === new_word, "an accepted parameter write is missing");
          check(match_b, "an accepted parameter write was not seen by the frame");
        end
        reg_write(PARAMETERS, old_word);
      end
      $display("note: parameter writes near the frame store: %0d accepted, %0d refused", accepted, refused);
      check(accepted > 0 && refused > 0, "the write sweep never crossed the cycle in which the frame is stored");
      expect_register(FRAME_COUNT, 10, 32'hffff);
    endtask

    task automatic test_registers();
      logic [31:0] data;
      logic error;
      int waits;
      logic [31:0] pattern;
      logic [15:0] address;
      bit mitigation;
      start_up();

      // reset values
      expect_register(CTRL, 0, 32'h1);
      expect_register(STATUS, 0, 32'hff);
      expect_register(IRQ_STATUS, 0, 32'hf);
      expect_register(IRQ_ENABLE, 0, 32'hf);
      expect_register(FRAME_COUNT, 0, 32'hffff);
      expect_register(ERROR_INFO, 0, 32'h73f);
      expect_register(CYCLES, 0, 32'hffff_ffff);
      check_statistics_clear();
      reg_read(ID, data);
      check(data[1:0] == 2'(lanes), "ID changed");
      mitigation = data[4];
      if (!mitigation) begin
        for (int offset = 0; offset < 16; offset += 4)
          expect_register(MITIGATION + 16'(offset), 0, 32'hffff_ffff);
      end else begin
        $display("note: mitigation revision, its registers are not checked here");
      end
      for (int offset = 16'h2c; offset < 16'h100; offset += 4)
        if (offset < 16'h40 || offset >= 16'h50)
          expect_register(16'(offset), 0, 32'hffff_ffff);

      // writable bits
      reg_write(CTRL, 32'h1);
      expect_register(CTRL, 32'h1, 32'h1);
      reg_write(CTRL, 32'h0);
      expect_register(CTRL, 32'h0, 32'h1);
      reg_write(IRQ_ENABLE, 32'ha);
      expect_register(IRQ_ENABLE, 32'ha, 32'hf);
      reg_write(IRQ_ENABLE, 32'h5);
      expect_register(IRQ_ENABLE, 32'h5, 32'hf);
      reg_write(IRQ_STATUS, 32'hf);
      expect_register(IRQ_STATUS, 32'h0, 32'hf);

      // no wait state on the interrupt registers
      bus_transfer(1'b0, IRQ_ENABLE, 32'h0, WORD, NONSEQ, data, error, waits);
      check(!error && waits == 0 && data[3:0] == 4'h5, "IRQ_ENABLE read has a wait state or wrong data");
      bus_transfer(1'b1, IRQ_STATUS, 32'h0, WORD, NONSEQ, data, error, waits);
      check(!error && waits == 0, "IRQ_STATUS write has a wait state");
      bus_transfer(1'b0, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
      $display("note: a register read in the clk domain took %0d wait states", waits);

      // read-only and reserved addresses ignore writes
      for (int offset = 16'h4; offset < 16'h180; offset += 4) begin
        if (offset == 16'h8 || offset == 16'hc)
          continue;
        reg_write(16'(offset), 32'hffff_ffff);
      end
      expect_register(STATUS, 0, 32'hff);
      expect_register(FRAME_COUNT, 0, 32'hffff);
      expect_register(ERROR_INFO, 0, 32'h73f);
      expect_register(CYCLES, 0, 32'hffff_ffff);
      expect_register(ID, 32'(lanes), 32'h3);
      expect_register(CTRL, 0, 32'h1);
      check_statistics_clear();
      for (int offset = 16'h2c; offset < 16'h100; offset += 4)
        if (!mitigation || offset < 16'h40 || offset >= 16'h50)
          expect_register(16'(offset), 0, 32'hffff_ffff);

      // ERROR cases, none of which may change a register
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        expect_error(1'b1, CTRL, 3'(size));
        expect_error(1'b0, CTRL, 3'(size));
        expect_error(1'b1, IRQ_ENABLE, 3'(size));
        expect_error(1'b0, IRQ_STATUS, 3'(size));
        expect_error(1'b1, PARAMETERS + 16'h10, 3'(size));
        expect_error(1'b0, WINDOW + 16'h10, 3'(size));
      end
      for (int index = 0; index < 8; index++) begin
        address = (index == 0) ? 16'h0001 : (index == 1) ? 16'h0002 : (index == 2) ? 16'h0003 :
                  (index == 3) ? 16'h000d : (index == 4) ? 16'h000a : (index == 5) ? 16'h0101 :
                  (index == 6) ? 16'h1002 : 16'h2003;
        expect_error(1'b1, address, WORD);
        expect_error(1'b0, address, WORD);
      end
      for (int index = 0; index < 9; index++) begin
        address = (index == 0) ? 16'h0180 : (index == 1) ? 16'h0200 : (index == 2) ? 16'h0ffc :
                  (index == 3) ? 16'h1200 : (index == 4) ? 16'h1ffc : (index == 5) ? 16'h2400 :
                  (index == 6) ? 16'h3000 : (index == 7) ? 16'h8000 : 16'hfffc;
        expect_error(1'b1, address, WORD);
        expect_error(1'b0, address, WORD);
      end
      expect_register(CTRL, 0, 32'h1);
      expect_register(IRQ_ENABLE, 32'h5, 32'hf);

      // IDLE and BUSY transfers do nothing, SEQ works as NONSEQ
      bus_transfer(1'b1, CTRL, 32'h1, WORD, IDLE, data, error, waits);
      check(!error && waits == 0, "an IDLE transfer got a wait state or ERROR");
      bus_transfer(1'b1, IRQ_ENABLE, 32'h0, WORD, BUSY, data, error, waits);
      check(!error && waits == 0, "a BUSY transfer got a wait state or ERROR");
      bus_transfer(1'b1, CTRL, 32'h1, 3'b000, IDLE, data, error, waits);
      check(!error && waits == 0, "an IDLE transfer with a byte size got ERROR");
      expect_register(CTRL, 0, 32'h1);
      expect_register(IRQ_ENABLE, 32'h5, 32'hf);
      bus_transfer(1'b1, CTRL, 32'h1, WORD, SEQ, data, error, waits);
      check(!error, "a SEQ write got ERROR");
      bus_transfer(1'b0, CTRL, 32'h0, WORD, SEQ, data, error, waits);
      check(!error && data[0], "a SEQ read of CTRL failed");

      // a transfer without hsel, and one held while another slave waits
      #1;
      hsel = 1'b0;
      haddr = CTRL;
      htrans = NONSEQ;
      hwrite = 1'b1;
      hwdata = 32'h0;
      repeat (3) @(posedge hclk);
      #1;
      htrans = IDLE;
      hwrite = 1'b0;
      @(posedge hclk);
      expect_register(CTRL, 32'h1, 32'h1);
      #1;
      hready_hold = 1'b1;
      hsel = 1'b1;
      haddr = CTRL;
      htrans = NONSEQ;
      hwrite = 1'b1;
      repeat (3) @(posedge hclk);
      #1;
      hwdata = 32'h0;
      hready_hold = 1'b0;
      bus_transfer(1'b1, CTRL, 32'h0, WORD, NONSEQ, data, error, waits);
      check(!error, "a write held behind another slave's wait state got ERROR");
      expect_register(CTRL, 32'h0, 32'h1);

      // memory read-back while idle
      for (int word = 0; word < 128; word++)
        reg_write(PARAMETERS + 16'(4 * word), 32'h1234_5678 ^ 32'(word * 32'h0101_0101) ^ (32'(word) << 24));
      for (int word = 0; word < 128; word++)
        expect_register(PARAMETERS + 16'(4 * word), 32'h1234_5678 ^ 32'(word * 32'h0101_0101) ^ (32'(word) << 24),
                        32'hffff_ffff);
      for (int word = 0; word < 256; word++) begin
        pattern = 32'h8765_4321 ^ 32'(word * 32'h0003_0007) ^ (32'(word) << 20);
        reg_write(WINDOW + 16'(4 * word), pattern);
      end
      for (int word = 0; word < 256; word++) begin
        pattern = 32'h8765_4321 ^ 32'(word * 32'h0003_0007) ^ (32'(word) << 20);
        expect_register(WINDOW + 16'(4 * word), pattern, 32'hffff_ffff);
      end
      expect_register(STATUS, 0, 32'hff);
    endtask

    // mitigation revision
    task automatic load_mitigation_cases();
      int count;
      require_file("tests/cases/bursts_m.hex");
      require_file("tests/cases/mit_expect.hex");
      $readmemh("tests/cases/bursts_m.hex", bursts);
      $readmemh("tests/cases/mit_expect.hex", mitigation_expect);
      count = int'(bursts[0]);
      check(count > 0 && count <= MOST_BURSTS, $sformatf("bursts_m.hex lists %0d samples", count));
      frame_m = frame_w;
      for (int n = 0; n < count; n++)
        frame_m[bursts[1 + 2 * n][12:0]] = bursts[2 + 2 * n];
    endtask

    task automatic set_mitigation(input bit enable, input logic [7:0] threshold);
      reg_write(MIT_CTRL, 32'(enable));
      reg_write(MIT_THRESHOLD, 32'(threshold));
      expect_register(MIT_CTRL, 32'(enable), 32'h1);
      expect_register(MIT_THRESHOLD, 32'(threshold), 32'hff);
    endtask

    task automatic expect_count(input logic [31:0] wanted, input string when);
      logic [31:0] data;
      reg_read(MIT_COUNT, data);
      if (data[13:0] !== wanted[13:0])
        fail($sformatf("MIT_COUNT reads %0d %s, expected %0d", data[13:0], when, wanted));
    endtask

    // the base revision reserves the mitigation registers
    task automatic check_mitigation_reserved();
      for (int offset = 0; offset < 16; offset += 4)
        expect_register(MITIGATION + 16'(offset), 0, 32'hffff_ffff);
      for (int offset = 0; offset < 16; offset += 4) begin
        reg_write(MITIGATION + 16'(offset), 32'hffff_ffff);
        expect_register(MITIGATION + 16'(offset), 0, 32'hffff_ffff);
        reg_write(MITIGATION + 16'(offset), 32'h0000_00a5);
        expect_register(MITIGATION + 16'(offset), 0, 32'hffff_ffff);
      end
    endtask

    task automatic check_mitigation_registers();
      expect_register(MIT_CTRL, 0, 32'h1);
      expect_register(MIT_THRESHOLD, 0, 32'hff);
      expect_register(MIT_COUNT, 0, 32'h3fff);
      expect_register(MITIGATION + 16'hc, 0, 32'hffff_ffff);
      reg_write(MIT_CTRL, 32'hffff_ffff);
      expect_register(MIT_CTRL, 32'h1, 32'h1);
      reg_write(MIT_CTRL, 32'hffff_fffe);
      expect_register(MIT_CTRL, 32'h0, 32'h1);
      reg_write(MIT_THRESHOLD, 32'hffff_ffff);
      expect_register(MIT_THRESHOLD, 32'hff, 32'hff);
      reg_write(MIT_THRESHOLD, 32'h0000_035a);
      expect_register(MIT_THRESHOLD, 32'h5a, 32'hff);
      reg_write(MIT_COUNT, 32'hffff_ffff);
      expect_register(MIT_COUNT, 0, 32'h3fff);
      reg_write(MITIGATION + 16'hc, 32'hffff_ffff);
      expect_register(MITIGATION + 16'hc, 0, 32'hffff_ffff);
      expect_register(MIT_THRESHOLD, 32'h5a, 32'hff);
    endtask

    task automatic test_mitigation();
      logic [7:0] threshold;
      logic [7:0] later_threshold;
      logic [31:0] data;
      int pause_at;
      int tries;
      start_up();
      load_mitigation_cases();
      threshold = mitigation_expect[EXPECT_THRESHOLD][7:0];
      later_threshold = mitigation_expect[EXPECT_LATER_THRESHOLD][7:0];
      pause_at = int'(mitigation_expect[EXPECT_PAUSE_AT]);

      // in base the loud samples are stored as sent, whatever was written
      if (!mitigation_revision) begin
        check_mitigation_reserved();
        set_up("mit_small");
        reg_write(MIT_CTRL, 32'h1);
        reg_write(MIT_THRESHOLD, 32'(threshold));
        load_result("m_off_mit_small", 1'b0);
        arm_map(1'b0);
        @(posedge clk);
        send_frame(FRAME_M, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
        finish_frame(1, 1'b1);
        check_mitigation_reserved();
        $display("note: base revision, the mitigation registers read zero and ignore writes");
        return;
      end
      check_mitigation_registers();

      // loud samples over the whole cube, with MIT_COUNT read in a pause of the ingest and a new
      // threshold written there, which waits for the next frame
      set_up("mit");
      set_mitigation(1'b1, threshold);
      load_result("m_t1_mit", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(FRAME_M, ROUND_ROBIN, 0, pause_at, TAMPER_NONE, -1, 0);
      repeat (40) @(posedge clk);
      expect_count(mitigation_expect[EXPECT_PAUSE_COUNT], $sformatf("after %0d samples", pause_at));
      reg_write(MIT_THRESHOLD, 32'(later_threshold));
      expect_register(MIT_THRESHOLD, 32'(later_threshold), 32'hff);
      @(posedge clk);
      send_frame(FRAME_M, ROUND_ROBIN, pause_at, SAMPLES, TAMPER_NONE, -1, 0);
      repeat (40) @(posedge clk);
      expect_register(STATUS, 32'h5, 32'h5);
      expect_count(mitigation_expect[EXPECT_COUNT], "during processing");
      expect_register(STATUS, 32'h5, 32'h5);
      finish_frame(1, 1'b1);
      expect_count(mitigation_expect[EXPECT_COUNT], "after the frame");

      // the later threshold, and ENABLE cleared during the ingest
      write_program("mit_small");
      load_result("m_t2_mit_small", 1'b0);
      arm_map(1'b0);
      samples_sent = 0;
      fork
        begin
          @(posedge clk);
          send_frame(FRAME_M, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
        end
        begin
          wait (samples_sent >= 300);
          reg_write(MIT_CTRL, 32'h0);
          expect_register(MIT_CTRL, 32'h0, 32'h1);
        end
      join
      finish_frame(2, 1'b1);
      expect_count(mitigation_expect[EXPECT_LATER_COUNT], "after the frame at the later threshold");

      // ENABLE clear: nothing is zeroed and the count starts again from zero. ENABLE and the first
      // threshold, written during the ingest, wait for the next frame.
      load_result("m_off_mit_small", 1'b0);
      arm_map(1'b0);
      samples_sent = 0;
      fork
        begin
          @(posedge clk);
          send_frame(FRAME_M, REVERSED, 0, SAMPLES, TAMPER_NONE, -1, 0);
        end
        begin
          wait (samples_sent >= 300);
          expect_count(0, "during the ingest of a frame with ENABLE clear");
          reg_write(MIT_CTRL, 32'h1);
          reg_write(MIT_THRESHOLD, 32'(threshold));
          check(samples_sent < SAMPLES - 100, "the settings were written after the ingest");
        end
      join
      finish_frame(3, 1'b1);
      expect_count(0, "after a frame with ENABLE clear");

      // the first setting again, with the channels in a mixed order over the whole cube
      write_program("mit");
      load_result("m_t1_mit", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(FRAME_M, MIXED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      repeat (40) @(posedge clk);
      expect_count(mitigation_expect[EXPECT_COUNT], "during processing of the mixed order");
      expect_register(STATUS, 32'h5, 32'h5);
      finish_frame(4, 1'b1);

      // threshold 0 flags every nonzero sample from range 4 on, so the whole frame is zeroed
      write_program("mit_small");
      reg_write(MIT_THRESHOLD, 32'h0);
      load_result("m_zero_mit_small", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(FRAME_M, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(5, 1'b1);
      expect_count(mitigation_expect[EXPECT_ZERO_COUNT], "after a frame at threshold 0");

      // the core reset clears all three
      reg_write(MIT_THRESHOLD, 32'(later_threshold));
      core_reset(60.0);
      @(posedge hclk);
      reg_read_retry(MIT_CTRL, data, tries);
      check(data[0] === 1'b0, "MIT_CTRL.ENABLE survived the core reset");
      expect_register(MIT_THRESHOLD, 0, 32'hff);
      expect_register(MIT_COUNT, 0, 32'h3fff);
    endtask

    // Frame m in round-robin order with one-sample frame starts at the edge after its last sample and
    // late + 2 edges after it, then the cycles from the edge of its last sample to its first beat
    task automatic frame_end_starts(input int late, output longint first_beat);
      longint last_edge;
      @(posedge clk);
      send_frame(FRAME_M, ROUND_ROBIN, 0, SAMPLES, TAMPER_NONE, -1, 0);
      last_edge = last_sample_edge;
      send_frame(FRAME_X, ROUND_ROBIN, 0, 1, TAMPER_NONE, -1, 0);
      repeat (late) @(posedge clk);
      send_frame(FRAME_X, ROUND_ROBIN, 0, 1, TAMPER_NONE, -1, 0);
      for (int cycle = 0; map_index == 0; cycle++) begin
        check(cycle < 4 * cube_bound, "no map beat after the frame");
        @(posedge clk);
      end
      first_beat = beat_edges[0] - last_edge;
      wait_event(OVERRUN, 200);
      reg_write(IRQ_STATUS, 32'h2);
    endtask

    task automatic test_mitigation_edges();
      logic [7:0] threshold;
      logic [31:0] data;
      longint plain_beat;
      longint zeroed_beat;
      int delay;
      int chirp_end;
      int tries;
      start_up();
      load_mitigation_cases();
      if (!mitigation_revision) begin
        check_mitigation_reserved();
        $display("note: base revision, the mitigation registers read zero and ignore writes");
        return;
      end
      threshold = mitigation_expect[EXPECT_THRESHOLD][7:0];
      delay = int'(mitigation_expect[EXPECT_STORE_DELAY]);
      chirp_end = 256 * (int'(mitigation_expect[EXPECT_RESET_CHIRP]) + 1);
      set_up("mit_small");

      // Every channel flags its last sample of the frame, so the final zero writes keep the frame from
      // being stored for delay cycles. Frame starts before it is stored are overruns and change nothing,
      // and set 0 reads the last zeroed samples as processing starts.
      set_mitigation(1'b0, threshold);
      load_result("m_off_mit_small", 1'b0);
      arm_map(1'b0);
      frame_end_starts(0, plain_beat);
      finish_frame(1, 1'b1);
      expect_count(0, "after a frame with ENABLE clear");

      set_mitigation(1'b1, threshold);
      load_result("m_t1_mit_small", 1'b0);
      arm_map(1'b0);
      frame_end_starts(delay, zeroed_beat);
      finish_frame(2, 1'b1);
      expect_count(mitigation_expect[EXPECT_COUNT], "after frame starts refused at its end");
      $display("note: first beat %0d cycles after the last sample with ENABLE clear, %0d with the final zero writes",
               plain_beat, zeroed_beat);
      check(zeroed_beat - plain_beat == delay,
            $sformatf("the final zero writes delayed processing by %0d cycles, expected %0d",
                      zeroed_beat - plain_beat, delay));

      // rst_n three cycles after every channel flagged its last sample of a chirp, with zero writes queued
      map_armed = 1'b0;
      @(posedge clk);
      send_frame(FRAME_M, ROUND_ROBIN, 0, chirp_end, TAMPER_NONE, -1, 0);
      repeat (2) @(posedge clk);
      core_reset(60.0);
      @(posedge hclk);
      reg_read_retry(MIT_CTRL, data, tries);
      check(data[0] === 1'b0, "MIT_CTRL.ENABLE survived the core reset");
      expect_register(MIT_THRESHOLD, 0, 32'hff);
      expect_register(MIT_COUNT, 0, 32'h3fff);
      reg_write(CTRL, 32'h1);
      set_mitigation(1'b1, threshold);
      load_result("m_t1_mit_small", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(FRAME_M, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      finish_frame(1, 1'b1);
      expect_count(mitigation_expect[EXPECT_COUNT], "after the core reset");

      // a frame discarded by a missing chirp start while the same chirp-end writes are queued, and the
      // next frame at the following edge
      load_result("w_t1_mit_small", 1'b0);
      arm_map(1'b0);
      @(posedge clk);
      send_frame(FRAME_M, ROUND_ROBIN, 0, chirp_end + 1, TAMPER_DROP_CHIRP, chirp_end, 0);
      send_frame(FRAME_W, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h200, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);
      finish_frame(2, 1'b1);
      expect_count(mitigation_expect[EXPECT_COUNT_W], "after a frame that followed a discarded one");

      // Range 4 of channel 0 flags as the fifth sample in blocked order, and the sixth has a misplaced
      // chirp start. The next frame writes ranges 0 to 3 of channel 0 while the discarded frame's zero
      // writes to them would still be queued, so one that is not dropped shows in its map.
      arm_map(1'b0);
      @(posedge clk);
      send_frame(FRAME_M, BLOCKED, 0, 6, TAMPER_ADD_CHIRP, 5, 0);
      send_frame(FRAME_W, BLOCKED, 0, SAMPLES, TAMPER_NONE, -1, 0);
      wait_event(FORMAT_ERROR, 200);
      expect_register(ERROR_INFO, 32'h200, 32'h700);
      reg_write(IRQ_STATUS, 32'h4);
      finish_frame(3, 1'b1);
      expect_count(mitigation_expect[EXPECT_COUNT_W], "after a frame that followed a discarded one");
      expect_register(IRQ_STATUS, 32'h0, 32'hf);
    endtask

  endclass

  // test selection, clocks and watchdog
  initial begin
    Bench bench;
    int limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;

    // hclk drifts against clk, except where its exact period is wanted
    if (test_name == "workload" || test_name == "registers")
      hclk_period = 12.5;
    else
      hclk_period = 12.5 * 1.0031;
    run_clk_period = clk_period;
    run_hclk_period = hclk_period;

    case (test_name)
      "workload":     limit_us = 2000;
      "hazard":       limit_us = 2000;
      "params":       limit_us = 6000;
      "backpressure": limit_us = 6000;
      "ingest":       limit_us = 6000;
      "core_reset":   limit_us = 6000;
      "bus_reset":    limit_us = 3000;
      "irq":          limit_us = 5000;
      "back_to_back": limit_us = 8000;
      "registers":    limit_us = 2000;
      "mitigation":   limit_us = 2000;
      "mitigation_edges": limit_us = 2000;
      default:        limit_us = 1;
    endcase

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #2.3;
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run passed %0d us", limit_us));
      end
    join_none

    bench = new;
    require_file("tests/cases/frame_w.hex");
    require_file("tests/cases/frame_x.hex");
    $readmemh("tests/cases/frame_w.hex", frame_w);
    $readmemh("tests/cases/frame_x.hex", frame_x);

    case (test_name)
      "workload":     bench.test_workload();
      "hazard":       bench.test_hazard();
      "params":       bench.test_params();
      "backpressure": bench.test_backpressure();
      "ingest":       bench.test_ingest();
      "core_reset":   bench.test_core_reset();
      "bus_reset":    bench.test_bus_reset();
      "irq":          bench.test_irq();
      "back_to_back": bench.test_back_to_back();
      "registers":    bench.test_registers();
      "mitigation":   bench.test_mitigation();
      "mitigation_edges": bench.test_mitigation_edges();
      default:        fail({"unknown test ", test_name});
    endcase
    repeat (10) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
