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
  localparam realtime STOPPED_LOW = 60ns;
  localparam realtime CLK_HOLD_LEAD = 1ns;

  // kinds of reset
  localparam int SWEPT = 0;
  localparam int STOPPED = 1;
  localparam int SHORT = 2;

  // restarts of a stopped clk
  localparam int AFTER_RELEASE = 0;
  localparam int LONG_AFTER_RELEASE = 1;
  localparam int DURING_RESET = 2;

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

  // While clk_hold is set, clk falls at its next falling edge and stays low. The generator keeps
  // its 5 ns steps, so clearing clk_hold just before a step of a rising edge restarts clk in
  // its old phase against hclk.
  bit      clk_hold = 1'b0;
  realtime clk_rise = -1.0;

  always #(CLK_PERIOD / 2) begin
    if (clk || !clk_hold) begin
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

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

  // counts, the answers and outcomes by kind of reset
  int resets = 0;
  int words_compared = 0;
  int words_read_back = 0;
  int word_faults = 0;
  int target_faults = 0;
  int answer_faults = 0;
  int memory_reset_faults = 0;
  int memory_reset_pulses = 0;
  int kind_resets [3] = '{0, 0, 0};
  int kind_faulty [3] = '{0, 0, 0};
  int answered_error [3] = '{0, 0, 0};
  int answered_okay [3] = '{0, 0, 0};
  int kept [3] = '{0, 0, 0};
  int written [3] = '{0, 0, 0};
  int cut = 0;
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
  task automatic compare_arrays(input int kind, input int target_memory, input int target_word,
                                input logic [31:0] target_new, input string trial);
    logic [31:0] value;

    -> snapshot;
    #1ps;
    for (int memory = 0; memory < 2; memory++) begin
      for (int word = 0; word < WORDS[memory]; word++) begin
        value = array_word(memory, word);
        words_compared++;
        if (memory == target_memory && word == target_word) begin
          if (value === shadow[memory][word]) begin
            kept[kind]++;
          end else if (value === target_new) begin
            written[kind]++;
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

  // The memory port registers' reset is an internal net, so only the RTL runs check it. Each
  // low pulse must start and end in the time step of a rising clk edge, and a rising edge must
  // see it low, because the registers take it as a synchronous clear.
`ifdef MEMORY_RESET_RTL
  int memory_reset_edges = 0;

  always @(posedge clk) begin
    if (dut.memory_rst_n === 1'b0) begin
      memory_reset_edges++;
    end
  end

  always @(dut.memory_rst_n) begin
    if (armed) begin
      if ($realtime != clk_rise) begin
        memory_reset_faults++;
        report($sformatf("%0.3f ns, memory_rst_n -> %b, %0.3f ns after the clk edge", $realtime, dut.memory_rst_n,
                         $realtime - clk_rise));
      end
      if (dut.memory_rst_n === 1'b0) begin
        memory_reset_pulses++;
        memory_reset_edges = 0;
      end else if (dut.memory_rst_n !== 1'b1) begin
        memory_reset_faults++;
        report($sformatf("%0.3f ns, memory_rst_n unknown", $realtime));
      end else if (memory_reset_edges == 0) begin
        memory_reset_faults++;
        report($sformatf("%0.3f ns, memory_rst_n low pulse seen by no clk edge", $realtime));
      end
    end
  end
`endif

  // exactly one pulse of the memory port reset per core reset, over by the time the bus answers
  task automatic check_memory_reset(input int pulses_before, input string trial);
`ifdef MEMORY_RESET_RTL
    if (memory_reset_pulses - pulses_before != 1 || dut.memory_rst_n !== 1'b1) begin
      memory_reset_faults++;
      report($sformatf("%s, %0d memory_rst_n low pulses, memory_rst_n %b after the core reset", trial,
                       memory_reset_pulses - pulses_before, dut.memory_rst_n));
    end
`endif
  endtask

  // first rising clk edge in the phase of the power-up clock at or after a time
  function automatic realtime clk_grid_edge(input realtime after);
    return CLK_PERIOD / 2 + CLK_PERIOD * $ceil((after - CLK_PERIOD / 2) / CLK_PERIOD);
  endfunction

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

  // A dry write of the word's present value finds the edge that puts the write on the pins, as
  // a delay from the falling hclk edge that started it. The real write repeats it in the same
  // phase a whole number of repeat periods later, and this returns the predicted write edge.
  task automatic write_edge_ahead(input int memory, input int word, output realtime expected_edge);
    realtime dry_start;
    realtime latency;

    @(negedge hclk);
    dry_start = $realtime;
    write_edge[memory] = -1.0;
    bus_write(word_address(memory, word), shadow[memory][word]);
    if (write_edge[memory] < dry_start || write_row[memory] !== 8'(word_row(memory, word))) begin
      finish_run($sformatf("dry write of %s word %0d not seen at the pins (edge %0.3f ns, row %0h)",
                           memory_name(memory), word, write_edge[memory], write_row[memory]));
    end
    latency = write_edge[memory] - dry_start;
    wait_repeat(dry_start);
    expected_edge = $realtime + latency;
    write_edge[memory] = -1.0;
  endtask

  // after the reset: bus ready, arrays and the memory port reset
  task automatic close_trial(input int kind, input int memory, input int word, input logic [31:0] new_value,
                             input logic error, input string name, input int pulses_before);
    resets++;
    kind_resets[kind]++;
    if (error === 1'b1) begin
      answered_error[kind]++;
    end else begin
      answered_okay[kind]++;
    end
    wait_core_ready();
    -> flush;
    compare_arrays(kind, memory, word, new_value, name);
    check_memory_reset(pulses_before, name);
    row_written[memory][word_row(memory, word)] = 1'b1;
  endtask

  // One reset against one write, rst_n falling offset ns after the predicted write edge.
  task automatic trial(input int memory, input int word, input realtime offset, input int version);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic        error;
    realtime     expected_edge;
    realtime     reset_time;
    string       name;
    int          faults_before;
    int          pulses_before;

    address = word_address(memory, word);
    new_value = pattern(memory, word, version);
    write_edge_ahead(memory, word, expected_edge);
    reset_time = expected_edge + offset;
    faults_before = faults;
    pulses_before = memory_reset_pulses;
    name = $sformatf("reset at %0.3f ns, %0.1f ns after the write edge at %0.3f ns", reset_time, offset, expected_edge);
    fork
      bus_transfer(1'b1, address, new_value, read_data, error);
      begin
        #(reset_time - $realtime);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join

    // a write edge must be where the dry write put it
    if (offset > 0.0 && write_edge[memory] != expected_edge) begin
      target_faults++;
      report($sformatf("%s, %s word %0d: write at the pins at %0.3f ns, not at the expected edge", name,
                       memory_name(memory), word, write_edge[memory]));
    end else if (offset < 0.0 && write_edge[memory] < 0.0) begin
      cut++;
    end

    close_trial(SWEPT, memory, word, new_value, error, name, pulses_before);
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

  // The write is on the pins when clk stops low after the write edge, and rst_n falls offset ns
  // after that edge. clk restarts in its old phase after rst_n rises, long after, or while
  // rst_n is still low. The bus must answer ERROR, since no acknowledge can cross before the
  // core leaves reset.
  task automatic stopped_trial(input int memory, input int word, input realtime offset, input int restart,
                               input int version);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic        error;
    realtime     expected_edge;
    realtime     reset_time;
    realtime     restart_edge;
    string       name;
    int          faults_before;
    int          pulses_before;

    address = word_address(memory, word);
    new_value = pattern(memory, word, version);
    write_edge_ahead(memory, word, expected_edge);
    reset_time = expected_edge + offset;
    faults_before = faults;
    pulses_before = memory_reset_pulses;
    name = $sformatf("clk stopped after the write edge at %0.3f ns, reset at %0.3f ns", expected_edge, reset_time);
    fork
      bus_transfer(1'b1, address, new_value, read_data, error);
      begin
        #(expected_edge + CLK_HOLD_LEAD - $realtime);
        clk_hold = 1'b1;
        if (write_edge[memory] != expected_edge) begin
          target_faults++;
          report($sformatf("%s, %s word %0d: write not on the pins when clk stopped", name, memory_name(memory), word));
        end
        #(reset_time - $realtime);
        rst_n = 1'b0;
        if (restart == DURING_RESET) begin
          restart_edge = clk_grid_edge(reset_time + 2 * CLK_PERIOD);
          #(restart_edge - CLK_HOLD_LEAD - $realtime);
          clk_hold = 1'b0;
          #(reset_time + STOPPED_LOW - $realtime);
          rst_n = 1'b1;
        end else begin
          #(STOPPED_LOW);
          rst_n = 1'b1;
          restart_edge = clk_grid_edge($realtime + (restart == AFTER_RELEASE ? 2ns : 200ns));
          #(restart_edge - CLK_HOLD_LEAD - $realtime);
          clk_hold = 1'b0;
        end
      end
    join
    name = $sformatf("%s, clk restarted at %0.3f ns", name, restart_edge);

    // The restart is not on an hclk edge, and a poll started between edges could end before any
    // rising edge takes it and read the idle bus as OKAY.
    @(negedge hclk);
    if (error !== 1'b1) begin
      answer_faults++;
      report($sformatf("%s, %s word %0d: write answered hresp %b, ERROR expected", name, memory_name(memory), word,
                       error));
    end

    close_trial(STOPPED, memory, word, new_value, error, name, pulses_before);
    if (faults > faults_before) begin
      kind_faulty[STOPPED]++;
    end
  endtask

  // A rst_n pulse of width ns, offset ns from the write edge, that no rising clk edge meets.
  // A write answered OKAY must have written its word.
  task automatic short_trial(input int memory, input int word, input realtime offset, input realtime width,
                             input int version);
    logic [15:0] address;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic        error;
    realtime     expected_edge;
    realtime     reset_time;
    realtime     edge_at_reset;
    string       name;
    int          faults_before;
    int          pulses_before;

    address = word_address(memory, word);
    new_value = pattern(memory, word, version);
    write_edge_ahead(memory, word, expected_edge);
    reset_time = expected_edge + offset;
    faults_before = faults;
    pulses_before = memory_reset_pulses;
    name = $sformatf("%0.2f ns reset at %0.3f ns, %0.1f ns after the write edge at %0.3f ns", width, reset_time,
                     offset, expected_edge);
    fork
      bus_transfer(1'b1, address, new_value, read_data, error);
      begin
        #(reset_time - $realtime);
        rst_n = 1'b0;
        edge_at_reset = write_edge[memory];
        #(width);
        rst_n = 1'b1;
        if (clk_rise > reset_time) begin
          finish_run($sformatf("%s: a clk edge at %0.3f ns falls inside the pulse", name, clk_rise));
        end
      end
    join
    if (offset > 0.0 && edge_at_reset != expected_edge) begin
      target_faults++;
      report($sformatf("%s, %s word %0d: write not on the pins at the expected edge", name, memory_name(memory), word));
    end
    @(negedge hclk);

    close_trial(SHORT, memory, word, new_value, error, name, pulses_before);
    if (error === 1'b0 && array_word(memory, word) !== new_value) begin
      answer_faults++;
      report($sformatf("%s, %s word %0d: write answered OKAY but not written", name, memory_name(memory), word));
    end
    if (faults > faults_before) begin
      kind_faulty[SHORT]++;
    end
  endtask

  initial begin
    realtime     offsets [$];
    realtime     stop_offsets [$];
    realtime     short_offsets [$];
    realtime     short_widths [$];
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

    // clk stopped: rst_n falls in the low phase of the write cycle, either side of the missing
    // edge, and long after it
    stop_offsets = '{5.5ns, 9.9ns, 10.1ns, 40.0ns};

    // Pulses of 0.45 ns in every 1 ns of the write cycle and the one before, and of 4 ns where
    // they fit in a cycle. Both widths end at least 0.05 ns before the next clk edge.
    for (int step = 0; step < 10; step++) begin
      short_offsets.push_back(-9.5ns + step * 1.0ns);
      short_widths.push_back(0.45ns);
      short_offsets.push_back(0.5ns + step * 1.0ns);
      short_widths.push_back(0.45ns);
    end
    for (int step = 0; step < 6; step++) begin
      short_offsets.push_back(-9.5ns + step * 1.0ns);
      short_widths.push_back(4.0ns);
      short_offsets.push_back(0.5ns + step * 1.0ns);
      short_widths.push_back(4.0ns);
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
    compare_arrays(SWEPT, -1, -1, 32'd0, "after the load");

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

    // resets with clk stopped, then pulses shorter than a clk period, in the phase of hclk
    // that the sweep left
    foreach (stop_offsets[index]) begin
      for (int restart = AFTER_RELEASE; restart <= DURING_RESET; restart++) begin
        for (int memory = 0; memory < 2; memory++) begin
          word = memory == PARAMETER ? (127 - 45 * count[memory]) & 127 : (255 - 97 * count[memory]) & 255;
          count[memory]++;
          stopped_trial(memory, word, stop_offsets[index], restart, version++);
        end
      end
    end

    foreach (short_offsets[index]) begin
      for (int memory = 0; memory < 2; memory++) begin
        word = memory == PARAMETER ? (127 - 45 * count[memory]) & 127 : (255 - 97 * count[memory]) & 255;
        count[memory]++;
        short_trial(memory, word, short_offsets[index], short_widths[index], version++);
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
             answered_error[SWEPT], answered_okay[SWEPT], cut, kept[SWEPT], written[SWEPT]);
    $display("writes under reset with clk stopped: %0d answered ERROR and %0d OKAY, target word kept %0d and written %0d times",
             answered_error[STOPPED], answered_okay[STOPPED], kept[STOPPED], written[STOPPED]);
    $display("writes under short resets: %0d answered ERROR and %0d OKAY, target word kept %0d and written %0d times",
             answered_error[SHORT], answered_okay[SHORT], kept[SHORT], written[SHORT]);
`ifdef MEMORY_RESET_RTL
    $display("memory_rst_n: %0d low pulses in %0d resets", memory_reset_pulses, resets);
`endif
    $display("rows addressed under reset: %0d of 64 parameter, %0d of 256 window", rows[PARAMETER], rows[WINDOW]);
    foreach (pin_counts[pin]) begin
      $display("pin changes off a clk edge, %s: %0d", pin, pin_counts[pin]);
    end
    if (faulty_trials > 0) begin
      $display("%0d of %0d swept resets gave faults, at offsets from %0.1f to %0.1f ns after the write edge", faulty_trials,
               kind_resets[SWEPT], faulty_first, faulty_last);
    end
    if (kind_faulty[STOPPED] + kind_faulty[SHORT] > 0) begin
      $display("%0d of %0d resets with clk stopped and %0d of %0d short resets gave faults", kind_faulty[STOPPED],
               kind_resets[STOPPED], kind_faulty[SHORT], kind_resets[SHORT]);
    end
    if (faults == 0) begin
`ifdef MEMORY_RESET_RTL
      $display("MEMRESET PASS: %0d resets at %0d offsets in %0d passes, %0d with clk stopped, %0d short, %0d words compared, %0d read back, no pin change off a clk edge, one memory_rst_n pulse per reset",
               kind_resets[SWEPT], offsets.size(), PASSES, kind_resets[STOPPED], kind_resets[SHORT], words_compared,
               words_read_back);
`else
      $display("MEMRESET PASS: %0d resets at %0d offsets in %0d passes, %0d with clk stopped, %0d short, %0d words compared, %0d read back, no pin change off a clk edge",
               kind_resets[SWEPT], offsets.size(), PASSES, kind_resets[STOPPED], kind_resets[SHORT], words_compared,
               words_read_back);
`endif
    end else begin
      $display("MEMRESET FAIL: %0d faults (%0d pin changes off a clk edge, %0d words changed, %0d writes off the expected edge, %0d bus answers, %0d memory_rst_n) in %0d resets, %0d of them swept at %0d offsets",
               faults, pin_faults, word_faults, target_faults, answer_faults, memory_reset_faults, resets,
               kind_resets[SWEPT], offsets.size());
    end
    $finish;
  end

endmodule
