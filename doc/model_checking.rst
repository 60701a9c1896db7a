Model checking
==============

Two parts of the engine are checked as explicit-state Murphi models, run with
Rumur at the smallest size at which requests collide. The bus bridge model
follows ``rce_bridge`` flop by flop as the RTL builds it, with the two clocks
bounded by their real ratio. The issue model covers the read issue,
scoreboard and write-back pipeline of ``rce_issue`` cycle by cycle and was
checked before its RTL was written. Each model contains the design and,
behind constants, known-bad versions of it, so that every check is also seen
to fail.

``make model`` calls ``make -C model/murphi``, which generates each verifier,
compiles it with ``cc -O2 -mcx16`` and pthreads, and runs it with at most four
threads (``THREADS``) and a limit of 300 s (``TIME_LIMIT``). The target fails
when a model reports an error, a cover goal is not reached, the liveness
property is not proved, the verifier exits with any other status, or the run
times out. ``make -C model/murphi bad`` runs the known-bad versions on one
thread, so that the search is breadth-first and the first error is the
shortest. It passes only when each run ends with its expected error. Build
products go to ``build/model``.

Results
-------

The figures below come from one run of ``make -C model/murphi all`` and one of
``make -C model/murphi bad`` on a clean ``build/model``, with Rumur
v2025.02.02-1. Times are Rumur's own count in whole seconds, and they vary by
a second or two from run to run. The whole of ``make -C model/murphi all``
took 21.8 s of wall time, with generation and compilation, and the ``bad``
target 98.1 s.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 6 46

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``bridge``
     - 323,280
     - 953,694
     - 7 s
     - no error, liveness proved, seven covers reached
   * - ``issue``
     - 33,283
     - 102,918
     - 4 s
     - no error, liveness proved, four covers reached
   * - ``bridge_unbounded_ratio``
     - 10,517
     - 32,484
     - 0 s
     - held registers changed within a clk period of their copy
   * - ``bridge_slow_clk``
     - 20,352
     - 54,747
     - 1 s
     - acknowledge rose with no request raised
   * - ``bridge_two_settle_cycles``
     - 9,015
     - 22,742
     - 0 s
     - acknowledge rose with no request raised
   * - ``bridge_two_settle_cycles_data``
     - 15,039
     - 38,709
     - 0 s
     - read did not return the last completed write
   * - ``bridge_held_reset``
     - 5,731
     - 16,019
     - 0 s
     - core half performed a transfer that no master issued, or one twice
   * - ``bridge_short_core_reset``
     - 6,842
     - 18,061
     - 0 s
     - request rose with nothing new in the held registers
   * - ``bridge_early_request``
     - 27,543
     - 72,116
     - 0 s
     - transfer completed with the response of another transfer
   * - ``bridge_stuck_acknowledge``
     - 304,020
     - 898,404
     - 13 s
     - liveness property "every transfer finishes once resets stop" violated
   * - ``bridge_short_request``
     - 5,170
     - 14,866
     - 1 s
     - request fell before the acknowledge
   * - ``issue_registered_stall``
     - 2,714
     - 6,062
     - 0 s
     - read overtook a pending write
   * - ``issue_per_leg``
     - 2,263
     - 3,006
     - 0 s
     - sample written back later than LATENCY cycles after its issue
   * - ``issue_per_leg_unchecked``
     - 2,551
     - 3,607
     - 1 s
     - read overtook a pending write
   * - ``issue_without_field_checks``
     - 1,728
     - 3,484
     - 0 s
     - read overtook a pending write

Bus bridge
----------

The model (``model/murphi/bridge.m``) has one rule for an ``hclk`` edge and
one for a ``clk`` edge. Each rule computes the combinational signals of its
domain (``raise``, ``bus_done``, ``start``, ``response_valid``) from the state
before the edge and then updates every flop of that domain, as the RTL does.
The RTL passes every check of the model.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - RTL register
     - model variable
     - reset
   * - ``bus_start``, ``waiting`` and ``hreadyout`` in ``rce_ahb``, ``waiting`` in ``rce_bridge``
     - ``slave``
     - ``hresetn``
   * - ``u_core_ready_sync`` (two flops)
     - ``core_ready_meta``, ``core_ready_synced``
     - ``rst_n``
   * - ``core_ready``
     - ``core_ready``
     - ``hresetn``, to 0
   * - ``u_acknowledge_sync`` (two flops)
     - ``acknowledge_meta``, ``acknowledge_synced``
     - ``hresetn``, to 0
   * - ``settle_count``
     - ``settle_count``
     - ``hresetn``
   * - ``request``
     - ``request``
     - ``hresetn``
   * - ``held_write``, ``held_address``, ``held_write_data``
     - ``held``
     - none
   * - ``u_reset_sync`` in ``rce``
     - ``reset_meta``, ``core_rst_n``
     - ``rst_n``
   * - ``core_running``
     - ``core_running``
     - ``core_rst_n``
   * - ``u_request_sync`` (two flops)
     - ``request_meta``, ``request_synced``
     - ``core_rst_n``
   * - ``armed``, ``serving``, ``acknowledge``, ``request_valid``
     - the same names
     - ``core_rst_n``
   * - ``request_write``, ``request_address``, ``request_write_data``
     - ``copy``
     - none
   * - ``bus_stage`` in ``rce_seq``
     - ``memory_stage``
     - ``core_rst_n``
   * - ``response_error_held``, ``response_read_data_held``
     - ``response``
     - none

The clocks are bounded by their ratio. Between two ``hclk`` edges there are
one or two ``clk`` edges (``CLK_EDGES_MIN``, ``CLK_EDGES_MAX``), and between
two ``clk`` edges at most one ``hclk`` edge (``HCLK_EDGES_MAX``). This holds
at 10 ns and 12.5 ns with any phase, and with any drift that keeps the
``clk`` period between half and all of the ``hclk`` period. Within the bound
the two kinds of edge interleave freely. A flop that samples the other domain
takes the value from before or after the other domain's edge, which stands
for a synchronizer flop resolving either way.

``hresetn`` can be asserted at every step. It clears its flops at once and
rises just after an ``hclk`` edge, after at least one ``hclk`` edge low.
``rst_n`` can also be asserted at every step. It rises only after at least
five ``clk`` edges and four ``hclk`` edges low, which the specification's
50 ns gives. The start state is power-up, with both resets low and the held,
copied and response registers unknown.

A bus master issues single reads and writes to two addresses with data 1 or
2, and the slave takes a transfer only with ``hreadyout`` high. Address 0
stands for a control register, which ``rst_n`` clears, which is accessed at
the end of the request cycle and which answers in that cycle. Address 1
stands for a parameter memory word, which keeps its contents through a core
reset, is accessed at the end of the request cycle and answers two cycles
later, as ``rce_regs`` and ``rce_seq`` do while the engine is idle.

Each raised request carries a tag that is not hardware. It travels with the
held registers, the copy and the response. A reference memory follows the
completed writes. A write cut by ``hresetn`` enters it when it is performed,
and a write performed before ``rst_n`` falls enters it at the reset, whatever
the slave answers. The model checks:

* every read completed with OKAY returns the last completed write. A read
  performed before a core reset and completed after it returns the value from
  before the reset and is checked by its tag only.
* the ``clk`` half performs only a transfer that a master issued, with its
  direction, address and data, at most once, and never after a core reset.
* no transfer completes with the response of another transfer.
* each half sees only the edges it expects. After its three settling cycles
  the ``hclk`` half sees the synchronized acknowledge rise only while its
  request is high. The ``clk`` half sees a request fall before its
  acknowledge only when a bus reset has cut that request. It starts only on a
  request whose transfer is new in the held registers, and the held
  registers have not changed since the ``clk`` edge before, because they
  cross without a synchronizer.
* once resets stop, every transfer can finish and the bridge can return to
  idle (a liveness property). Every edge changes the ratio counters, so
  Rumur's own deadlock check cannot fire, and this property takes its place.
* seven cover goals are reached: a read returning written data, a request cut
  by a bus reset that is performed, one that falls before its response, one
  that is acknowledged, a transfer after a bus reset waiting for an old
  acknowledge, a waiting transfer meeting the core reset flag, and a
  transfer completing with OKAY after ``rst_n`` has fallen.

To keep the state space small, a register that no later edge can read is
undefined: the held registers once the request and its synchronizer are all
low, the copy after its response, and the response once the acknowledge and
its synchronizer are all low. A later read of an undefined register is an
error, so this can only add failures. Three tags suffice, and the model
asserts that no tag is reused while its transfer can still be performed.

Clock and reset rules
~~~~~~~~~~~~~~~~~~~~~

The bridge relies on the following, which the integration must keep.

* ``clk`` must be faster than ``hclk`` at every moment, so that every
  ``hclk`` period holds at least one rising ``clk`` edge, with jitter and
  drift included. At the specification's 100 MHz and 80 MHz this holds with
  a 2.5 ns margin on the period. A slower ``hclk`` is safe as far as checked,
  since the model passes with up to six ``clk`` edges per ``hclk`` period. It
  fails (``bridge_slow_clk``) when an ``hclk`` period may pass without a
  ``clk`` edge. A request cut by a bus reset can then be acknowledged after
  the three settling cycles have ended, and the next transfer takes that
  acknowledge.
* ``rst_n`` must stay low for 50 ns, as the specification states. The bridge
  alone needs less. A copy of the model passes with ``rst_n`` low across one
  ``clk`` edge and one ``hclk`` edge, and fails with one ``clk`` edge and no
  ``hclk`` edge (``bridge_short_core_reset``).
* ``hresetn`` must be low across one rising ``hclk`` edge, and needs no more.

Copies of the model found the margins below. None of them is part of
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change in a copy of the model
     - result
   * - ``SETTLE_CYCLES`` 0, 1 or 2
     - acknowledge rose with no request raised (5,713, 5,874 and 9,015 states)
   * - ``CLK_EDGES_MAX`` 1 (equal clocks, no drift), 3 or 6
     - no error (197,442, 460,980 and 850,896 states)
   * - ``rst_n`` low for one ``clk`` and one ``hclk`` edge, or two ``clk`` edges and no ``hclk`` edge
     - no error (328,608 and 356,004 states)
   * - ``acknowledge`` loaded with ``request_synced`` alone, without ``~armed``
     - no error (323,280 states), so under the ratio the ``~armed`` term never decides
   * - acknowledge synchronizer reset to 1
     - no error (514,804 states)
   * - unbounded ratio with the edge checks off, and with the tag check off as well
     - transfer completed with the response of another transfer, and read did not
       return the last completed write

Three settling cycles are the least that pass, so the count has no margin in
cycles. The counterexample of ``bridge_two_settle_cycles`` below is possible
at the nominal periods, in a window of 2.5 ns that was worked out by hand from
the trace.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Addresses and data are single values. Metastability and path delay on the
  held, copy and response registers are not modelled. The model checks that
  the held registers do not change within one ``clk`` period of their copy,
  and two synchronizer flops stand in front of every read of the response, so
  these paths must be constrained to less than one period of the receiving
  clock.
* The timing of an edge within its step, so setup and hold inside one domain.
* AHB pipelining, where the next address phase overlaps a data phase, the
  address decode, ``hsize`` checks and the local interrupt registers.
* ERROR for the parameter and window memories while the engine is busy, a
  bus access meeting the first parameter prefetch of a frame, and memory
  latencies other than two cycles.
* The event toggle synchronizers and ``bus_events``, and scan mode.

Known-bad variants
~~~~~~~~~~~~~~~~~~

Steps are counted from the start of the trace, and ``c`` and ``h`` mark the
``clk`` and ``hclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - variant
     - change
     - counterexample found
   * - ``bridge_unbounded_ratio``
     - no bound on the clock ratio
     - Read R0 raises its request, and the ``clk`` half takes it into both
       synchronizer flops. ``hresetn`` cuts the request, and five ``hclk``
       edges follow with no ``clk`` edge. Read R1 loads the held registers
       and raises its request in the last of them. The ``clk`` half never sees
       the request low, starts at its next edge and copies the held registers
       that changed since its last edge.
   * - ``bridge_slow_clk``
     - an ``hclk`` period may pass without a ``clk`` edge, and two ``hclk``
       edges may fall between two ``clk`` edges
     - As in ``bridge_two_settle_cycles`` below, with two ``hclk`` edges between
       the copy and the response, so that the third settling cycle ends before
       the acknowledge has crossed.
   * - ``bridge_two_settle_cycles``
     - two settling cycles after ``hresetn``
     - Register read R0 raises its request (h), which reaches the second
       synchronizer flop (c0). ``hresetn`` falls, is low for one edge (h0) and
       rises. The ``clk`` half starts R0 (c1). The first settling cycle ends
       (h1). The register answers while ``request_synced`` is still high, so
       the acknowledge rises (c2). The second settling cycle ends (h2). The
       acknowledge falls (c3), and the synchronized acknowledge rises (h3)
       with no request raised. At 10 ns and 12.5 ns this needs h0 within
       2.5 ns after c0.
   * - ``bridge_two_settle_cycles_data``
     - as above, with the edge and tag checks off
     - Write W0 is cut as above and performed. Read R1 is taken at h2 and
       raises its request at h3, in the edge at which the synchronized
       acknowledge of W0 rises. At the next ``hclk`` edge R1 completes with
       OKAY and W0's response.
   * - ``bridge_held_reset``
     - ``hresetn`` clears the held address
     - A read of address 1 raises its request, which reaches the second
       synchronizer flop. ``hresetn`` clears the held address, and the ``clk``
       half copies and performs a read of address 0.
   * - ``bridge_short_core_reset``
     - ``rst_n`` may rise after one ``clk`` edge and no ``hclk`` edge
     - A read raises its request and ``rst_n`` pulses across one ``clk`` edge.
       The ``clk`` half leaves reset two ``clk`` edges after ``rst_n`` rises
       and takes the request into its synchronizer before the ``hclk`` half,
       which sees the flag one edge late, drops it. The ``clk`` half then
       starts on a transfer that the core reset has closed.
   * - ``bridge_early_request``
     - a request is raised without waiting for the acknowledge to fall
     - Read R0 completes. Read R1 raises its request while the synchronized
       acknowledge of R0 is still high, and completes at the next ``hclk``
       edge with R0's response.
   * - ``bridge_stuck_acknowledge``
     - the ``clk`` half keeps the acknowledge when the request falls
     - The first transfer completes, its acknowledge stays high, no request is
       raised again, and once resets stop the bridge never returns to idle.
   * - ``bridge_short_request``
     - the request falls after one ``hclk`` cycle
     - A read raises its request, which falls at the next ``hclk`` edge. The
       ``clk`` half sees it high in its second synchronizer flop and then low,
       before any acknowledge, with no bus reset.

Testbench cases
~~~~~~~~~~~~~~~

These cases are in the bench runs ``test=bus_reset`` and ``test=core_reset``,
as the case table of the testbench's README lists. The bench sees only the
ports, so an access performed in the ``clk`` domain is judged by reading back
the register or memory word it would have changed, not inside the design.
Each sweep moves the reset in steps of 0.5 ns across the handshake and holds
``hresetn`` across exactly one ``hclk`` edge.

1. Acknowledge of a cut request (from ``bridge_two_settle_cycles``). Read
   register ``ID``, and assert ``hresetn`` for exactly one rising ``hclk``
   edge, at points 0.5 ns apart over the 40 ns after the request rises. In
   the first ``hclk`` cycle after ``hresetn`` rises, start a read of a
   register that holds another value. That read must return its own value.
   Somewhere in the sweep the ``hresetn`` edge falls within 2.5 ns after the
   ``clk`` edge that sets ``request_synced``, which is the failing case of
   two settling cycles.
2. A write cut at each point of its crossing (from ``bridge_held_reset`` and
   ``bridge_short_request``). Write a parameter memory word and sweep
   ``hresetn`` as in case 1. The word must hold its old or its new value, no
   other word may change, and a read in the first ``hclk`` cycle after
   ``hresetn`` must return its own word.
3. Core reset while an acknowledge crosses (from the cover of a transfer
   completing after ``rst_n`` has fallen). Read a control register that holds
   a nonzero value and assert ``rst_n`` for 50 ns at points 0.5 ns apart over
   the last two ``hclk`` cycles of the data phase. The read must complete with
   OKAY and the value from before the reset, or with ERROR.
4. Core reset before the request is seen (from ``bridge_short_core_reset``).
   Write a control register and assert ``rst_n`` for exactly 50 ns in the
   ``hclk`` cycle after the request rises. The write must get ERROR and must
   not be performed after the reset.
5. Clock ratio. Run ``bus_reset`` and ``core_reset`` once with ``hclk`` at
   exactly 12.5 ns, and once with ``clk`` at 12.4 ns (``+period_ns``), near
   the limit of the clock rule. Both must pass.

Read issue and write-back
-------------------------

The model (``model/murphi/issue.m``) takes one rule per ``clk`` cycle at two
lanes, with a 4-bit address space, four banks (``bank = a[1:0] ^ a[3:2]``,
which keeps the property that addresses one bit apart lie in different banks)
and a latency ``LATENCY`` of 6 in place of 14. Each cycle does the following
in order:

* The issue decision. In a cycle at leg 0, the leg-0 address of each lane is
  compared, with the leg bits masked, against every valid scoreboard entry of
  both lanes. A match or a missing map credit stalls both lanes in the same
  cycle. Legs 1 to 3 issue in the following cycles without a check.
* The write-back of the samples that issued ``LATENCY`` cycles earlier.
* The bank read of the issued samples, which reaches the bank in the next
  cycle and so sees every write up to this one.
* The shift of the scoreboard, a shift register of ``LATENCY`` entries per
  lane holding a valid bit and the write address, and of the lane pipeline
  beside it.
* The loop nest step. After the last issue of a pass, the next pass starts in
  the next cycle with a set chosen freely among programs 0 to 8 below.

The map credit is a free choice at every butterfly, which covers a missing
parameter set as well. The bank contents are kept as a version per address,
counted in passes back from the running one, next to the version that the
last issued write will leave.

======= ======= ===== ========== ============ ========== ==========
program base    legs  leg stride outer loops  lane bit   write-back
======= ======= ===== ========== ============ ========== ==========
0       0       4     4          2x2          0          yes
1       0       4     1          2x4          3          yes
2       0       2     8          2x1, 2x4     1          yes
3       0       2     1          2x2, 2x8     2          yes
4       0       2     2          2x1, 2x8     2          no
5       1       4     4          none         1          yes
6       0       2     4          2x1, 2x8     1          yes
7       0       4     1          none         2          yes
8       6       2     8          none         0          yes
9       0       2     1          2x1, 2x4     3          yes
10      2       2     2          none         0          yes
======= ======= ===== ========== ============ ========== ==========

Programs 0 to 8 cover radix 4 and radix 2, leg strides from 1 to 8, whole
and partial passes, a single butterfly and a pass without write-back. They pass
the sequencer's checks of the specification, which the model asserts for every
set it chooses. Programs 9 and 10 break rule 2 of those checks, with an outer
loop (9) or the base (10) on a leg bit. They run only in
``issue_without_field_checks``, which drops the two parts of rule 2 that reject
them.

The model checks:

* every read sees the version written by the last earlier pass that wrote its
  address, so no read of a later pass overtakes a pending write, and a bank
  read never meets a write to its address in the same cycle.
* writes to one address land in issue order.
* the two lanes never read one bank in one cycle, nor write one bank in one
  cycle.
* every sample is written back exactly ``LATENCY`` cycles after its issue.
  This holds by construction in the design version and is there for the
  per-leg variant.
* no reachable state has only rules that leave it unchanged, and from every
  state a new pass can start again (a liveness property).
* four cover goals are reached: a butterfly waiting for a pending write, the
  first butterfly of a pass waiting for the previous pass, a pass without
  write-back starting with writes in flight, and writes of two passes in
  flight at once.

Rules for the RTL
~~~~~~~~~~~~~~~~~

1. The stall is decided from the scoreboard as it stands in the same cycle,
   including the entries loaded at the end of the previous cycle. Variant
   ``issue_registered_stall`` shows the failure when the compare is
   registered.
2. Issue is decided only at leg 0, and the map credits for the whole butterfly
   are taken there. No stall falls between the legs of a butterfly. Variants
   ``issue_per_leg`` and ``issue_per_leg_unchecked`` show the failure when
   each leg is decided on its own address.
3. The first leg-0 compare of a pass uses that pass's leg mask against the
   entries of the previous pass.
4. A pass without write-back loads invalid scoreboard entries.
5. The sequencer rejects a set whose loop fields overlap or whose base has a
   bit in loop 0's field (rule 2 of the specification). The masked compare
   covers every leg of a butterfly only when no carry leaves the leg bits.
   Variant ``issue_without_field_checks`` shows a read overtaking a pending
   write with program 10, whose base sets a leg bit.

Program 9 alone, where an outer loop sets the leg bit, passed in a copy of the
model with ``PROGRAM_SET`` 1 and ``PROGRAMS`` 10 (57,670 states, no error),
because each of its butterflies first waits for the one before it. Rule 5
rejects it all the same.

A copy of the model that compares only the first ``LATENCY - 1`` entries also
found no error (34,118 states), and one that compares ``LATENCY - 2`` entries
failed. The last entry is margin, because its write lands in the same cycle
and the read reaches the bank one cycle after issue.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The real address width, bank map and latency, and loop counts above 2. Only
  two outer loops are modelled beside the leg loop.
* Passes whose read and write addresses differ. Every modelled pass writes in
  place.
* Data values, which are replaced by versions, and the twiddle, window and
  scaling settings that travel with each sample.
* One-lane operation, the parameter error stop, ``rst_n``, ingest and the map
  buffer itself, of which only the credit stall is kept.
* A carry into the lane bit from a base bit inside the field of loop 1, 2
  or 3, which rule 2 allows. The 4-bit bank map of the model cannot show the
  result, and a copy of the model with such a set (base 1, loop 0 of 4x4,
  loop 1 of 2x1, lane bit 1) found no error in 37,486 states. The finding
  below rests on reasoning.

Known-bad variants
~~~~~~~~~~~~~~~~~~

Cycles are counted from the first cycle of the trace. Addresses are lane 0
and lane 1.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - variant
     - change
     - counterexample found
   * - ``issue_registered_stall``
     - the stall is computed in the cycle before, from the scoreboard of that cycle
     - Program 6 issues (0, 2), (4, 6), (1, 3), (5, 7), (8, 10), (12, 14) in
       cycles 0 to 5, is held by the map credit in cycles 6 to 10, and issues its
       last butterfly (9, 11), (13, 15) in cycles 11 and 12. Program 8 starts in
       cycle 13 with (6, 7). Its registered compare was made in cycle 12, before
       the write to 15 entered the scoreboard, so it issues, and in cycle 14
       lane 1 reads 15, which is written back in cycle 18.
   * - ``issue_per_leg``
     - each leg is compared on its own address, any leg may stall, and the lane writes a butterfly back after its last leg
     - Program 0 issues leg 0 (0, 1) in cycle 0, the map credit holds leg 1 in
       cycle 1, and legs 1 to 3 follow in cycles 2 to 4. Leg 0 can then be
       written back only in cycle 7, one cycle later than its issue plus
       ``LATENCY``.
   * - ``issue_per_leg_unchecked``
     - as above, without the latency check
     - Program 5 issues leg 0 (1, 3) in cycle 0, the map credit holds leg 1 in
       cycles 1 to 3, and legs 1 to 3 follow in cycles 4 to 6. The scoreboard
       entry of (1, 3) leaves after cycle 6. Program 0 starts in cycle 7 and
       issues (0, 1), and lane 1 reads 1, which is written back in cycle 9.
   * - ``issue_without_field_checks``
     - programs 9 and 10 may also be chosen, and the sequencer does not check loop fields and base
     - Program 2 issues (0, 2), (8, 10), (1, 3), (9, 11) in cycles 0 to 3, is
       held by the map credit in cycle 4, and issues (4, 6), (12, 14), (5, 7),
       (13, 15) in cycles 5 to 8. Program 10 starts in cycle 9 with (2, 3).
       Masked on bit 1 these are 0 and 1, and no entry matches, so it issues. In
       cycle 10 its leg 1 reads 4 and 5, which are written back in cycles 11 and
       13.

Testbench cases
~~~~~~~~~~~~~~~

These cases are in the bench runs ``test=hazard``, ``test=backpressure`` and
``test=params``, as the case table of the testbench's README lists. They were
worked out at two lanes (``LATENCY`` 14) and run at both lane counts. The
bench sees only the ports, so the order of reads and pending writes is judged
from the map stream against the model and from its timing, and the assertions
in ``rce_issue`` hold every write-back to ``LATENCY`` cycles after its issue.

1. Write in the cycle before a new pass (from ``issue_registered_stall``).
   Set A has ``BASE`` 0, loop 0 of 2x1, no other loop and ``LANE_BIT`` 2, so
   it issues (0, 4) and then (1, 5). Set B follows with ``BASE`` 1, loop 0 of
   2x8 and ``LANE_BIT`` 2, so its leg 0 reads 1 and 5. B's leg 0 must stall
   until the entry of A's last issue has left the scoreboard, that is, B issues
   ``LATENCY + 1`` cycles after A's last issue.
2. Map credits running out within a butterfly (from ``issue_per_leg``). On a
   magnitude pass, drop ``map_ready`` so that the credits fall below one
   butterfly while its legs issue. The legs of every butterfly must issue in
   consecutive cycles.
3. A hazard on a later leg only (from ``issue_per_leg_unchecked``). The
   review's case R1, where set B's leg 3 (address 63) meets set A's pending
   write while legs 0 to 2 do not. B must stall at leg 0 and then issue its
   four legs in consecutive cycles.
4. A base on a leg bit (from ``issue_without_field_checks``). Set A has ``BASE``
   4, loop 0 of 2x8 and ``LANE_BIT`` 0, so it issues (4, 5) and (12, 13). Set
   B follows with ``BASE`` 2, loop 0 of 2x2 and ``LANE_BIT`` 0, so its legs
   are 2 and 4 in lane 0 and 3 and 5 in lane 1. B must get a parameter error
   for rule 2 at its fetch, and 4 must never be read before A's write lands.
   Without the check, B's leg 1 reads 4 and 5 while A's writes are pending.

Findings for the specification
------------------------------

* Rule 2 keeps the base out of loop 0's field only. A base bit inside the
  field of another loop can carry into the lane bit, and the two lanes can
  then read one bank in one cycle. For example, with loop 0 of 4x64, loop 1
  of 2x1, loop 2 of 16x4, ``BASE`` 1 and ``LANE_BIT`` 1 the set passes every
  check, and at ``i1`` 1 and ``i2`` 15 lane 0 reads 62 and lane 1 reads 64,
  both in bank 1. A check that ``BASE`` has no bit in the field of any used
  loop would exclude this. The standard program meets it, since its bases
  are 0.
* The bridge is correct only while ``clk`` is faster than ``hclk`` (see Clock
  and reset rules above). The specification gives both frequencies but not
  this rule, which the integration notes must carry.
* The core reset flag is set one ``hclk`` edge after ``rst_n`` falls, because
  ``core_ready`` registers the synchronizer output. A transfer whose
  acknowledge has already reached the ``hclk`` half can complete in that edge
  with OKAY and data from before the reset. The interface document
  (Resets) says that the flag is set at once.
* The interface document (Resets) still says that ``rst_n`` must be low at
  power-up because the request flop takes its first value from the core
  reset flag. In the RTL ``hresetn`` clears the request.
* A request cut by ``hresetn`` after the ``clk`` half has taken it into its
  synchronizer is performed, and its acknowledge may rise while the ``hclk``
  half settles. A request cut earlier is dropped. The first transfer after
  ``hresetn`` can wait for that acknowledge to fall.
* A write answered with ERROR because of a core reset may already have taken
  effect in a memory that keeps its contents.
