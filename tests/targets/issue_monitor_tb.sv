module issue_monitor_tb;
  import rce_pkg::*;

  localparam int REPORTED = 10;

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    longint               cycle;
    logic                 late;
  } issued_t;

  // the locked testbench drives the engine
  rce_tb tb ();

  int bound;
  longint cycle = 0;
  int faults = 0;

  // samples with write-back, in issue order for each lane
  issued_t pending [LANES][$];

  // what issued in the cycle before, read at the banks in this one
  logic                 issued_before = 1'b0;
  logic [ADDR_BITS-1:0] issued_address_before [LANES];

  // counts for the report
  longint written [LANES];
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  longint paired_issues = 0;
  longint paired_writes = 0;
  longint ingest_writes = 0;
  longint zero_writes = 0;

  // writes at the bank pins, by lane and bank
  logic                lane_write [LANES][BANKS];
  logic [ROW_BITS-1:0] bank_write_row [BANKS];
  logic                bank_read [BANKS];
  logic [ROW_BITS-1:0] bank_read_row [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_write[l][b] = tb.dut.g_bank[b].u_bank.write_select[l] & tb.dut.g_bank[b].u_bank.u_sram.a_enable;
    end
    assign bank_write_row[b] = tb.dut.g_bank[b].u_bank.u_sram.write_row;
    assign bank_read[b] = tb.dut.g_bank[b].u_bank.read_enable;
    assign bank_read_row[b] = tb.dut.g_bank[b].u_bank.read_row;
  end

  function automatic void fault(string what);
    faults++;
    if (faults <= REPORTED)
      $display("monitor: %s (cycle %0d, at %0t)", what, cycle, $time);
    $error("issue monitor: %s", what);
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_of(int bank, logic [ROW_BITS-1:0] row);
    logic [2:0] low;
    low = 3'(bank) ^ row[2:0] ^ row[5:3] ^ row[8:6] ^ {2'b00, row[9]};
    return {row, low};
  endfunction

  initial begin
    if (!$value$plusargs("bound=%d", bound))
      bound = 20;
    for (int l = 0; l < LANES; l++)
      written[l] = 0;
  end

  always @(posedge tb.dut.clk) begin
    cycle++;

    if (!tb.dut.core_rst_n) begin
      // a core reset clears the scoreboard, so samples in flight are never written
      for (int l = 0; l < LANES; l++)
        pending[l].delete();
      issued_before = 1'b0;
    end else begin
      // the read of each lane reaches its bank in the cycle after issue
      if (issued_before) begin
        for (int l = 0; l < LANES; l++) begin
          logic [2:0] bank;
          bank = bank_of(issued_address_before[l]);
          if (!(tb.dut.read_valid[l] && tb.dut.read_address[l] == issued_address_before[l]))
            fault($sformatf("lane %0d: issued address %0d is not read in the next cycle", l, issued_address_before[l]));
          else if (!(bank_read[bank] && bank_read_row[bank] == issued_address_before[l][ADDR_BITS-1:3]))
            fault($sformatf("lane %0d: bank %0d does not read row %0d of address %0d", l, bank, issued_address_before[l][ADDR_BITS-1:3], issued_address_before[l]));
        end
        if (LANES == 2 && bank_of(issued_address_before[0]) == bank_of(issued_address_before[1]))
          fault($sformatf("both lanes read bank %0d in one cycle (addresses %0d and %0d)", bank_of(issued_address_before[0]), issued_address_before[0], issued_address_before[1]));
      end

      // write-backs at the bank pins, matched to the oldest sample of their lane with that address
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (lane_write[l][b]) begin
            logic [ADDR_BITS-1:0] address;
            int found;
            address = address_of(b, bank_write_row[b]);
            found = -1;
            for (int k = 0; k < pending[l].size() && found < 0; k++)
              if (pending[l][k].address == address)
                found = k;
            if (found < 0) begin
              fault($sformatf("lane %0d writes address %0d, which it has not issued", l, address));
            end else begin
              issued_t sample;
              int latency;
              for (int k = 0; k < found; k++)
                fault($sformatf("lane %0d writes address %0d before %0d, issued earlier", l, address, pending[l][k].address));
              for (int k = 0; k <= found; k++)
                sample = pending[l].pop_front();
              latency = int'(cycle - sample.cycle);
              if (latency > bound && !sample.late)
                fault($sformatf("lane %0d: address %0d written %0d cycles after issue, bound %0d", l, sample.address, latency, bound));
              latency_min = (latency < latency_min) ? latency : latency_min;
              latency_max = (latency > latency_max) ? latency : latency_max;
              written[l]++;
            end
          end
        end
      end
      if (LANES == 2) begin
        logic both;
        both = 1'b0;
        for (int b = 0; b < BANKS; b++)
          both = both | lane_write[0][b];
        for (int b = 0; b < BANKS; b++)
          if (lane_write[1][b] && both)
            paired_writes++;
      end

      // a sample still unwritten at the bound is reported once
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < pending[l].size(); k++) begin
          if (!pending[l][k].late && cycle - pending[l][k].cycle >= longint'(bound)) begin
            fault($sformatf("lane %0d: address %0d not written within %0d cycles of issue", l, pending[l][k].address, bound));
            pending[l][k].late = 1'b1;
          end
        end
      end

      // ingest and zero writes only while no frame is stored, processed or in flight
      if (tb.dut.ingest_write) begin
        ingest_writes++;
        if (tb.dut.busy || tb.dut.processing || !tb.dut.issue_idle)
          fault($sformatf("ingest writes bank %0d while a frame is %s", tb.dut.ingest_bank, tb.dut.processing ? "processed" : "stored"));
      end
      if (tb.dut.zero_write) begin
        zero_writes++;
        if (tb.dut.busy || tb.dut.processing || !tb.dut.issue_idle)
          fault($sformatf("zero write to bank %0d while a frame is %s", tb.dut.zero_bank, tb.dut.processing ? "processed" : "stored"));
      end

      // issue in this cycle, whose read must not meet a write still in flight in either lane
      issued_before = tb.dut.u_issue.issue;
      for (int l = 0; l < LANES; l++)
        issued_address_before[l] = tb.dut.u_issue.issued_address[l];
      if (tb.dut.u_issue.issue) begin
        for (int l = 0; l < LANES; l++)
          for (int other = 0; other < LANES; other++)
            for (int k = 0; k < pending[other].size(); k++)
              if (pending[other][k].address == tb.dut.u_issue.issued_address[l])
                fault($sformatf("lane %0d reads address %0d while lane %0d's write of it, issued in cycle %0d, is in flight",
                                l, tb.dut.u_issue.issued_address[l], other, pending[other][k].cycle));
      end
      if (tb.dut.u_issue.sample_write) begin
        for (int l = 0; l < LANES; l++)
          pending[l].push_back('{address: tb.dut.u_issue.issued_address[l], cycle: cycle, late: 1'b0});
        if (LANES == 2)
          paired_issues++;
      end
    end
  end

  final begin
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += written[l];
    $display("monitor: lanes %0d, samples %0d, lane 0 %0d, lane 1 %0d, paired issues %0d, paired writes %0d, ingest writes %0d, zero writes %0d",
             LANES, total, written[0], (LANES == 2) ? written[LANES - 1] : 0, paired_issues, paired_writes, ingest_writes, zero_writes);
    if (faults != 0 && total == 0)
      $display("TARGET FAIL: %0d faults, no sample with write-back, at %0d lane(s)", faults, LANES);
    else if (faults != 0)
      $display("TARGET FAIL: %0d faults, read issue to write-back in %0d to %0d cycles at %0d lane(s), bound %0d", faults, latency_min, latency_max, LANES, bound);
    else if (total == 0)
      $display("TARGET PASS: no sample with write-back in this run, at %0d lane(s)", LANES);
    else
      $display("TARGET PASS: read issue to write-back of every sample in %0d to %0d cycles at %0d lane(s), bound %0d", latency_min, latency_max, LANES, bound);
  end

endmodule
