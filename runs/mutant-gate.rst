Mutant check: the RTL as Yosys reads it
=======================================

The sign-off command's mutant check first reads the RTL with Yosys (through
read_slang), writes it back and runs the testbench on that with no mutant on.
On commit ``131a155`` (two lanes) the runs ``hazard``, ``backpressure`` and
``core_reset`` failed there, while all ten runs passed on the RTL itself::

   error run: with no mutant on, run test=hazard of rce_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL hazard: map beat 0 is 0fab0331, expected 050d00d4

The three runs are the ones with stalls. Swapping one module at a time for its
Yosys reading into the RTL bench found ``rce_issue`` alone reproducing the
failure. Its ``slot`` register (which of the two lane addresses a single lane
works on) was reset to 0 and otherwise changed only under
``LANES == 1 && issue``. At two lanes that condition is constant false and the
register is 0 by the language's rules, as Verilator, Yosys's own Verilog
reader and the synthesis read it, but read_slang turned it into a constant
unknown. ``opt_expr`` then removed the issue decision, and with it every
stall. The register now exists only in the one-lane branch of the generate
(commit ``f6d400a``), and a constant 0 stands for it at two lanes.

A second failure followed in ``core_reset``: the asynchronous reset of the
bridge's core-reset flag synchronizer was ``rst_n | scan_mode``, and in the
mutant build Verilator evaluated that net only while settling, so the flag
never rose. The synchronizer's output is data and never a reset, so it takes
the raw ``rst_n`` and no gate sits on its reset (commit ``08b09c2``). The same
run then passed, but this was not reduced to a small example, so the cause
rests on the bisection of the mutant build alone.

.. list-table::
   :header-rows: 1

   * - commit
     - no-mutant gate
     - caught
     - survivors
   * - ``131a155`` (two lanes)
     - fails (hazard, backpressure, core_reset)
     - not run
     - not run
   * - ``cb39c65`` (one lane)
     - passes
     - passes both bars (126 s, ``-j 6``)
     - 1: the scan-mode condition of the reset synchronizer inverted

The survivor gets a better test (``rst_n`` release timing at the ADC port).
