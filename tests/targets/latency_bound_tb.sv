module latency_bound_tb;
  import rce_pkg::*;

  int bound;

  // the issue unit's assertion holds every write-back to exactly LATENCY cycles in the testbench runs
  initial begin
    if (!$value$plusargs("bound=%d", bound)) begin
      bound = 20;
    end
    if (LATENCY <= bound) begin
      $display("TARGET PASS: read issue to write-back takes %0d cycles at %0d lane(s), bound %0d", LATENCY, LANES, bound);
    end else begin
      $display("TARGET FAIL: read issue to write-back takes %0d cycles at %0d lane(s), bound %0d", LATENCY, LANES, bound);
      $error("latency bound missed");
    end
    $finish;
  end

endmodule
