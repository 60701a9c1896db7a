`timescale 1ns/1ps

module issue_tb;
  import rce_pkg::*;

  localparam int REPORTED = 20;
  localparam int CHAIN_LIMIT = 2000;
  localparam int SET_GAP = 6;

  typedef struct {
    logic [ADDR_BITS-1:0] base;
    logic [3:0]           lane_bit;
    logic                 radix2;
    logic [13:0]          count [1:3];
    logic [ADDR_BITS-1:0] stride [4];
    logic                 magnitude;
  } set_t;

  typedef struct {
    int                   lane;
    logic [ADDR_BITS-1:0] address;
    longint               issued;
    longint               written;
    logic                 late;
  } write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic memory_rst_n;
  logic scan_en = 1'b0;

  assign memory_rst_n = rst_n;

  // sequencer side
  logic                 issue_enable = 1'b0;
  logic                 set_ready = 1'b0;
  logic                 set_end = 1'b0;
  pass_cfg_t            set_cfg = '0;
  logic [ADDR_BITS-1:0] set_base = '0;
  logic [3:0]           set_lane_bit = '0;
  logic [3:0]           set_fft_shift = '0;
  logic [2:0]           set_fft_log2 = 3'd5;
  logic [2:0]           set_span_log2 = '0;
  logic [8:0]           set_window_base = '0;
  logic [13:0]          set_count [1:3] = '{default: 14'd1};
  logic [ADDR_BITS-1:0] set_stride [4] = '{default: 13'd1};
  logic                 set_wanted;
  logic                 set_load;
  logic                 idle;

  logic [5:0]           credits = 6'd32;
  logic                 credit_take;
  logic                 credit_radix2;

  logic                 read_valid [LANES];
  logic [ADDR_BITS-1:0] read_address [LANES];
  logic [2:0]           read_bank [LANES];
  logic                 window_read;
  logic [7:0]           window_row;
  logic                 tag_valid [LANES];
  logic [2:0]           tag_bank [LANES];
  logic                 tag_window_half;
  logic [1:0]           tag_leg;
  logic                 tag_slot;
  logic [3:0]           tag_span_index;
  pass_cfg_t            tag_cfg;
  logic                 write_valid [LANES];
  logic                 result_magnitude [LANES];
  logic [ADDR_BITS-1:0] result_address [LANES];
  logic                 result_slot;
  logic                 result_last;
  logic                 lane_write [LANES];

  rce_issue dut (.*);

  // the lanes write back in the cycle that the scoreboard names
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_write[l] = write_valid[l];
  end

  always #5 clk = ~clk;

  // chain under test
  set_t  chain [$];
  string chain_name = "reset";
  int    chain_gap = SET_GAP;
  logic  credit_dips = 1'b0;

  // model of the pass and of the pending writes
  longint now = 0;
  longint chain_start = 0;
  logic   active = 1'b0;
  set_t   pass;
  logic   pass_end = 1'b0;
  logic [ADDR_BITS-1:0] pass_address [$];
  int     position = 0;
  int     legs = 4;
  logic [ADDR_BITS-1:0] keep_mask = '0;
  write_t pending [$];

  logic   load_before = 1'b0;
  set_t   loaded;
  logic   loaded_end = 1'b0;
  logic   expect_issue = 1'b0;
  string  stall_reason = "";
  longint last_issue_cycle = -1000;
  longint end_issue_cycle = -1000;
  logic   expect_credit = 1'b0;

  // counts for the report
  int     faults = 0;
  int     chains = 0;
  longint issues = 0;
  longint stalls = 0;
  longint samples = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  int     set_index = 0;
  longint first_issue [$];
  longint final_issue [$];
  bit     sole [2][LATENCY][2];

  function automatic void fault(string what, longint at = now);
    faults++;
    if (faults <= REPORTED)
      $display("issue: %s, cycle %0d: %s", chain_name, at - chain_start, what);
    $error("issue test: %s", what);
  endfunction

  function automatic set_t make_set(int base, int lane_bit, int legs, int leg_stride,
                                    int count1 = 1, int stride1 = 1, int count2 = 1, int stride2 = 1,
                                    bit magnitude = 1'b0);
    set_t set;
    set.base = ADDR_BITS'(base);
    set.lane_bit = 4'(lane_bit);
    set.radix2 = (legs == 2);
    set.count[1] = 14'(count1);
    set.count[2] = 14'(count2);
    set.count[3] = 14'd1;
    set.stride[0] = ADDR_BITS'(leg_stride);
    set.stride[1] = ADDR_BITS'(stride1);
    set.stride[2] = ADDR_BITS'(stride2);
    set.stride[3] = 13'd1;
    set.magnitude = magnitude;
    return set;
  endfunction

  function automatic logic masked_match(logic [ADDR_BITS-1:0] a, logic [ADDR_BITS-1:0] b);
    return ((a ^ b) & keep_mask) == '0;
  endfunction

  // lane 0 addresses of a pass in issue order, loop 0 innermost
  function automatic void start_pass(set_t set, logic last);
    logic [ADDR_BITS-1:0] leg_mask;
    pass = set;
    pass_end = last;
    legs = set.radix2 ? 2 : 4;
    leg_mask = set.stride[0] | (set.radix2 ? '0 : (set.stride[0] << 1));
    keep_mask = ~leg_mask;
    pass_address.delete();
    for (int i3 = 0; i3 < set.count[3]; i3++)
      for (int i2 = 0; i2 < set.count[2]; i2++)
        for (int i1 = 0; i1 < set.count[1]; i1++)
          for (int i0 = 0; i0 < legs; i0++)
            pass_address.push_back(ADDR_BITS'(set.base + i0 * set.stride[0] + i1 * set.stride[1]
                                              + i2 * set.stride[2] + i3 * set.stride[3]));
    position = 0;
    active = 1'b1;
  endfunction

  function automatic logic [ADDR_BITS-1:0] lane_address(int lane, logic [ADDR_BITS-1:0] address0);
    return (lane == 0) ? address0 : ADDR_BITS'(address0 + (ADDR_BITS'(1) << pass.lane_bit));
  endfunction

  // the issue of the cycle before, seen at the read port
  function automatic void take_issue(longint issued);
    logic [ADDR_BITS-1:0] address [LANES];

    if (!active) begin
      fault("lanes read with no pass loaded", issued);
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      address[l] = lane_address(l, pass_address[position]);
      if (read_address[l] !== address[l])
        fault($sformatf("lane %0d reads %0d, the pass's next address is %0d", l, read_address[l], address[l]), issued);
    end

    // the scoreboard's promise, judged on what the port shows
    for (int l = 0; l < LANES; l++)
      foreach (pending[p])
        if (pending[p].address == read_address[l] && pending[p].issued < issued
            && (pending[p].written < 0 || pending[p].written >= issued))
          fault($sformatf("lane %0d reads %0d while lane %0d's write of it, issued in cycle %0d, lands in cycle %0d",
                          l, read_address[l], pending[p].lane, pending[p].issued - chain_start,
                          pending[p].issued + LATENCY - chain_start), issued);

    if (!pass.magnitude)
      for (int l = 0; l < LANES; l++)
        pending.push_back('{lane: l, address: read_address[l], issued: issued, written: -1, late: 1'b0});

    expect_credit = pass.magnitude && (position % legs == 0);
    if (position == 0)
      first_issue.push_back(issued - chain_start);
    issues++;
    last_issue_cycle = issued;
    position++;
    if (position == pass_address.size()) begin
      final_issue.push_back(issued - chain_start);
      if (pass_end)
        end_issue_cycle = issued;
      active = 1'b0;
    end
  endfunction

  // write-backs at this edge, matched to the oldest sample of their lane
  function automatic void take_writes();
    for (int l = 0; l < LANES; l++) begin
      if (write_valid[l] === 1'b1) begin
        int found;
        found = -1;
        foreach (pending[p])
          if (found < 0 && pending[p].lane == l && pending[p].written < 0)
            found = p;
        if (found < 0) begin
          fault($sformatf("lane %0d writes %0d back with no sample issued", l, result_address[l]));
        end else begin
          int latency;
          latency = int'(now - pending[found].issued);
          if (result_address[l] !== pending[found].address)
            fault($sformatf("lane %0d writes %0d back where %0d, issued in cycle %0d, is due",
                            l, result_address[l], pending[found].address, pending[found].issued - chain_start));
          if (latency != LATENCY)
            fault($sformatf("lane %0d writes %0d back %0d cycles after issue", l, pending[found].address, latency));
          if (lane_write[l] !== 1'b1)
            fault($sformatf("lane %0d: no lane write with write_valid", l));
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
          pending[found].written = now;
          samples++;
        end
      end else if (write_valid[l] !== 1'b0) begin
        fault($sformatf("lane %0d: write_valid is %b", l, write_valid[l]));
      end
    end

    foreach (pending[p])
      if (pending[p].written < 0 && !pending[p].late && now - pending[p].issued >= LATENCY) begin
        fault($sformatf("lane %0d: %0d, issued in cycle %0d, not written back %0d cycles later",
                        pending[p].lane, pending[p].address, pending[p].issued - chain_start, LATENCY));
        pending[p].late = 1'b1;
      end

    while (pending.size() > 0 && pending[0].written >= 0 && pending[0].written < now - 1)
      void'(pending.pop_front());
  endfunction

  // leg-0 decision of this cycle, and which scoreboard terms hold it
  function automatic void decide();
    logic hazard;
    logic credit_short;
    int   terms;
    int   term_lane;
    int   term_entry;
    int   term_address;

    expect_issue = 1'b0;
    stall_reason = "";
    if (!active)
      return;
    if (position % legs != 0) begin
      expect_issue = 1'b1;
      return;
    end

    hazard = 1'b0;
    terms = 0;
    foreach (pending[p]) begin
      longint entry;
      entry = now - 1 - pending[p].issued;
      if (entry >= 0 && entry < LATENCY) begin
        for (int j = 0; j < LANES; j++) begin
          if (masked_match(pending[p].address, lane_address(j, pass_address[position]))) begin
            hazard = 1'b1;
            terms++;
            term_lane = pending[p].lane;
            term_entry = int'(entry);
            term_address = j;
            if (stall_reason == "")
              stall_reason = $sformatf("lane %0d's leg-0 address %0d meets lane %0d's write of %0d in entry %0d",
                                       j, lane_address(j, pass_address[position]), pending[p].lane,
                                       pending[p].address, entry);
          end
        end
      end
    end
    credit_short = pass.magnitude && (credits < (pass.radix2 ? 6'd2 : 6'd4));
    if (credit_short && stall_reason == "")
      stall_reason = $sformatf("%0d map credits", credits);
    if (hazard && terms == 1 && !credit_short)
      sole[term_lane][term_entry][term_address] = 1'b1;
    expect_issue = !(hazard || credit_short);
    if (!expect_issue)
      stalls++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      active = 1'b0;
      pending.delete();
      load_before = 1'b0;
      expect_issue = 1'b0;
      expect_credit = 1'b0;
    end else begin
      now++;

      // the cycle before
      if (read_valid[0] !== read_valid[LANES - 1])
        fault("the lanes' read_valid differ");
      if (read_valid[0] === 1'b1) begin
        if (!expect_issue && active)
          fault($sformatf("lanes issue %0d and %0d while the model stalls: %s", lane_address(0, pass_address[position]),
                          lane_address(1, pass_address[position]), stall_reason), now - 1);
        take_issue(now - 1);
      end else if (read_valid[0] === 1'b0) begin
        if (expect_issue)
          fault($sformatf("no issue of %0d and %0d with no pending write of their legs", lane_address(0, pass_address[position]),
                          lane_address(1, pass_address[position])), now - 1);
      end else begin
        fault("read_valid is unknown");
      end
      if (credit_take !== expect_credit)
        fault($sformatf("credit_take is %b after a decision with %0d", credit_take, expect_credit));
      expect_credit = 1'b0;

      if (load_before) begin
        if (active)
          fault("a set loaded before the pass's last issue");
        start_pass(loaded, loaded_end);
        set_index++;
      end

      take_writes();

      // this cycle
      if (set_wanted !== (!active || position == pass_address.size() - 1))
        fault($sformatf("set_wanted is %b with %0s", set_wanted, active ? $sformatf("the pass at %0d of %0d", position, pass_address.size()) : "no pass"));
      if (set_load !== (set_wanted && set_ready))
        fault("set_load is not set_wanted with set_ready");
      load_before = (set_load === 1'b1);
      if (load_before) begin
        loaded.base = set_base;
        loaded.lane_bit = set_lane_bit;
        loaded.radix2 = set_cfg.radix2;
        loaded.count = set_count;
        loaded.stride = set_stride;
        loaded.magnitude = set_cfg.magnitude_en;
        loaded_end = set_end;
        if (set_index == 0)
          chain_start = now + 1;
      end

      if (idle !== (!active && last_issue_cycle < now - LATENCY))
        fault($sformatf("idle is %b", idle));
      if (result_last !== (now == end_issue_cycle + LATENCY))
        fault($sformatf("result_last is %b", result_last));

      decide();
    end
  end

  function automatic string cycle_list(longint cycles [$]);
    string text;
    text = "";
    foreach (cycles[c])
      text = {text, $sformatf(" %0d", cycles[c])};
    return text;
  endfunction

  // sequencer stand-in, each set ready chain_gap cycles after the load before it
  task automatic run_chain(string name, int gap = SET_GAP, bit dips = 1'b0);
    int waited;
    int faults_before;

    chain_name = name;
    chain_gap = gap;
    credit_dips = dips;
    set_index = 0;
    first_issue.delete();
    final_issue.delete();
    faults_before = faults;
    stalls = 0;

    for (int s = 0; s < chain.size(); s++) begin
      if (s > 0)
        repeat (gap) @(posedge clk);
      set_base <= chain[s].base;
      set_lane_bit <= chain[s].lane_bit;
      set_count <= chain[s].count;
      set_stride <= chain[s].stride;
      set_cfg <= '{window_en: 1'b1, butterfly_en: 1'b1, twiddle_en: 1'b1, magnitude_en: chain[s].magnitude,
                   radix2: chain[s].radix2, scale: 2'd2, twiddle_shift: 3'd0};
      set_end <= (s == chain.size() - 1);
      set_ready <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (set_load !== 1'b1 && waited < CHAIN_LIMIT);
      set_ready <= 1'b0;
      if (waited >= CHAIN_LIMIT)
        fault($sformatf("set %0d never loaded", s));
    end

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(idle === 1'b1 && !active && !load_before) && waited < CHAIN_LIMIT);
    if (waited >= CHAIN_LIMIT)
      fault("the chain did not drain");
    repeat (3) @(posedge clk);

    $display("chain %s: %0d sets, first issues%s, last issues%s, %0d stall cycles, %0d faults",
             name, chain.size(), cycle_list(first_issue), cycle_list(final_issue), stalls, faults - faults_before);
    chains++;
    chain.delete();
  endtask

  // map credits dip below a butterfly's need where a chain asks for it
  always @(posedge clk)
    credits <= (credit_dips && (now % 5) < 2) ? 6'd1 : 6'd32;

  initial begin
    if (LANES != 2) begin
      $display("ISSUE FAIL: the test needs two lanes, the package gives %0d", LANES);
      $error("issue test: %0d lanes", LANES);
      $finish;
    end

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    issue_enable <= 1'b1;
    repeat (3) @(posedge clk);

    // design review V4: B matches only lane 1's write of 15 from A's last pair
    chain.push_back(make_set(0, 1, 2, 1, 4, 4));
    chain.push_back(make_set(15, 5, 2, 16));
    run_chain("v4");

    // V2, B loaded at A's last issue
    chain.push_back(make_set(0, 2, 2, 1));
    chain.push_back(make_set(4, 3, 2, 1));
    run_chain("v2", 0);

    // V4 with B fetched after A ends
    chain.push_back(make_set(0, 1, 2, 1, 4, 4));
    chain.push_back(make_set(15, 5, 2, 16));
    run_chain("v4-late", 20);

    // every leg of B is one of A's writes, the last one A's last issue
    chain.push_back(make_set(0, 8, 4, 1, 4, 16));
    chain.push_back(make_set(3, 7, 4, 16));
    run_chain("radix4-legs");

    // no common address
    chain.push_back(make_set(0, 8, 4, 1, 4, 16));
    chain.push_back(make_set(1024, 8, 4, 1));
    run_chain("apart");

    // the range passes 2 and 3 in small
    chain.push_back(make_set(0, 6, 4, 4, 4, 1));
    chain.push_back(make_set(0, 6, 4, 1, 4, 4));
    run_chain("range");

    // a magnitude pass stalls on A and leaves no entry for C
    chain.push_back(make_set(0, 1, 2, 1, 4, 4));
    chain.push_back(make_set(15, 5, 2, 16, 4, 64, 1, 1, 1'b1));
    chain.push_back(make_set(15, 5, 2, 16, 4, 64));
    run_chain("magnitude", SET_GAP, 1'b1);

    // B's leg 0 of lane 0, then of lane 1, meets one write of A at each offset
    for (int offset = 0; offset < 32; offset++) begin
      chain.push_back(make_set(1024, 4, 2, 1, 8, 2));
      chain.push_back(make_set(1024 + offset, 6, 2, 32));
      run_chain($sformatf("offset-lane0-%0d", offset));
      chain.push_back(make_set(1024, 4, 2, 1, 8, 2));
      chain.push_back(make_set(offset, 10, 2, 32));
      run_chain($sformatf("offset-lane1-%0d", offset));
    end

    report();
    $finish;
  end

  function automatic void report();
    int reached;
    string missing;
    reached = 0;
    missing = "";
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < LATENCY; k++)
        for (int j = 0; j < 2; j++)
          if (sole[l][k][j])
            reached++;
          else if (missing.len() < 200)
            missing = {missing, $sformatf(" (%0d,%0d,%0d)", l, k, j)};
    $display("issue: %0d chains, %0d issues, %0d samples written back in %0d to %0d cycles, %0d of %0d scoreboard terms held a stall alone",
             chains, issues, samples, latency_min, latency_max, reached, 4 * LATENCY);
    if (reached != 4 * LATENCY) begin
      $display("issue: terms (lane, entry, leg-0 address of lane) never alone:%s", missing);
      fault($sformatf("only %0d of %0d scoreboard terms held a stall alone", reached, 4 * LATENCY));
    end
    if (faults != 0)
      $display("ISSUE FAIL: %0d faults in %0d chains at %0d lanes", faults, chains, LANES);
    else if (samples == 0)
      $display("ISSUE FAIL: no sample written back");
    else
      $display("ISSUE PASS: %0d chains, every read clear of pending writes, %0d samples written back %0d cycles after issue, %0d of %0d terms held a stall alone",
               chains, samples, LATENCY, reached, 4 * LATENCY);
  endfunction

  initial begin
    #1ms;
    $display("ISSUE FAIL: watchdog at %0t", $time);
    $error("issue test: watchdog");
    $finish;
  end

endmodule
