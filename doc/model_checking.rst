Model checking
==============

Two protocols of the engine are checked as Murphi models before their RTL is
written: the request and acknowledge crossing of the bus bridge
(``rce_bridge``), and the read issue, scoreboard and write-back pipeline of
``rce_issue``. Both are explicit-state models run with Rumur, at the smallest
size at which requests collide. Each model contains the design and, behind a
constant, known-bad versions of it, so that every check is also seen to fail.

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

The figures below come from ``make -C model/murphi`` and
``make -C model/murphi bad`` with Rumur v2025.02.02-1. Times are Rumur's own
count in whole seconds, and they vary by a second from run to run. The whole
of ``make -C model/murphi`` took 17.7 s of wall time, with generation and
compilation, and the ``bad`` target 48.7 s.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 6 50

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``bridge``
     - 32,624
     - 168,592
     - 0 s
     - no error, liveness proved, four covers reached
   * - ``issue``
     - 33,283
     - 102,918
     - 5 s
     - no error, liveness proved, four covers reached
   * - ``bridge_request_reset``
     - 769
     - 2,343
     - 0 s
     - request changed before the acknowledge
   * - ``bridge_held_reset``
     - 684
     - 2,456
     - 0 s
     - core half performed a transfer at an address no master used
   * - ``bridge_short_core_reset``
     - 151
     - 393
     - 0 s
     - core half sampled a request that no reset has set
   * - ``bridge_stuck_request``
     - 2,359
     - 10,481
     - 0 s
     - deadlock
   * - ``issue_registered_stall``
     - 2,714
     - 6,062
     - 0 s
     - read overtook a pending write
   * - ``issue_per_leg``
     - 2,263
     - 3,006
     - 1 s
     - sample written back later than LATENCY cycles after its issue
   * - ``issue_per_leg_unchecked``
     - 2,551
     - 3,607
     - 0 s
     - read overtook a pending write
   * - ``issue_without_field_checks``
     - 1,728
     - 3,484
     - 0 s
     - read overtook a pending write

Bus bridge
----------

The model (``model/murphi/bridge.m``) has one rule for an ``hclk`` edge and
one for a ``clk`` edge, and each rule updates every flop of its domain at
once. The two kinds of edge interleave freely, so each two-flop synchronizer
takes an arbitrary number of the other domain's steps and the clock ratio is
not bounded. A bus master issues single reads and writes to two addresses with
data 1 or 2. Address 0 stands for a register that ``rst_n`` clears to 0, and
address 1 for a memory word that keeps its contents through a core reset.

The ``hclk`` half holds the data phase of a transfer (``hreadyout`` low), the
request flop, the held direction, address and data, the acknowledge
synchronizer and the core reset flag with its synchronizer. The ``clk`` half
holds its reset synchronizer, the request synchronizer with an edge detector,
a state (idle, copied, acknowledged), the copied registers, the acknowledge,
the read response and the two storage words. The register block may take any
number of ``clk`` cycles to perform a copied access. ``hresetn`` and ``rst_n``
can each be asserted alone at every step. ``rst_n`` rises only after at least
four ``hclk`` edges, which is how the model holds the rule that ``rst_n``
stays low for four ``hclk`` periods. The start state is power-up, with both
resets low and the request, the held registers and the acknowledge
synchronizer unknown.

Each transfer that raises a request carries a tag that is not hardware, and a
reference memory follows the completed writes. The model checks:

* every completed read returns the last completed write to its address, or
  the reset value after a core reset. A write cut by a bus reset may land
  once, and the reference then takes its data.
* the ``clk`` half performs only a transfer that a master issued, with that
  transfer's address and data, at most once, and never after a core reset.
* no transfer completes with the response of another transfer.
* every request edge and acknowledge edge arrives in a state that expects it.
* no reachable state has only rules that leave it unchanged (Rumur's
  deadlock check), and once resets stop, every transfer can be finished or
  answered with ERROR and the bridge can return to idle (a liveness
  property).
* four cover goals are reached: a read returning written data, a transfer
  waiting for a request left by a bus reset, a write cut by a bus reset
  performed afterwards, and a waiting transfer meeting the core reset flag.

Rules for the RTL
~~~~~~~~~~~~~~~~~

The model passes with the following rules, and each was a decision taken while
it was written.

1. ``hresetn`` resets the bus-side transfer state only. The request flop, the
   held registers and the acknowledge synchronizer have no reset. A request
   raised before a bus reset runs its handshake to the end, and its response
   is discarded. Variant ``bridge_request_reset`` shows the failure when they
   are reset.
2. The request is raised only when it is low and the synchronized acknowledge
   is low. It is dropped whenever the synchronized acknowledge is high,
   whatever the transfer state, which ends a handshake left by a bus reset.
   Variant ``bridge_stuck_request`` shows the hang without this.
3. A transfer that arrives while such a handshake is still open waits with
   ``hreadyout`` low until the request and the synchronized acknowledge are
   both low. The first transfer after ``hresetn`` can therefore see wait
   states.
4. The held direction, address and data are loaded in the ``hclk`` edge that
   raises the request, and at no other time. They stay unchanged until the
   next request, because that needs the acknowledge to have fallen, which the
   ``clk`` half does only after it has copied them.
5. While the core reset flag is set, the request is driven low at every
   ``hclk`` edge and a waiting transfer is answered with ERROR, also in a
   cycle in which the acknowledge returns.
6. The core reset flag is set asynchronously while ``rst_n`` is low and is
   released through a two-flop synchronizer that samples the ``clk`` domain's
   synchronized reset, so that it clears two ``hclk`` edges after the ``clk``
   domain leaves reset. ``hresetn`` does not touch it.
7. ``rst_n`` clears the ``clk`` half's request synchronizer and edge detector.
   A request seen high after the ``clk`` half leaves reset is therefore a new
   rising edge.
8. The ``clk`` half copies the held registers at the edge where it detects the
   rising request, raises the acknowledge only after it has performed the
   access, and drops it when it detects the falling request. A request edge in
   any other state cannot occur.
9. The request flop is set to a known value only by the core reset flag, so
   ``rst_n`` must be low with ``hclk`` running at power-up. The model starts
   with the request unknown and shows that it is known before the ``clk``
   half samples it.

Runs with ``RESET_HCLK_EDGES`` set to 1, 2 and 3 in a copy of the model also
found no error (30,096, 30,608 and 31,616 states). One ``hclk`` edge while
``rst_n`` is low is enough, so the four-period rule has margin. With no
``hclk`` edge at all, variant ``bridge_short_core_reset`` fails.

The model also found that a write can take effect and still be answered with
ERROR. When the ``clk`` half has written a memory word and ``rst_n`` falls
before the slave completes the transfer, the slave answers ERROR, and the
memory keeps the new data through the core reset.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Addresses and data are single values, and each load or copy is one event.
  Metastability on the held registers is not modelled, which rule 4 makes
  safe.
* The read response crosses to ``hclk`` as one value, stable while the
  acknowledge is high.
* AHB pipelining, where the next address phase overlaps a data phase, and the
  address decode, ``hsize`` checks and ERROR for the parameter and window
  memories while the engine is busy.
* The interrupt registers, the event toggle synchronizers and scan.
* A meeting of a bus access with the first parameter prefetch of a frame.

Known-bad variants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - variant
     - change
     - counterexample found
   * - ``bridge_request_reset``
     - ``hresetn`` clears the request and the acknowledge synchronizer
     - A read raises its request, and the first synchronizer flop takes it in one
       ``clk`` edge. ``hresetn`` then drops the request. The ``clk`` half still
       sees the rising edge, copies the transfer, and then sees the request fall
       before it has acknowledged.
   * - ``bridge_held_reset``
     - ``hresetn`` clears the held address
     - A read of address 1 raises its request, which passes the synchronizer.
       ``hresetn`` clears the held address before the ``clk`` half detects the
       edge, and the ``clk`` half copies and performs a read of address 0.
   * - ``bridge_short_core_reset``
     - ``rst_n`` may rise before any ``hclk`` edge
     - At power-up ``rst_n`` rises at once, the ``clk`` half leaves reset after
       two ``clk`` edges and samples the request flop, which no edge has set.
   * - ``bridge_stuck_request``
     - a request left by a bus reset is never dropped
     - A read is acknowledged, ``hresetn`` pulses, a new read waits for the old
       request to fall, and once resets stop no rule changes the state.

Testbench cases
~~~~~~~~~~~~~~~

These cases are to be added to the bench runs ``test=bus_reset`` and
``test=core_reset``. Each checks the outcome against the interface document
and, inside the design, that every access performed in the ``clk`` domain is
one that the master issued, at its address, at most once.

1. Bus reset in each phase of a handshake (from ``bridge_request_reset``).
   Write W1 to a control register, then assert ``hresetn`` for one ``hclk``
   cycle, in turn at each of these points: in the cycle after the request
   rises, one ``clk`` cycle later (the request is in the first synchronizer
   flop), after the ``clk`` half has copied the transfer, while the
   acknowledge is high, and after the request has fallen. Start a read R2 of
   the same register in the first ``hclk`` cycle after ``hresetn`` rises. R2
   must return the old value or W1's data and nothing else, and W1 must be
   performed at most once.
2. Bus reset before the copy (from ``bridge_held_reset``). Write to a
   parameter memory word at a nonzero offset, and assert ``hresetn`` within
   the first two ``clk`` cycles after the request rises. Only that word may
   change.
3. The review's case R5 (from ``bridge_stuck_request``). Read T1 of a register
   holding one value, assert ``hresetn`` while T1's acknowledge is high, and
   start read T2 of a register holding another value in the first ``hclk``
   cycle after ``hresetn`` rises. T2 must complete with its own value. It
   waits for the end of T1's handshake and then for its own, so a time-out of
   three times the usual register access (about 18 ``hclk`` cycles) marks a
   hang.
4. Power-up (from ``bridge_short_core_reset``). In the four-state simulation,
   hold ``hresetn`` and ``rst_n`` low from time zero with both clocks running,
   release ``rst_n`` after exactly 50 ns, and check that the bridge request is
   known before the ``clk`` domain leaves reset.
5. Core reset during a raised request. Write to a control register and assert
   ``rst_n`` for exactly 50 ns before the acknowledge returns. The write must
   get ERROR and must not be performed after the reset.
6. Core reset after the write was performed. Write to a parameter memory word
   and assert ``rst_n`` after the acknowledge has left the ``clk`` domain and
   before ``hreadyout`` rises. The write gets ERROR, and a later read may
   return the new data.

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

These cases are to be added to the bench runs ``test=hazard`` and
``test=params``, at two lanes, where ``LATENCY`` is 14. Each checks, with a
shadow of the pending writes in the testbench, that no bank read meets a
pending write to its address, and, with the assertion in ``rce_issue``, that
every sample is written back ``LATENCY`` cycles after its issue.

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
* A transfer whose request was raised before a bus reset completes in the
  ``clk`` domain, whether or not the request had crossed, and the first
  transfer after ``hresetn`` may wait for it.
* A write answered with ERROR because of a core reset may already have taken
  effect in a memory that keeps its contents.
