`timescale 1ns / 1ps

// Core reset at the start of a bus transfer that follows a refused memory write, with the two
// elements that sample the bridge's start at one clk edge made to sample it at different moments.
//
// request_valid and the enable latch of u_request_gate both take u_bridge.start at the clk edge
// that starts a transfer. In silicon they sample it at different moments (wire delays, a latch's
// setup against a flip-flop's). A zero-delay simulation cannot show that, so this bench adds a
// delay of SKEW to one of them:
//   VALID_LATE  request_valid is replaced by a model whose D input is start delayed by SKEW
//               (the model also takes the synchronous clear, as the register does)
//   GATE_LATE   the enable of u_request_gate is forced to start delayed by SKEW
//   NONE        no delay, as a reference
// Each trial refuses a write to one memory word, then starts a STATUS read and lets rst_n fall
// at an offset from the clk edge at which start is high for that read. Every word of both
// memories must keep its value, the refused word among them, since no memory write is made.
//
// The refusal needs processing. The bench forces the top-level processing net, which the register
// block reads, high for the refused write alone. The sequencer does not see the force, and the
// bridge is left as a write refused during a frame leaves it: the write's fields stay in the
// request fields until the next transfer starts.

package reset_skew_pkg;

  int          monitors [2] = '{0, 0};
  logic [63:0] words [2][256];
  event        snapshot;

endpackage

module reset_skew_array_monitor #(
  parameter int MEMORY = 0,
  parameter int ROWS = 256
) ();

  initial reset_skew_pkg::monitors[MEMORY]++;

  // the kit model's array, reached upwards from the bound instance
  always @(reset_skew_pkg::snapshot) begin
    for (int row = 0; row < ROWS; row++) begin
      reset_skew_pkg::words[MEMORY][row] = 64'(i_SRAM_1P_behavioral_bm_bist.memory[row]);
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist reset_skew_array_monitor #(.MEMORY(0), .ROWS(64)) u_array_monitor ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist reset_skew_array_monitor #(.MEMORY(1), .ROWS(256)) u_array_monitor ();

module reset_skew_tb;

  import reset_skew_pkg::*;

  localparam realtime CLK_PERIOD = 10ns;
  localparam realtime HCLK_PERIOD = 12.5ns;
  localparam realtime REPEAT_PERIOD = 50ns;
  localparam realtime RESET_LENGTH = 50ns;
  localparam realtime SKEW = 0.3ns;
  localparam int      TRANSFER_TIMEOUT = 64;
  localparam int      READY_POLLS = 40;
  localparam int      IDLE_CYCLES = 8;
  localparam int      SHOWN = 20;

  localparam int NONE = 0;
  localparam int VALID_LATE = 1;
  localparam int GATE_LATE = 2;
  localparam int MODES = 3;

  localparam int PARAMETER = 0;
  localparam int WINDOW = 1;

  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PARAMETER_BASE = 16'h1000;
  localparam logic [15:0] WINDOW_BASE = 16'h2000;
  localparam int          WORDS [2] = '{128, 256};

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // hclk starts 3.013 ns late, so that none of its edges meets a clk edge or a reset step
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

  // start delayed by SKEW, each change kept in order
  logic start_late = 1'b0;

  always @(dut.u_bridge.start) begin
    start_late <= #(SKEW) dut.u_bridge.start;
  end

  // request_valid with its D input delayed: the value is taken at the edge, before the design's
  // registers update, and set in the same region as theirs
  int   mode = NONE;
  logic valid_late_q = 1'b0;

  always @(posedge clk) begin
    valid_late_q <= (dut.memory_rst_n === 1'b1) ? start_late : 1'b0;
  end

  task automatic set_mode(input int next);
    release dut.u_bridge.request_valid;
    release dut.u_bridge.u_request_gate.enable;
    mode = next;
    if (next == VALID_LATE) begin
      force dut.u_bridge.request_valid = valid_late_q;
    end else if (next == GATE_LATE) begin
      force dut.u_bridge.u_request_gate.enable = start_late;
    end
  endtask

  function automatic string mode_name(input int which);
    return which == VALID_LATE ? "request_valid late" : (which == GATE_LATE ? "request gate late" : "no delay");
  endfunction

  // last clk edge at which start was high, sampled before the edge's updates
  realtime start_edge = -1.0;

  always @(posedge clk) begin
    if (dut.u_bridge.start === 1'b1) begin
      start_edge = $realtime;
    end
  end

  int faults = 0;
  int word_faults = 0;
  int trial_faults = 0;
  int resets = 0;
  int words_compared = 0;
  int mode_faulty [MODES] = '{0, 0, 0};
  int mode_resets [MODES] = '{0, 0, 0};
  int answered_error = 0;
  int answered_okay = 0;

  logic [31:0] shadow [2][256];

  function automatic void report(string line);
    faults++;
    if (faults <= SHOWN) begin
      $display("fault: %s", line);
    end else if (faults == SHOWN + 1) begin
      $display("fault: further faults are counted, not listed");
    end
  endfunction

  function automatic void finish_run(string reason);
    $display("RESETSKEW FAIL: run stopped after %0d resets and %0d faults, %s", resets, faults, reason);
    $finish;
  endfunction

  function automatic string memory_name(int memory);
    return memory == PARAMETER ? "parameter" : "window";
  endfunction

  function automatic logic [15:0] word_address(int memory, int word);
    return (memory == PARAMETER ? PARAMETER_BASE : WINDOW_BASE) + 16'(4 * word);
  endfunction

  // Multiplying by an odd constant is a bijection, so every version of every word differs.
  function automatic logic [31:0] pattern(int memory, int word, int version);
    return (32'h9e3779b1 * 32'(version * 512 + memory * 256 + word + 1)) ^ 32'h5bd1e995;
  endfunction

  function automatic logic [31:0] array_word(int memory, int word);
    if (memory == PARAMETER) begin
      return word[0] ? words[PARAMETER][word >> 1][63:32] : words[PARAMETER][word >> 1][31:0];
    end
    return words[WINDOW][word][31:0];
  endfunction

  // single transfer, started at a falling hclk edge. Both phases end at a rising edge with
  // hreadyout high, and the task returns at the falling edge after the data phase.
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

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // The bus refuses the clk domain until the flag of the core reset clears.
  task automatic wait_core_ready();
    logic [31:0] status;
    logic        error;

    for (int poll = 0; poll < READY_POLLS; poll++) begin
      bus_transfer(1'b0, STATUS, 32'd0, status, error);
      if (error === 1'b0) begin
        return;
      end
    end
    finish_run($sformatf("the bus still answered ERROR after %0d polls", READY_POLLS));
  endtask

  // Waits for the first falling hclk edge a whole number of repeat periods after base, at
  // least one. At 10 and 12.5 ns both clocks then stand in the same phase as at base.
  task automatic wait_repeat(input realtime base);
    realtime target;

    target = base + REPEAT_PERIOD;
    while (target < $realtime + 1ns) begin
      target += REPEAT_PERIOD;
    end
    do begin
      @(negedge hclk);
    end while ($realtime < target - 1ps);
    if ($realtime > target + 1ps) begin
      finish_run($sformatf("no falling hclk edge at %0.3f ns", target));
    end
  endtask

  // every word of both arrays against the shadow
  task automatic compare_arrays(input int refused_memory, input int refused_word, input logic [31:0] refused,
                                input string trial);
    logic [31:0] value;

    -> snapshot;
    #1ps;
    for (int memory = 0; memory < 2; memory++) begin
      for (int word = 0; word < WORDS[memory]; word++) begin
        value = array_word(memory, word);
        words_compared++;
        if (value !== shadow[memory][word]) begin
          word_faults++;
          report($sformatf("%s, %s word %0d changed 0x%08h -> 0x%08h%s", trial, memory_name(memory), word,
                           shadow[memory][word], value,
                           (memory == refused_memory && word == refused_word) ?
                           (value === refused ? ", the refused write's value" : ", the refused word") : ""));
          shadow[memory][word] = value;
        end
      end
    end
  endtask

  // One trial: a refused write to the word, then a STATUS read whose start edge rst_n meets.
  task automatic trial(input int memory, input int word, input realtime offset, input int version);
    logic [31:0] refused;
    logic [31:0] read_data;
    logic        error;
    realtime     dry_start;
    realtime     latency;
    realtime     expected_edge;
    realtime     reset_time;
    logic        start_before;
    string       name;
    int          faults_before;

    // a dry STATUS read gives the start edge as a delay from the falling hclk edge that starts it
    idle(IDLE_CYCLES);
    dry_start = $realtime;
    start_edge = -1.0;
    bus_transfer(1'b0, STATUS, 32'd0, read_data, error);
    if (error !== 1'b0 || start_edge < dry_start) begin
      finish_run($sformatf("dry STATUS read: hresp %b, start edge %0.3f ns", error, start_edge));
    end
    latency = start_edge - dry_start;

    // the refused write
    refused = pattern(memory, word, version);
    idle(IDLE_CYCLES);
    force dut.processing = 1'b1;
    bus_transfer(1'b1, word_address(memory, word), refused, read_data, error);
    release dut.processing;
    if (error !== 1'b1) begin
      finish_run($sformatf("write of 0x%08h to %s word %0d during processing answered hresp %b", refused,
                           memory_name(memory), word, error));
    end
    if (dut.u_bridge.request_write !== 1'b1 || dut.u_bridge.request_address !== word_address(memory, word) ||
        dut.u_bridge.request_write_data !== refused) begin
      finish_run($sformatf("the request fields do not hold the refused write to %s word %0d", memory_name(memory),
                           word));
    end

    // the STATUS read in the phase of the dry one
    idle(IDLE_CYCLES);
    wait_repeat(dry_start);
    expected_edge = $realtime + latency;
    reset_time = expected_edge + offset;
    faults_before = faults;
    name = $sformatf("%s, reset at %0.3f ns, %0.2f ns from the read's start edge at %0.3f ns after a refused %s write to word %0d",
                     mode_name(mode), reset_time, offset, expected_edge, memory_name(memory), word);
    start_edge = -1.0;
    fork
      bus_transfer(1'b0, STATUS, 32'd0, read_data, error);
      begin
        #(reset_time - $realtime);
        start_before = dut.u_bridge.start;
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join

    // the reset must have met the read's start: start high just before the fall, or at the edge
    if ((offset < 0.0 && start_before !== 1'b1) || (offset > 0.0 && start_edge != expected_edge)) begin
      trial_faults++;
      report($sformatf("%s: start not high at the expected edge (before the fall %b, last start edge %0.3f ns)", name,
                       start_before, start_edge));
    end
    resets++;
    mode_resets[mode]++;
    if (error === 1'b1) begin
      answered_error++;
    end else begin
      answered_okay++;
    end
    wait_core_ready();
    compare_arrays(memory, word, refused, name);
    if (faults > faults_before) begin
      mode_faulty[mode]++;
    end
  endtask

  initial begin
    realtime offsets [$];
    int      count [2];
    int      version;
    int      word;

    count = '{0, 0};
    version = 1;

    // the 1 ns before the start edge and 0.2 ns after it, at 0.05 ns steps, none on the edge
    for (int step = -20; step <= 4; step++) begin
      if (step != 0) begin
        offsets.push_back(step * 0.05ns);
      end
    end

    // power-up, both resets low with the clocks running
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #2ns rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready();
    if (monitors[PARAMETER] != 1 || monitors[WINDOW] != 1) begin
      finish_run($sformatf("%0d parameter and %0d window memory monitors bound, one of each expected",
                           monitors[PARAMETER], monitors[WINDOW]));
    end

    // known contents, every word distinct
    for (int memory = 0; memory < 2; memory++) begin
      for (word = 0; word < WORDS[memory]; word++) begin
        shadow[memory][word] = pattern(memory, word, 0);
        bus_write(word_address(memory, word), shadow[memory][word]);
      end
    end
    compare_arrays(-1, -1, 32'd0, "after the load");

    // Words are taken in a stride that starts at word 0 of each memory.
    for (int which = NONE; which < MODES; which++) begin
      set_mode(which);
      foreach (offsets[index]) begin
        for (int memory = 0; memory < 2; memory++) begin
          if (memory == PARAMETER) begin
            word = (45 * count[memory]) & 127;
          end else begin
            word = (97 * count[memory]) & 255;
          end
          count[memory]++;
          trial(memory, word, offsets[index], version++);
        end
      end
    end
    set_mode(NONE);

    $display("reads under reset: %0d answered ERROR and %0d OKAY", answered_error, answered_okay);
    for (int which = NONE; which < MODES; which++) begin
      $display("%s: %0d of %0d resets gave faults", mode_name(which), mode_faulty[which], mode_resets[which]);
    end
    if (faults == 0) begin
      $display("RESETSKEW PASS: %0d resets at %0d offsets with %0d sampling models (skew %0.2f ns), %0d words compared, no word changed",
               resets, offsets.size(), MODES, SKEW, words_compared);
    end else begin
      $display("RESETSKEW FAIL: %0d faults (%0d words changed, %0d trials off the start edge) in %0d resets",
               faults, word_faults, trial_faults, resets);
    end
    $finish;
  end

endmodule
