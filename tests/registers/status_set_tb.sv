`timescale 1ns / 1ps

module status_set_tb;

  localparam realtime CLK_PERIOD = 10ns;
  localparam realtime HCLK_PERIOD = 12.5ns;
  localparam realtime RESET_LENGTH = 47ns;
  localparam realtime WATCHDOG = 5ms;
  localparam int      TRANSFER_TIMEOUT = 64;
  localparam int      READY_POLLS = 40;
  localparam int      FRAME_READS = 20000;
  localparam int      SAMPLES = 8192;
  localparam int      SETS = 16;
  localparam int      SHOWN = 20;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ID = 16'h0028;
  localparam logic [15:0] PARAMETER_BASE = 16'h1000;
  localparam logic [15:0] WINDOW_BASE = 16'h2000;

  // phases of a frame as STATUS shows them
  localparam int BEFORE = 0;
  localparam int PROCESSING = 1;
  localparam int DONE = 2;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        adc_valid = 1'b0;
  logic [31:0] adc_data = '0;
  logic [1:0]  adc_channel = '0;
  logic        adc_chirp_start = 1'b0;
  logic        adc_frame_start = 1'b0;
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // hclk starts 3.013 ns late, so that none of its edges meets a clk edge
  initial begin
    #3.013ns;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  rce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .adc_channel     (adc_channel),
    .adc_chirp_start (adc_chirp_start),
    .adc_frame_start (adc_frame_start),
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

  logic [31:0] frame [SAMPLES];
  logic [31:0] window [256];
  logic [31:0] program_image [128];

  int faults = 0;
  int frames = 0;
  int reads = 0;
  int map_beats = 0;
  int map_lasts = 0;

  function automatic void report(string line);
    faults++;
    if (faults <= SHOWN) begin
      $display("fault: %s", line);
    end else if (faults == SHOWN + 1) begin
      $display("fault: further faults are counted, not listed");
    end
  endfunction

  function automatic void finish_run(string reason);
    $display("STATUSSET FAIL: run stopped after %0d frames and %0d faults, %s", frames, faults, reason);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG);
    finish_run($sformatf("watchdog at %0t", $realtime));
  end

  always @(posedge clk) begin
    if (map_valid === 1'b1) begin
      map_beats++;
      if (map_last === 1'b1) begin
        map_lasts++;
      end
    end
  end

  // single transfer, started at a falling hclk edge and ended at the falling edge after its data phase
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;

    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    waited = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waited > TRANSFER_TIMEOUT) begin
        finish_run($sformatf("address phase of 0x%04h not taken", address));
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write) begin
      hwdata = data;
    end
    waited = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waited > TRANSFER_TIMEOUT) begin
        finish_run($sformatf("transfer to 0x%04h not answered in %0d hclk cycles", address, TRANSFER_TIMEOUT));
      end
    end
    read_data = hrdata;
    error = hresp;
    @(negedge hclk);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;

    bus_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      finish_run($sformatf("write to 0x%04h answered hresp %b", address, error));
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    logic error;

    bus_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      finish_run($sformatf("read of 0x%04h answered hresp %b", address, error));
    end
  endtask

  // The bus refuses the clk domain until the flag of the core reset clears.
  task automatic wait_core_ready(output logic [31:0] status);
    logic error;

    for (int poll = 0; poll < READY_POLLS; poll++) begin
      bus_transfer(1'b0, STATUS, 32'd0, status, error);
      if (error === 1'b0) begin
        return;
      end
    end
    finish_run($sformatf("the bus still answered ERROR after %0d polls", READY_POLLS));
  endtask

  task automatic core_reset();
    logic [31:0] status;

    @(negedge hclk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready(status);
    if (status !== 32'd0) begin
      report($sformatf("STATUS reads 0x%08h after a core reset, expected 0", status));
    end
  endtask

  function automatic void require_file(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      finish_run({"cannot read ", path});
    end
    $fclose(handle);
  endfunction

  // The program runs from set 0 to the set with LAST (bit 12 of the word above a set's first),
  // or to set 15.
  task automatic load_program(input string name, output int last_set);
    string path;

    path = {"tests/cases/prog_", name, ".hex"};
    require_file(path);
    $readmemh(path, program_image);
    for (int word = 0; word < 128; word++) begin
      bus_write(PARAMETER_BASE + 16'(4 * word), program_image[word]);
    end
    last_set = SETS - 1;
    for (int set = SETS - 1; set >= 0; set--) begin
      if (program_image[8 * set + 1][12] === 1'b1) begin
        last_set = set;
      end
    end
  endtask

  // round-robin frame, one sample per clk cycle, driven 1 ns after each edge
  task automatic send_frame();
    int chirp;
    int index;
    int channel;
    int range_index;

    @(posedge clk);
    #1ns;
    for (int n = 0; n < SAMPLES; n++) begin
      chirp = n >> 8;
      index = n & 255;
      channel = index & 3;
      range_index = index >> 2;
      adc_valid = 1'b1;
      adc_data = frame[{chirp[4:0], channel[1:0], range_index[5:0]}];
      adc_channel = channel[1:0];
      adc_chirp_start = (index == 0 && chirp > 0);
      adc_frame_start = (n == 0);
      @(posedge clk);
      #1ns;
    end
    adc_valid = 1'b0;
    adc_chirp_start = 1'b0;
    adc_frame_start = 1'b0;
  endtask

  // STATUS read back to back while a frame is received and processed. Until PROCESSING rises,
  // [7:4] keeps the set of the frame before, or 0 after a core reset. While PROCESSING is set,
  // [7:4] never goes down nor past the program's last set, and some read shows the last set.
  // Once processing has ended, STATUS is the last set alone.
  task automatic watch_frame(input string name, input int last_set, input int kept);
    logic [31:0] status;
    logic [3:0]  set;
    int          phase;
    int          previous;
    int          seen [SETS];
    string       sets_seen;

    phase = BEFORE;
    previous = 0;
    seen = '{default: 0};
    for (int read = 0; read < FRAME_READS && phase != DONE; read++) begin
      bus_read(STATUS, status);
      reads++;
      set = status[7:4];
      if ($isunknown(status)) begin
        report($sformatf("%s: STATUS reads 0x%08h, with unknown bits", name, status));
      end else if (status[31:8] !== 24'd0) begin
        report($sformatf("%s: STATUS reads 0x%08h, with bits above 7 set", name, status));
      end else if (status[2]) begin
        if (int'(set) > last_set) begin
          report($sformatf("%s: STATUS reads set %0d during processing, past the last set %0d", name, set,
                           last_set));
        end
        if (phase == PROCESSING && int'(set) < previous) begin
          report($sformatf("%s: STATUS reads set %0d during processing after set %0d", name, set, previous));
        end
        phase = PROCESSING;
        previous = int'(set);
        seen[set]++;
      end else if (phase == BEFORE) begin
        if (int'(set) != kept) begin
          report($sformatf("%s: STATUS reads 0x%08h before processing, expected set %0d kept", name, status,
                           kept));
        end
      end else begin
        if (status !== 32'(last_set << 4)) begin
          report($sformatf("%s: STATUS reads 0x%08h after processing, expected 0x%08h", name, status,
                           32'(last_set << 4)));
        end
        phase = DONE;
      end
    end
    if (phase != DONE) begin
      finish_run($sformatf("%s: processing not over after %0d STATUS reads", name, FRAME_READS));
    end
    if (seen[last_set] == 0) begin
      report($sformatf("%s: no STATUS read during processing showed the last set %0d", name, last_set));
    end
    sets_seen = "";
    for (int index = 0; index < SETS; index++) begin
      if (seen[index] > 0) begin
        sets_seen = {sets_seen, $sformatf(" %0d", index)};
      end
    end
    $display("%s: sets%s seen during processing, set %0d kept after it", name, sets_seen, last_set);
    frames++;
  endtask

  task automatic run_frame(input string name, input int kept, output int last_set);
    load_program(name, last_set);
    bus_write(CTRL, 32'h1);
    fork
      send_frame();
      watch_frame(name, last_set, kept);
    join
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] id;
    int          last_chain;
    int          last_boundary;
    int          last_r1;

    require_file("tests/cases/frame_w.hex");
    require_file("tests/cases/window.hex");
    $readmemh("tests/cases/frame_w.hex", frame);
    $readmemh("tests/cases/window.hex", window);

    // power-up, both resets low with the clocks running
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #2ns rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready(status);
    if (status !== 32'd0) begin
      report($sformatf("STATUS reads 0x%08h after power-up, expected 0", status));
    end
    bus_read(ID, id);

    for (int word = 0; word < 256; word++) begin
      bus_write(WINDOW_BASE + 16'(4 * word), window[word]);
    end

    // last sets 12, 2 and 1 set every bit of [7:4] and clear each one again
    run_frame("chain", 0, last_chain);
    run_frame("boundary", last_chain, last_boundary);
    core_reset();
    run_frame("r1", 0, last_r1);

    if (map_lasts != frames) begin
      report($sformatf("%0d map_last beats in %0d frames", map_lasts, frames));
    end
    if (faults == 0) begin
      $display("STATUSSET PASS: %0d frames at %0d lane(s) (last sets %0d, %0d and %0d), %0d STATUS reads, %0d map beats, set kept after each frame and 0 after a core reset",
               frames, id[1:0], last_chain, last_boundary, last_r1, reads, map_beats);
    end else begin
      $display("STATUSSET FAIL: %0d faults in %0d frames and %0d STATUS reads", faults, frames, reads);
    end
    $finish;
  end

endmodule
