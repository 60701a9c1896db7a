`timescale 1ns / 1ps

// The monitors sit inside the macros, whose instance names differ between the RTL and a
// flattened netlist, so they meet the testbench here rather than by hierarchical name.
package memory_reset_pkg;

  localparam int PARAMETER = 0;
  localparam int WINDOW = 1;
  localparam int SHOWN = 20;

  bit          armed = 1'b0;
  int          monitors [2] = '{0, 0};
  int          faults = 0;
  int          pin_faults = 0;
  int          pin_counts [string];
  realtime     write_edge [2] = '{-1.0, -1.0};
  logic [7:0]  write_row [2];
  logic [63:0] words [2][256];
  event        snapshot;
  event        flush;

  function automatic void report(string line);
    faults++;
    if (faults <= SHOWN) begin
      $display("fault: %s", line);
    end else if (faults == SHOWN + 1) begin
      $display("fault: further faults are counted, not listed");
    end
  endfunction

endpackage

module memory_pin_monitor #(
  parameter int    MEMORY = 0,
  parameter string NAME = "",
  parameter int    ROWS = 256,
  parameter int    ADDRESS_BITS = 8,
  parameter int    WIDTH = 32
) (
  input logic                    clk,
  input logic                    enable,
  input logic                    write,
  input logic                    read,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [WIDTH-1:0]        data,
  input logic [WIDTH-1:0]        mask
);

  realtime rise = -1.0;

  // A change can be seen before the clock edge of its own time step, so it waits in this
  // list until the edge or a flush decides on it.
  realtime pending_time [$];
  string   pending_pin [$];
  string   pending_line [$];

  initial memory_reset_pkg::monitors[MEMORY]++;

  function automatic void note(string pin, logic [63:0] old_value, logic [63:0] new_value);
    if (!memory_reset_pkg::armed || $realtime == rise) begin
      return;
    end
    pending_time.push_back($realtime);
    pending_pin.push_back({NAME, " ", pin});
    pending_line.push_back($sformatf("%0.3f ns, %s memory %s %0h -> %0h, %0.3f ns after the clk edge",
                                     $realtime, NAME, pin, old_value, new_value, $realtime - rise));
  endfunction

  function automatic void settle();
    while (pending_time.size() > 0) begin
      if (pending_time[0] != rise) begin
        memory_reset_pkg::pin_faults++;
        memory_reset_pkg::pin_counts[pending_pin[0]]++;
        memory_reset_pkg::report(pending_line[0]);
      end
      void'(pending_time.pop_front());
      void'(pending_pin.pop_front());
      void'(pending_line.pop_front());
    end
  endfunction

  // pin changes
  logic                    enable_seen;
  logic                    write_seen;
  logic                    read_seen;
  logic [ADDRESS_BITS-1:0] address_seen;
  logic [WIDTH-1:0]        data_seen;
  logic [WIDTH-1:0]        mask_seen;

  always @(enable) begin
    note("A_MEN", 64'(enable_seen), 64'(enable));
    enable_seen = enable;
  end

  always @(write) begin
    note("A_WEN", 64'(write_seen), 64'(write));
    write_seen = write;
  end

  always @(read) begin
    note("A_REN", 64'(read_seen), 64'(read));
    read_seen = read;
  end

  always @(address) begin
    note("A_ADDR", 64'(address_seen), 64'(address));
    address_seen = address;
  end

  always @(data) begin
    note("A_DIN", 64'(data_seen), 64'(data));
    data_seen = data;
  end

  always @(mask) begin
    note("A_BM", 64'(mask_seen), 64'(mask));
    mask_seen = mask;
  end

  // write cycles, sampled after the edge has settled
  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    rise = edge_time;
    settle();
    #0.05ns;
    if (enable === 1'b1 && write === 1'b1) begin
      memory_reset_pkg::write_edge[MEMORY] = edge_time;
      memory_reset_pkg::write_row[MEMORY] = 8'(address);
    end
  end

  always @(memory_reset_pkg::flush) begin
    settle();
  end

  // the kit model's array, reached upwards from the bound instance
  always @(memory_reset_pkg::snapshot) begin
    for (int row = 0; row < ROWS; row++) begin
      memory_reset_pkg::words[MEMORY][row] = 64'(i_SRAM_1P_behavioral_bm_bist.memory[row]);
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_pin_monitor #(
  .MEMORY       (0),
  .NAME         ("parameter"),
  .ROWS         (64),
  .ADDRESS_BITS (6),
  .WIDTH        (64)
) u_pin_monitor (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR),
  .data    (A_DIN),
  .mask    (A_BM)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_pin_monitor #(
  .MEMORY       (1),
  .NAME         ("window"),
  .ROWS         (256),
  .ADDRESS_BITS (8),
  .WIDTH        (32)
) u_pin_monitor (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR),
  .data    (A_DIN),
  .mask    (A_BM)
);

module memory_reset_tb;

  import memory_reset_pkg::*;

  localparam realtime CLK_PERIOD = 10ns;
  localparam realtime HCLK_PERIOD = 12.5ns;
  localparam realtime REPEAT_PERIOD = 50ns;
  localparam realtime RESET_LENGTH = 50ns;
  localparam realtime DRIFT_STEP = 0.35ns;
  localparam int      TRANSFER_TIMEOUT = 64;
  localparam int      READY_POLLS = 40;
  localparam int      PASSES = 2;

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
  // (both on a 0.05 ns grid), and a stretch lengthens one low phase to drift its phase
  realtime hclk_stretch = 0.0;

  initial begin
    #3.013ns;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2 + hclk_stretch);
      hclk_stretch = 0.0;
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

  // counts
  int resets = 0;
  int words_compared = 0;
  int words_read_back = 0;
  int word_faults = 0;
  int target_faults = 0;
  int answered_error = 0;
  int answered_okay = 0;
  int kept = 0;
  int cut = 0;
  int written = 0;
  int faulty_trials = 0;
  realtime faulty_first = 0.0;
  realtime faulty_last = 0.0;
  bit row_written [2][256];

  logic [31:0] shadow [2][256];

  function automatic string memory_name(int memory);
    return memory == PARAMETER ? "parameter" : "window";
  endfunction

  function automatic logic [15:0] word_address(int memory, int word);
    return (memory == PARAMETER ? PARAMETER_BASE : WINDOW_BASE) + 16'(4 * word);
  endfunction

  // parameter word w is half w[0] of row w >> 1
  function automatic int word_row(int memory, int word);
    return memory == PARAMETER ? word >> 1 : word;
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

  function automatic void finish_run(string reason);
    $display("MEMRESET FAIL: run stopped after %0d resets and %0d faults, %s", resets, faults, reason);
    $finish;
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

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    logic error;

    bus_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      finish_run($sformatf("read of 0x%04h answered hresp %b", address, error));
    end
  endtask

  // The bus refuses the clk domain until the flag of the core reset clears.
  task automatic wait_core_ready();
    logic [31:0] status;
    logic        error;

    for (int poll = 0; poll < READY_POLLS; poll++) begin
      bus_transfer(1'b0, STATUS, 32'd0, status, error);
      if (error === 1'b0) begin
        if (status !== 32'd0) begin
          finish_run($sformatf("STATUS reads 0x%08h after the core reset, idle reads 0", status));
        end
        return;
      end
    end
    finish_run($sformatf("the bus still answered ERROR after %0d polls", READY_POLLS));
  endtask

  // every word of both arrays against the shadow; the target may hold its old or its new value
  task automatic compare_arrays(input int target_memory, input int target_word, input logic [31:0] target_new,
                                input string trial);
    logic [31:0] value;

    -> snapshot;
    #1ps;
    for (int memory = 0; memory < 2; memory++) begin
      for (int word = 0; word < WORDS[memory]; word++) begin
        value = array_word(memory, word);
        words_compared++;
        if (memory == target_memory && word == target_word) begin
          if (value === shadow[memory][word]) begin
            kept++;
          end else if (value === target_new) begin
            written++;
            shadow[memory][word] = value;
          end else begin
            word_faults++;
            report($sformatf("%s, %s word %0d (row %0d) holds 0x%08h, neither 0x%08h nor 0x%08h", trial,
                             memory_name(memory), word, word_row(memory, word), value, shadow[memory][word], target_new));
            shadow[memory][word] = value;
          end
        end else if (value !== shadow[memory][word]) begin
          word_faults++;
          report($sformatf("%s, %s word %0d (row %0d) changed 0x%08h -> 0x%08h", trial, memory_name(memory), word,
                           word_row(memory, word), shadow[memory][word], value));
          shadow[memory][word] = value;
        end
      end
    end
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

  // One reset against one write. A dry write of the word's present value finds the edge that
  // puts the write on the pins, and the real write repeats it in the same phase, with rst_n
  // falling offset ns after that edge.
  task automatic trial(input int memory, input int word, input realtime offset, input int version);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic        error;
    realtime     dry_start;
    realtime     start;
    realtime     latency;
    realtime     expected_edge;
    realtime     reset_time;
    string       name;
    int          faults_before;

    address = word_address(memory, word);
    old_value = shadow[memory][word];
    new_value = pattern(memory, word, version);

    // dry write
    @(negedge hclk);
    dry_start = $realtime;
    write_edge[memory] = -1.0;
    bus_write(address, old_value);
    if (write_edge[memory] < dry_start || write_row[memory] !== 8'(word_row(memory, word))) begin
      finish_run($sformatf("dry write of %s word %0d not seen at the pins (edge %0.3f ns, row %0h)",
                           memory_name(memory), word, write_edge[memory], write_row[memory]));
    end
    latency = write_edge[memory] - dry_start;

    // write under reset
    wait_repeat(dry_start);
    start = $realtime;
    expected_edge = start + latency;
    reset_time = expected_edge + offset;
    faults_before = faults;
    name = $sformatf("reset at %0.3f ns, %0.1f ns after the write edge at %0.3f ns", reset_time, offset, expected_edge);
    write_edge[memory] = -1.0;
    fork
      bus_transfer(1'b1, address, new_value, read_data, error);
      begin
        #(reset_time - $realtime);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join
    resets++;
    if (error === 1'b1) begin
      answered_error++;
    end else begin
      answered_okay++;
    end

    // a write edge must be where the dry write put it
    if (offset > 0.0 && write_edge[memory] != expected_edge) begin
      target_faults++;
      report($sformatf("%s, %s word %0d: write at the pins at %0.3f ns, not at the expected edge", name,
                       memory_name(memory), word, write_edge[memory]));
    end else if (offset < 0.0 && write_edge[memory] < 0.0) begin
      cut++;
    end

    wait_core_ready();
    -> flush;
    compare_arrays(memory, word, new_value, name);
    row_written[memory][word_row(memory, word)] = 1'b1;
    if (faults > faults_before) begin
      if (faulty_trials == 0 || offset < faulty_first) begin
        faulty_first = offset;
      end
      if (faulty_trials == 0 || offset > faulty_last) begin
        faulty_last = offset;
      end
      faulty_trials++;
    end
  endtask

  initial begin
    realtime     offsets [$];
    int          count [2];
    int          rows [2];
    int          version;
    int          word;
    logic [31:0] value;

    count = '{0, 0};
    rows = '{0, 0};
    version = 1;

    // the write cycle and the one before at 0.1 ns steps, the one after at 1 ns steps
    for (int tenth = 1; tenth <= 99; tenth++) begin
      offsets.push_back(tenth * 0.1ns);
    end
    for (int tenth = 1; tenth <= 99; tenth++) begin
      offsets.push_back(-tenth * 0.1ns);
    end
    for (int step = 0; step < 10; step++) begin
      offsets.push_back(10.1ns + step * 1.0ns);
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
    armed = 1'b1;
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

    // Pass 0 keeps the phase of hclk, pass 1 drifts it by DRIFT_STEP before every trial.
    // Words are taken in a stride that starts at the top row of each memory.
    for (int pass = 0; pass < PASSES; pass++) begin
      foreach (offsets[index]) begin
        for (int memory = 0; memory < 2; memory++) begin
          if (pass == 1) begin
            hclk_stretch = DRIFT_STEP;
            repeat (2) @(negedge hclk);
          end
          if (memory == PARAMETER) begin
            word = (127 - 45 * count[memory]) & 127;
          end else begin
            word = (255 - 97 * count[memory]) & 255;
          end
          count[memory]++;
          trial(memory, word, offsets[index], version++);
        end
      end
    end

    // every word through the bus
    for (int memory = 0; memory < 2; memory++) begin
      for (word = 0; word < WORDS[memory]; word++) begin
        bus_read(word_address(memory, word), value);
        words_read_back++;
        if (value !== shadow[memory][word]) begin
          word_faults++;
          report($sformatf("read back %s word %0d (row %0d): 0x%08h, 0x%08h expected", memory_name(memory), word,
                           word_row(memory, word), value, shadow[memory][word]));
        end
      end
    end

    -> flush;
    #1ps;
    for (int memory = 0; memory < 2; memory++) begin
      for (int row = 0; row < 256; row++) begin
        rows[memory] += row_written[memory][row];
      end
    end
    $display("writes under reset: %0d answered ERROR and %0d OKAY, %0d cut before the pins, target word kept %0d and written %0d times",
             answered_error, answered_okay, cut, kept, written);
    $display("rows addressed under reset: %0d of 64 parameter, %0d of 256 window", rows[PARAMETER], rows[WINDOW]);
    foreach (pin_counts[pin]) begin
      $display("pin changes off a clk edge, %s: %0d", pin, pin_counts[pin]);
    end
    if (faulty_trials > 0) begin
      $display("%0d of %0d resets gave faults, at offsets from %0.1f to %0.1f ns after the write edge", faulty_trials,
               resets, faulty_first, faulty_last);
    end
    if (faults == 0) begin
      $display("MEMRESET PASS: %0d resets at %0d offsets in %0d passes, %0d words compared, %0d read back, no pin change off a clk edge",
               resets, offsets.size(), PASSES, words_compared, words_read_back);
    end else begin
      $display("MEMRESET FAIL: %0d faults (%0d pin changes off a clk edge, %0d words changed, %0d writes off the expected edge) in %0d resets at %0d offsets",
               faults, pin_faults, word_faults, target_faults, resets, offsets.size());
    end
    $finish;
  end

endmodule
