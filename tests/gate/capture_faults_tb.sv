`timescale 1ns / 1ps

module capture_faults_tb;

  localparam realtime STEP = 10ns;
  localparam int CLOCKS = 2;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;

  logic        adc_valid;
  logic [31:0] adc_data;
  logic [1:0]  adc_channel;
  logic        adc_chirp_start;
  logic        adc_frame_start;
  logic        map_ready;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;

  wire         map_valid;
  wire  [31:0] map_data;
  wire         map_last;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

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
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // forces and reads of this netlist, from capture_faults.py
  `include "capture_access.svh"

  // table from the netlist
  string clock_name [CLOCKS] = '{"clk", "hclk"};
  int    flop_clock [FLOPS];
  string flop_mask [FLOPS];
  int    flop_gate [FLOPS];
  string flop_name [FLOPS];
  int    gate_clock [GATES];
  bit    gate_apart [GATES];
  string gate_name [GATES];
  int    gate_flops [GATES][$];
  bit    fault_value [FAULTS];
  bit    fault_apart [FAULTS];
  int    fault_gates [FAULTS][$];
  string fault_site [FAULTS];
  bit    fault_clock [FAULTS][CLOCKS];

  function automatic int clock_index(string name, string line);
    foreach (clock_name[i]) begin
      if (clock_name[i] == name) begin
        return i;
      end
    end
    $fatal(1, "clock %s is neither clk nor hclk: %s", name, line);
    return 0;
  endfunction

  task automatic read_table(string path);
    int    file;
    string line;
    string kind;
    string clock;
    string group;
    string mask;
    string gates;
    string name;
    int    index;
    int    gate;
    int    value;
    int    flops_read = 0;
    int    gates_read = 0;
    int    faults_read = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the fault table %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line == "\n") begin
        continue;
      end
      void'($sscanf(line, "%s", kind));
      if (kind == "clocks") begin
        continue;
      end else if (kind == "gate" && $sscanf(line, "gate %d %s %s %s", index, clock, group, name) == 4
                   && index >= 0 && index < GATES) begin
        gate_clock[index] = clock_index(clock, line);
        gate_apart[index] = group == "apart";
        gate_name[index] = name;
        gates_read++;
      end else if (kind == "flop" && $sscanf(line, "flop %d %s %s %d %s", index, clock, mask, gate, name) == 5
                   && index >= 0 && index < FLOPS && gate < GATES) begin
        flop_clock[index] = clock_index(clock, line);
        flop_mask[index] = mask;
        flop_gate[index] = gate;
        flop_name[index] = name;
        flops_read++;
      end else if (kind == "fault" && $sscanf(line, "fault %d %d %s %s", index, value, group, gates) == 4
                   && index >= 0 && index < FAULTS) begin
        fault_value[index] = value != 0;
        fault_apart[index] = group == "apart";
        fault_site[index] = tail(line, 5);
        for (int start = 0, stop = 0; stop <= gates.len(); stop++) begin
          if (stop == gates.len() || gates[stop] == ",") begin
            gate = gates.substr(start, stop - 1).atoi();
            if (gate < 0 || gate >= GATES) begin
              $fatal(1, "no gate %0d: %s", gate, line);
            end
            fault_gates[index].push_back(gate);
            start = stop + 1;
          end
        end
        faults_read++;
      end else begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
    end
    $fclose(file);
    if (flops_read != FLOPS || gates_read != GATES || faults_read != FAULTS) begin
      $fatal(1, "%s lists %0d flops, %0d gates and %0d faults, the netlist's include %0d, %0d and %0d", path,
             flops_read, gates_read, faults_read, FLOPS, GATES, FAULTS);
    end
    foreach (flop_clock[i]) begin
      if (flop_gate[i] >= 0 && flop_mask[i] == "-") begin
        gate_flops[flop_gate[i]].push_back(i);
      end
    end
    foreach (fault_gates[f]) begin
      for (int k = 0; k < fault_gates[f].size(); k++) begin
        fault_clock[f][gate_clock[fault_gates[f][k]]] = 1'b1;
      end
    end
  endtask

  // rest of a line after its first fields, since a fault's site holds a space
  function automatic string tail(string line, int fields);
    int count = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " && ++count == fields) begin
        return line.substr(i + 1, line.len() - (line[line.len() - 1] == "\n" ? 2 : 1));
      end
    end
    $fatal(1, "fewer than %0d fields in %s", fields + 1, line);
    return "";
  endfunction

  // every scan flop loaded through its data pin, with both clocks pulsed as in shift
  task automatic load(output logic test [GATES]);
    logic latched [GATES];
    scan_en = 1'b1;
    force_loads();
    #STEP;
    read_gates(latched, test);
    clk = 1'b1;
    hclk = 1'b1;
    #STEP;
    clk = 1'b0;
    hclk = 1'b0;
    release_loads();
    #STEP;
    scan_en = 1'b0;
    #STEP;
  endtask

  task automatic pulse(int clock);
    if (clock == 0) begin
      clk = 1'b1;
    end else begin
      hclk = 1'b1;
    end
    #STEP;
    clk = 1'b0;
    hclk = 1'b0;
    #STEP;
  endtask

  // the first faults of the list whose gates are all different
  function automatic void split(ref int pending [$], output int group [$], output bit busy [GATES]);
    int rest [$];
    busy = '{default: 1'b0};
    group = {};
    foreach (pending[n]) begin
      bit free;
      free = 1'b1;
      for (int k = 0; k < fault_gates[pending[n]].size(); k++) begin
        free &= !busy[fault_gates[pending[n]][k]];
      end
      if (!free) begin
        rest.push_back(pending[n]);
        continue;
      end
      group.push_back(pending[n]);
      for (int k = 0; k < fault_gates[pending[n]].size(); k++) begin
        busy[fault_gates[pending[n]][k]] = 1'b1;
      end
    end
    pending = rest;
  endfunction

  // Every other pair of patterns sets a register with a chance of 1 in 64, so that the idle and
  // empty states behind enables such as the sequencer's end of frame come up as well. Its enable
  // needs one register set and about 80 clear at two lanes, which such a load gives about once
  // in 230 captures.
  task automatic draw_pattern(int pattern);
    bit sparse;
    sparse = (pattern / CLOCKS) % 2 == 1;
    foreach (load_bits[i]) begin
      load_bits[i] = sparse ? $urandom_range(63) == 0 : $urandom_range(1);
    end
    adc_valid = $urandom_range(1);
    adc_data = $urandom;
    adc_channel = $urandom_range(3);
    adc_chirp_start = $urandom_range(1);
    adc_frame_start = $urandom_range(1);
    map_ready = $urandom_range(1);
    hsel = $urandom_range(1);
    haddr = $urandom;
    htrans = $urandom_range(3);
    hwrite = $urandom_range(1);
    hsize = $urandom_range(7);
    hwdata = $urandom;
    hready = $urandom_range(1);
  endtask

  function automatic string mask_kinds(int gate);
    bit memory = 1'b0;
    bit crossing = 1'b0;
    foreach (flop_gate[i]) begin
      if (flop_gate[i] == gate) begin
        memory |= flop_mask[i] == "memory";
        crossing |= flop_mask[i] == "crossing";
      end
    end
    return memory && crossing ? "memory read data and the other clock's data" :
           memory ? "memory read data" : crossing ? "the other clock's data" : "nothing";
  endfunction

  initial begin
    run();
  end

  task automatic run();
    string table_path;
    string report_path;
    int    report;
    int    seed;
    int    patterns;
    bit    full;
    int    captures [CLOCKS];
    int    runs = 0;
    int    unknown_bits = 0;
    string first_unknown;
    int    leaks = 0;
    string first_leak;
    int    mismatches = 0;
    int    errors = 0;

    logic  good [FLOPS];
    logic  good_latched [GATES];
    logic  good_test [GATES];
    logic  load_test [GATES];
    logic  response [FLOPS];
    logic  latched [GATES];
    logic  test [GATES];

    bit    detected [FAULTS];
    int    detected_pattern [FAULTS];
    string detected_flop [FAULTS];
    int    screened [FAULTS];
    int    enable_changed [FAULTS];
    bit    changed_now [FAULTS];
    int    unknown_only [FAULTS];
    int    enable_high [GATES];
    int    test_high [GATES];

    int    figure_total = 0;
    int    figure_detected = 0;
    int    apart_total = 0;
    int    apart_detected = 0;

    if (!$value$plusargs("table=%s", table_path)) begin
      $fatal(1, "no +table=FILE given");
    end
    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "no +report=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "no +seed=N given");
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < CLOCKS) begin
      $fatal(1, "no +patterns=N given, or fewer than one a clock");
    end
    full = $test$plusargs("full");
    read_table(table_path);
    process::self().srandom(seed);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      int clock;
      int pending [$];
      int reached [$];
      int group [$];
      bit busy [GATES];
      clock = pattern % CLOCKS;
      draw_pattern(pattern);

      // fault-free load, and the latched enables of each fault before the capture edge. Faults
      // on disjoint sets of gates are injected together, since a fault reaches nothing but the
      // enables of its own gates.
      load(load_test);
      read_gates(good_latched, good_test);
      foreach (detected[f]) begin
        if (!detected[f] && fault_clock[f][clock]) begin
          pending.push_back(f);
        end
      end
      while (pending.size() > 0) begin
        split(pending, group, busy);
        foreach (group[n]) begin
          inject(group[n]);
        end
        #STEP;
        read_gates(latched, test);
        foreach (group[n]) begin
          remove(group[n]);
        end
        #STEP;
        foreach (group[n]) begin
          int fault;
          bit open;
          fault = group[n];
          changed_now[fault] = 1'b0;
          open = 1'b1;
          for (int k = 0; k < fault_gates[fault].size(); k++) begin
            int gate;
            gate = fault_gates[fault][k];
            changed_now[fault] |= latched[gate] !== good_latched[gate];
            open &= load_test[gate] === 1'b1;
          end
          screened[fault]++;
          enable_changed[fault] += changed_now[fault];
          // A fault that leaves every latched enable as it was, behind gates that were open in
          // the load, leaves the capture as it was, so its own capture is skipped unless +full.
          if (changed_now[fault] || !open || full) begin
            reached.push_back(fault);
          end
        end
      end

      pulse(clock);
      read_flops(good);
      captures[clock]++;
      foreach (good[i]) begin
        if (flop_mask[i] == "-" && $isunknown(good[i])) begin
          if (unknown_bits == 0) begin
            first_unknown = $sformatf("%s in pattern %0d", flop_name[i], pattern);
          end
          unknown_bits++;
        end
      end
      foreach (good_latched[g]) begin
        if (gate_clock[g] == clock) begin
          enable_high[g] += good_latched[g] === 1'b1;
          test_high[g] += good_test[g] === 1'b1;
        end
      end

      // load and capture again with each fault that reached a latch
      while (reached.size() > 0) begin
        split(reached, group, busy);
        foreach (group[n]) begin
          inject(group[n]);
        end
        load(load_test);
        read_gates(latched, test);
        pulse(clock);
        read_flops(response);
        foreach (group[n]) begin
          remove(group[n]);
        end
        runs++;

        foreach (response[i]) begin
          if (flop_mask[i] == "-" && (flop_gate[i] < 0 || !busy[flop_gate[i]]) && response[i] !== good[i]) begin
            if (leaks == 0) begin
              first_leak = $sformatf("%s in pattern %0d", flop_name[i], pattern);
            end
            leaks++;
          end
        end

        foreach (group[n]) begin
          int fault;
          bit changed;
          bit unknown;
          fault = group[n];
          changed = 1'b0;
          unknown = 1'b0;
          for (int k = 0; k < fault_gates[fault].size(); k++) begin
            int gate;
            gate = fault_gates[fault][k];
            changed |= latched[gate] !== good_latched[gate];
            for (int j = 0; j < gate_flops[gate].size(); j++) begin
              int i;
              i = gate_flops[gate][j];
              if ($isunknown(good[i]) || response[i] === good[i]) begin
                continue;
              end
              if ($isunknown(response[i])) begin
                unknown = 1'b1;
              end else if (!detected[fault]) begin
                detected[fault] = 1'b1;
                detected_pattern[fault] = pattern;
                detected_flop[fault] = flop_name[i];
              end
            end
          end
          mismatches += changed != changed_now[fault];
          unknown_only[fault] += unknown && !detected[fault];
        end
      end
    end

    // results, one line a fault
    report = $fopen(report_path, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_path);
    end
    foreach (detected[f]) begin
      string result;
      int    compared = 0;
      bit    held_open = 1'b1;
      string clocks = "";
      for (int k = 0; k < fault_gates[f].size(); k++) begin
        int gate;
        gate = fault_gates[f][k];
        compared += gate_flops[gate].size();
        held_open &= test_high[gate] == captures[gate_clock[gate]];
      end
      for (int c = 0; c < CLOCKS; c++) begin
        if (fault_clock[f][c]) begin
          clocks = {clocks, clocks == "" ? "" : " and ", clock_name[c]};
        end
      end
      if (detected[f]) begin
        result = $sformatf("detected in pattern %0d (%s), first at %s", detected_pattern[f],
                           clock_name[detected_pattern[f] % CLOCKS], detected_flop[f]);
      end else if (compared == 0) begin
        result = $sformatf("undetected: every register it clocks is masked (%s)", mask_kinds(fault_gates[f][0]));
      end else if (held_open) begin
        result = $sformatf("undetected: gate held open by its test pin in all %0d %s captures", screened[f], clocks);
      end else if (enable_changed[f] == 0) begin
        result = $sformatf("undetected: latched enable never changed in %0d %s captures", screened[f], clocks);
      end else begin
        result = $sformatf("undetected: latched enable changed in %0d of %0d %s captures, no compared register %s",
                           enable_changed[f], screened[f], clocks,
                           unknown_only[f] > 0 ? $sformatf("known to differ (unknown in %0d)", unknown_only[f])
                                               : "loaded another value");
      end
      $fdisplay(report, "%s stuck-at-%0d %s: %s", fault_apart[f] ? "apart " : "figure", fault_value[f],
                fault_site[f], result);
      if (fault_apart[f]) begin
        apart_total++;
        apart_detected += detected[f];
      end else begin
        figure_total++;
        figure_detected += detected[f];
        if (!detected[f]) begin
          $display("undetected stuck-at-%0d %s: %s", fault_value[f], fault_site[f], result.substr(12, result.len() - 1));
        end
      end
    end
    foreach (gate_name[g]) begin
      $fdisplay(report, "gate %s (%s%s): enable high in %0d of %0d captures, test pin high in %0d, %0d registers compared",
                gate_name[g], clock_name[gate_clock[g]], gate_apart[g] ? ", apart" : "", enable_high[g],
                captures[gate_clock[g]], test_high[g], gate_flops[g].size());
    end
    $fclose(report);

    $display("%0d patterns (%0d clk, %0d hclk captures), seed %0d, %0d faulty captures%s", patterns, captures[0],
             captures[1], seed, runs, full ? ", none skipped" : "");
    $display("figure: %0d of %0d faults detected", figure_detected, figure_total);
    $display("gates with every register masked, apart: %0d of %0d faults detected", apart_detected, apart_total);
    if (unknown_bits > 0) begin
      $error("%0d compared register bits unknown in the fault-free response, first %s", unknown_bits, first_unknown);
      errors++;
    end
    if (leaks > 0) begin
      $error("%0d compared register bits outside the faulty gates differ from the fault-free response, first %s",
             leaks, first_leak);
      errors++;
    end
    if (mismatches > 0) begin
      $error("%0d faulty captures whose latched enables differ from the screen before the capture edge", mismatches);
      errors++;
    end
    if (figure_total == 0) begin
      $error("no fault outside the gates apart");
      errors++;
    end
    if (errors == 0 && figure_detected == figure_total) begin
      $display("CAPTURE PASS: %0d of %0d faults detected, %0d of %0d apart, %0d patterns, seed %0d",
               figure_detected, figure_total, apart_detected, apart_total, patterns, seed);
    end else begin
      $display("CAPTURE FAIL: %0d of %0d faults detected, %0d of %0d apart, %0d patterns, seed %0d, every fault in %s",
               figure_detected, figure_total, apart_detected, apart_total, patterns, seed, report_path);
    end
    $finish;
  endtask

endmodule
