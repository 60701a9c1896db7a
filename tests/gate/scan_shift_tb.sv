`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam realtime SHIFT_PERIOD = 40ns;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  wire         map_valid;
  wire  [31:0] map_data;
  wire         map_last;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;

  // both clock pins are driven alike in shift
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) hclk = ~hclk;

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
    .hsel            (1'b0),
    .haddr           (16'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // chain table from the netlist
  int    netlist_length [CHAINS];
  string chain_clock [CHAINS];
  bit    chain_inverted [CHAINS];
  int    domain_flops [string];
  bit    chain_seen [CHAINS];

  task automatic read_table(string path);
    int    file;
    string line;
    string kind;
    string clock;
    int    index;
    int    length;
    int    inverted;
    int    count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line == "\n") begin
        continue;
      end
      void'($sscanf(line, "%s", kind));
      if (kind == "chain" && $sscanf(line, "chain %d %s %d %d", index, clock, length, inverted) == 4
          && index >= 0 && index < CHAINS) begin
        netlist_length[index] = length;
        chain_clock[index] = clock;
        chain_inverted[index] = inverted != 0;
        chain_seen[index] = 1'b1;
      end else if (kind == "domain" && $sscanf(line, "domain %s %d", clock, count) == 2) begin
        domain_flops[clock] = count;
      end else begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
    end
    $fclose(file);
    foreach (chain_seen[i]) begin
      if (!chain_seen[i]) begin
        $fatal(1, "the chain table has no chain %0d", i);
      end
    end
  endtask

  // stimulus and response, one bit a chain a cycle
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int                errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endfunction

  // cycles from the start until scan_out first shows a known value
  function automatic int unknown_cycles(int chain);
    for (int t = 0; t < MAX_CYCLES; t++) begin
      if (!$isunknown(observed[t][chain])) begin
        return t;
      end
    end
    return MAX_CYCLES;
  endfunction

  initial begin
    string table_path;
    int    seed;
    int    longest;
    int    flush_end;
    int    marker_end;
    int    cycles;
    int    measured [CHAINS];
    int    domain_sum [string];
    int    domain_shortest [string];
    int    domain_longest [string];
    string scan_out_enable;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_table(table_path);
    longest = 0;
    foreach (netlist_length[i]) begin
      longest = netlist_length[i] > longest ? netlist_length[i] : longest;
    end

    // zeros to flush the unknown start state, one marker, then random bits to fill and empty every chain
    flush_end = longest + 16;
    marker_end = flush_end + longest + 16;
    cycles = marker_end + 2 * (longest + 16);
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
    end
    process::self().srandom(seed);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t < flush_end) begin
          driven[t][i] = 1'b0;
        end else if (t < marker_end) begin
          driven[t][i] = t == flush_end;
        end else begin
          driven[t][i] = $urandom_range(1);
        end
      end
    end

    // the value driven at a falling edge is shifted in at the next rising edge, so the
    // bit driven in cycle t reaches scan_out after the rising edge of cycle t + length
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = driven[t];
    end
    @(negedge clk);

    // With +scan_out_enable=scan_en, every scan_out must fall with scan_en, within the
    // low half of the clock, as the scan-out gates take scan_en from release 2.1.
    if ($value$plusargs("scan_out_enable=%s", scan_out_enable)) begin
      if (scan_out_enable != "scan_en") begin
        $fatal(1, "+scan_out_enable=%s is not scan_en", scan_out_enable);
      end
      scan_en = 1'b0;
      #(SHIFT_PERIOD / 4);
      if (scan_out !== '0) begin
        fail($sformatf("scan_out is %b with scan_en low", scan_out));
      end
      scan_en = 1'b1;
      @(negedge clk);
    end

    // measured length from the marker
    foreach (measured[i]) begin
      logic marker;
      marker = 1'b1 ^ chain_inverted[i];
      measured[i] = -1;
      for (int t = flush_end; t < cycles; t++) begin
        if ($isunknown(observed[t][i])) begin
          fail($sformatf("scan_out[%0d] is %b in shift cycle %0d", i, observed[t][i], t));
          break;
        end
        if (observed[t][i] === marker) begin
          measured[i] = t - flush_end;
          break;
        end
      end
      if (measured[i] < 0) begin
        fail($sformatf("the marker never reached scan_out[%0d]", i));
        continue;
      end

      // every later bit, the random ones included
      for (int t = flush_end; t < cycles; t++) begin
        logic expected;
        if (t < measured[i]) begin
          continue;
        end
        expected = driven[t - measured[i]][i] ^ chain_inverted[i];
        if (observed[t][i] !== expected) begin
          fail($sformatf("scan_out[%0d] is %b in shift cycle %0d, expected %b (bit %0d of scan_in[%0d])",
                         i, observed[t][i], t, expected, t - measured[i], i));
        end
      end

      if (measured[i] != netlist_length[i]) begin
        fail($sformatf("chain %0d shifts through %0d flops, the netlist links %0d", i, measured[i],
                       netlist_length[i]));
      end
      if (chain_clock[i] == "mixed") begin
        fail($sformatf("chain %0d holds flops of more than one clock", i));
      end
      $display("chain %0d: %s, %0d flops shifted, %0d linked in the netlist, scan_out unknown for %0d cycles", i,
               chain_clock[i], measured[i], netlist_length[i], unknown_cycles(i));
    end

    // every scan flop of a clock lies on one of its chains, and the chains are balanced
    foreach (measured[i]) begin
      string clock;
      if (measured[i] < 0) begin
        continue;
      end
      clock = chain_clock[i];
      if (!domain_sum.exists(clock)) begin
        domain_sum[clock] = 0;
        domain_shortest[clock] = measured[i];
        domain_longest[clock] = measured[i];
      end
      domain_sum[clock] += measured[i];
      domain_shortest[clock] = measured[i] < domain_shortest[clock] ? measured[i] : domain_shortest[clock];
      domain_longest[clock] = measured[i] > domain_longest[clock] ? measured[i] : domain_longest[clock];
    end
    foreach (domain_flops[clock]) begin
      int shifted;
      shifted = domain_sum.exists(clock) ? domain_sum[clock] : 0;
      if (shifted != domain_flops[clock]) begin
        fail($sformatf("the %s chains shift through %0d flops, the netlist has %0d scan flops on %s", clock,
                       shifted, domain_flops[clock], clock));
      end
      if (domain_sum.exists(clock) && domain_longest[clock] - domain_shortest[clock] > 1) begin
        fail($sformatf("the %s chains are %0d to %0d flops long", clock, domain_shortest[clock],
                       domain_longest[clock]));
      end
    end
    foreach (domain_sum[clock]) begin
      if (!domain_flops.exists(clock)) begin
        fail($sformatf("chains on %s, which clocks no scan flop", clock));
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, seed);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
