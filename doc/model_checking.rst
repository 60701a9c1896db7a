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
threads (``THREADS``) and a limit of 300 s (``TIME_LIMIT``). The bridge model
is run twice, once for its transfers (``bridge``) and once for its events
(``bridge_events``), with constants set by the Makefile. The target fails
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
took 38.8 s of wall time, with generation and compilation, and the ``bad``
target 124.5 s. The row of ``issue_without_lane_rule`` comes from a later run
(``model-dual-1``) of ``check-issue`` and the five issue variants alone, in
which ``issue`` and the other four gave the counts below unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 6 46

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``bridge``
     - 433,812
     - 1,360,965
     - 20 s
     - no error, liveness proved, eight covers reached
   * - ``bridge_events``
     - 16,140
     - 45,762
     - 0 s
     - no error, liveness proved, six covers reached
   * - ``issue``
     - 33,283
     - 102,918
     - 3 s
     - no error, liveness proved, four covers reached
   * - ``bridge_unbounded_ratio``
     - 15,442
     - 51,389
     - 0 s
     - held registers changed within a clk period of their copy
   * - ``bridge_slow_clk``
     - 30,427
     - 86,084
     - 0 s
     - acknowledge rose with no request raised
   * - ``bridge_two_settle_cycles``
     - 14,277
     - 37,631
     - 1 s
     - acknowledge rose with no request raised
   * - ``bridge_two_settle_cycles_data``
     - 22,673
     - 59,832
     - 0 s
     - read did not return the last completed write
   * - ``bridge_held_reset``
     - 10,585
     - 30,838
     - 0 s
     - core half performed a transfer that no master issued, or one twice
   * - ``bridge_short_core_reset``
     - 16,741
     - 48,468
     - 0 s
     - request rose with nothing new in the held registers
   * - ``bridge_early_request``
     - 41,693
     - 113,348
     - 1 s
     - transfer completed with the response of another transfer
   * - ``bridge_stuck_acknowledge``
     - 414,552
     - 1,282,875
     - 39 s
     - liveness property "every transfer finishes once resets stop" violated
   * - ``bridge_short_request``
     - 9,550
     - 28,164
     - 1 s
     - request fell before the acknowledge
   * - ``bridge_event_bus_reset``
     - 10,779
     - 30,098
     - 0 s
     - hclk half took an event that the clk half did not raise
   * - ``bridge_two_event_stages``
     - 7,525
     - 17,531
     - 0 s
     - hclk half took an event that the clk half did not raise
   * - ``bridge_adjacent_events``
     - 17,697
     - 34,958
     - 0 s
     - clk half raised an event that the hclk half did not take
   * - ``bridge_events_slow_hclk``
     - 12,914
     - 26,905
     - 0 s
     - clk half raised an event that the hclk half did not take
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
   * - ``issue_without_lane_rule``
     - 819
     - 1,510
     - 0 s
     - lanes read one bank in one cycle

Bus bridge
----------

The model (``model/murphi/bridge.m``) has one group of rules for an ``hclk``
edge and one for a ``clk`` edge, which differ only in the free choices made
at the edge (a new transfer, a first synchronizer stage taking its input one
edge late, a core event). Each rule computes the combinational signals of its
domain (``raise``, ``bus_done``, ``bus_event``, ``start``, ``response_valid``)
from the state before the edge and then updates every flop of that domain, as
the RTL does. The RTL of release 2.1 passes every check of the model.

The model has not followed the core reset of the ``clk`` half since then.
From release 2.2 ``request_valid`` and ``bus_stage`` take a synchronous clear
from ``u_reset_sync`` at the third ``clk`` edge after ``rst_n`` falls, and
this revision gives that clear to ``armed``, ``serving`` and ``acknowledge``
too and removes the reset of ``u_request_sync``. The table below gives the
resets that the model has, and the model was neither changed nor run for
these releases, because Rumur is not installed on the machine that built
them. The reset cases are covered by the memory reset and reset skew
simulations (gate-level simulations README) instead, which are not
exhaustive.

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
   * - ``u_core_reset_sync`` (two flops), whose output is ``core_ready``
     - ``core_reset_sync``
     - none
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
   * - ``u_event_sync`` of one event kind (three flops)
     - ``event_synced``
     - none
   * - ``event_previous`` of that kind
     - ``event_previous``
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
   * - ``event_toggle`` of that kind
     - ``event_toggle``
     - ``core_rst_n``
   * - the source of that kind (``overrun`` or ``format_error`` in
       ``rce_ingest``, ``frame_done`` or ``param_error`` in ``rce_seq``)
     - ``event_fired``
     - ``core_rst_n``

The clocks are bounded by their ratio. Between two ``hclk`` edges there are
one or two ``clk`` edges (``CLK_EDGES_MIN``, ``CLK_EDGES_MAX``), and between
two ``clk`` edges at most one ``hclk`` edge (``HCLK_EDGES_MAX``). This holds
at 10 ns and 12.5 ns with any phase, and with any drift that keeps the
``clk`` period between half and all of the ``hclk`` period. Within the bound
the two kinds of edge interleave freely. A flop that samples the other domain
takes the value from before or after the other domain's edge, which stands
for a synchronizer flop resolving either way.

The events need a tighter bound. An event toggle holds each level for at
least two ``clk`` periods, and a level crosses only if an ``hclk`` edge falls
inside it far enough from both of its changes for the first synchronizer
stage to take it cleanly. The ratio bound alone does not give this, because
it allows an ``hclk`` period of up to two ``clk`` periods, and the only
``hclk`` edge within a level can then fall just after its first change. The
events run therefore assumes that an ``hclk`` period plus the sampling window
of the first stage is shorter than two ``clk`` periods. At 10 ns and 12.5 ns
this leaves 7.5 ns for the window, jitter and drift. In the model the
assumption is an order of edges (``LATE_CLK_EDGES_MAX`` of 1). An ``hclk`` edge
that takes an event's change late lies in the window after that ``clk``
edge, and the next ``hclk`` edge then comes before the second ``clk`` edge
after it. Every other ``hclk`` edge may be followed by two ``clk`` edges, as
above.

Two first stages also see a change that the order of edges cannot stand for,
and may take it one edge late. The first flop of ``u_core_reset_sync`` may
keep 1 for one more edge when ``rst_n`` has cleared ``u_core_ready_sync``
since the last ``hclk`` edge, because that clear is asynchronous. The first
flop of ``u_event_sync`` may keep the toggle's old value when the toggle
changed at the last ``clk`` edge or through ``rst_n`` since the last ``hclk``
edge. In both cases the other flops of the ``hclk`` half take the new values
at the same edge. A change made a whole ``clk`` period before the ``hclk``
edge is taken as settled.

An ``hclk`` edge close to a toggle change may therefore take either level.
Close after the change, it follows the ``clk`` edge and takes the new level,
or the old one late. Close before the change, it precedes the ``clk`` edge
and takes the old level. If it resolves to the new level instead, the
outcome is that of the order with the ``clk`` edge first and no late sample,
which the model also explores. Under the clock assumption the ``clk`` edge
that such an ``hclk`` edge precedes is at most the second after the previous
``hclk`` edge, or the first after a late one, so the order with the ``clk``
edge first is always within the bound.

``hresetn`` can be asserted at every step. It clears its flops at once and
rises just after an ``hclk`` edge, after at least one ``hclk`` edge low.
``rst_n`` can also be asserted at every step. It rises only after at least
five ``clk`` edges and four ``hclk`` edges low, which the specification's
50 ns gives. The start state is power-up after the four ``hclk`` cycles that
the specification requires before ``hresetn`` first rises, with both resets
still low. The flops without reset in the ``hclk`` half then hold what the
reset state of the ``clk`` domain gives them (flag set, event stages and
history at 0), and the held, copied and response registers are unknown.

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
  transfer completing with OKAY after ``rst_n`` has fallen. An eighth, the
  first flag stage taking a core reset one edge late, is reached in both
  runs.

To keep the state space small, a register that no later edge can read is
undefined: the held registers once the request and its synchronizer are all
low, the copy after its response, and the response once the acknowledge and
its synchronizer are all low. A later read of an undefined register is an
error, so this can only add failures. Three tags suffice, and the model
asserts that no tag is reused while its transfer can still be performed.

Events
~~~~~~

One event kind is modelled, because the four are alike and independent. A
core event may fire at any ``clk`` edge while the ``clk`` domain is out of
reset, but never at two adjacent edges (``ADJACENT_EVENTS``), as the sources
in ``rce_ingest`` and ``rce_seq`` ensure and ``rce_bridge`` asserts in every
bench run. It flips the toggle, which ``rst_n`` clears. The toggle
passes three ``hclk`` stages and the history flop, none of them reset. The
``hclk`` half takes an event at an edge where the last stage differs from the
history and the flag is clear, as ``bus_events`` does. One taken while
``hresetn`` is low is lost, because the interrupt status is then held in
reset. Either reset can be asserted at every step, as for the transfers.

Beside each stage a reference count, which is not hardware, records how many
events fired between that stage's sample and the sample in the stage after
it (``event_previous`` after the last), with two standing for two or more.
When a stage takes the toggle one edge late, the event that made the last
change stays unsampled and is counted in the next interval. At every
``hclk`` edge with ``hresetn`` high the model checks the interval that the
history is about to take:

* no false event. An event that the ``hclk`` half takes has at least one
  event counted. A change that a reset alone made, by clearing the toggle or
  a stage, therefore fails. An event raised before a clearing write or a bus
  reset and taken after it passes.
* delivery. Unless the flag is set, or ``rst_n`` fell while the events of
  the interval crossed, the interval holds no event, or exactly one that the
  ``hclk`` half takes. Every event therefore makes a ``bus_events`` pulse of
  its own, which sets its bit in ``IRQ_STATUS``. Two events that cancel in
  the toggle, or that reach the history as one change, fail.

The interface document (Resets) allows an event to be lost when it was
crossing as ``rst_n`` fell or was raised before the flag cleared, and the
delivery check exempts the first case and an event that reaches the history
under the flag. In the design the flag alone hides every event that
``rst_n`` cancels, since a copy without the ``rst_n`` exemption also passes
(see the copies below). An event raised during a bus reset or shortly
before it must still reach the status unless its change reaches the history
while ``hresetn`` is low. This is stronger than the interface document
(Resets) asks, and the design meets it.

Five cover goals are reached: an event reaching the interrupt status, one
reaching it while the next event crosses, the first stage taking an event's
change one edge late, a toggle change from a core reset meeting the flag,
and an event raised after a core reset being lost to the flag.

The transfers and the events read none of each other's registers, and both
read the flag, which each run contains whole. They are therefore checked in
two runs of the same file, ``bridge`` with the bus master and without events
(``TRANSFERS``), and ``bridge_events`` with events and without the bus master
(``EVENTS``). Each run reaches the covers of the other part trivially, so that
one cover list serves both. Together they would run past the time limit: a
copy with both parts and without the liveness property explored 14,688,240
states in 122 s and found no error, and with the liveness property it had
not finished within 300 s.

Clock and reset rules
~~~~~~~~~~~~~~~~~~~~~

The bridge relies on the following, which the integration must keep.

* ``clk`` must be faster than ``hclk`` at every moment, so that every
  ``hclk`` period holds at least one rising ``clk`` edge, with jitter and
  drift included. At the specification's 100 MHz and 80 MHz this holds with
  a 2.5 ns margin on the period. The model fails (``bridge_slow_clk``) when
  an ``hclk`` period may pass without a ``clk`` edge. A request cut by a bus
  reset can then be acknowledged after the three settling cycles have ended,
  and the next transfer takes that acknowledge.
* An ``hclk`` period plus the sampling window of the first event
  synchronizer stage must be shorter than two ``clk`` periods at every
  moment, jitter and drift included. At 100 MHz and 80 MHz this leaves
  7.5 ns. The transfers alone would allow a slower ``hclk``, since
  ``bridge`` passes with up to six ``clk`` edges per ``hclk`` period, but
  the events do not. An event is lost when an ``hclk`` edge that takes its
  change late may be followed by two ``clk`` edges
  (``bridge_events_slow_hclk``), and when three ``clk`` edges may fall
  between two ``hclk`` edges (a copy, below).
* ``rst_n`` must stay low for 50 ns, as the specification states. The bridge
  needs it low across three ``hclk`` edges, so the four edges that 50 ns give
  at 12.5 ns leave one edge of margin. A copy of the model fails with two.
  The first flag stage takes the fall one edge late, so the flag is set only
  at the third ``hclk`` edge after ``rst_n`` falls. By then the ``clk`` half
  has left reset, a waiting transfer raises its request in that same edge,
  the ``clk`` half performs it, and the ``hclk`` half answers ERROR and later
  sees the acknowledge rise with no request raised. With no ``hclk`` edge at
  all the failure is ``bridge_short_core_reset``.
* ``hresetn`` must be low across one rising ``hclk`` edge, and needs no more.
* At power-up the flops without reset must be flushed before ``hresetn``
  first rises. The specification asks for four ``hclk`` cycles with both
  resets low. A copy of the model that starts with those flops unknown
  passes when ``hresetn`` first rises after two ``hclk`` edges, and takes a
  false event when it rises after one.

Copies of the model found the margins below. None of them is part of
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change in a copy of the model
     - result
   * - ``SETTLE_CYCLES`` 0, 1 or 2
     - acknowledge rose with no request raised (9,168, 9,638 and 14,277 states)
   * - ``CLK_EDGES_MAX`` 1 (equal clocks, no drift), 3 or 6, in ``bridge``
     - no error (246,024, 635,712 and 1,118,580 states)
   * - ``CLK_EDGES_MAX`` 1 or 3 in ``bridge_events``
     - no error (6,588 states), and clk half raised an event that the hclk
       half did not take (21,960 states)
   * - ``rst_n`` low across three ``hclk`` edges (``RESET_HCLK_EDGES`` 3, with
       ``RESET_CLK_EDGES`` 1 or 5)
     - no error (313,008 and 434,316 states)
   * - ``rst_n`` low across two ``hclk`` edges, or one
     - acknowledge rose with no request raised (4,707 and 4,349 states)
   * - ``acknowledge`` loaded with ``request_synced`` alone, without ``~armed``
     - no error (433,812 states), so under the ratio the ``~armed`` term never decides
   * - acknowledge synchronizer reset to 1
     - no error (774,552 states)
   * - unbounded ratio with the edge checks off, and with the tag check off as well
     - transfer completed with the response of another transfer (24,148 states), and
       read did not return the last completed write (26,368 states)
   * - the flag and event path of the RTL before the two flag stages were added:
       event synchronizers of two stages, the flag through one stage, and
       ``hresetn`` clearing the flag, the event synchronizers and the history,
       with events masked while settling
     - no error in either run (398,418 states with transfers, 3,948 with events)
   * - flag taken straight from ``u_core_ready_sync``
     - no error in either run (319,284 states with transfers, 10,680 with
       events). The covers of a transfer completing after ``rst_n`` has fallen
       and of an event lost to the flag are no longer reached
   * - events raised only while ``hresetn`` is low
     - no error, and an event reaches the interrupt status after the reset
       (15,942 states)
   * - start with the flops without reset unknown, ``hresetn`` first rising after
       one, two or four ``hclk`` edges
     - hclk half took an event that the clk half did not raise (580 states), no
       error (20,380 states), no error (20,380 states)
   * - status bit and software clear added, and the check replaced by "the status
       sets only if an event fired since it was last cleared or since the last
       bus reset"
     - fails (13,389 states): an event raised before a clearing write is taken
       after it. Without software clear it fails the same way across a bus reset
       (22,526 states)
   * - ``bridge_events`` with the delivery check exempting only the flag, not
       events that were crossing when ``rst_n`` fell
     - no error (16,140 states)
   * - ``bridge_events`` with the delivery check exempting only ``rst_n``, not
       the flag
     - clk half raised an event that the hclk half did not take (2,653
       states). An event raised at the first ``clk`` edge out of reset reaches
       the history one ``hclk`` edge before the flag clears (see the findings)
   * - ``bridge_adjacent_events`` with the delivery check removed, which
       leaves the false event check only
     - no error (48,144 states)
   * - ``bridge_adjacent_events`` with no late sample at the first event stage
     - clk half raised an event that the hclk half did not take (16,496
       states). Two events at the two ``clk`` edges between two ``hclk`` edges
       cancel in the toggle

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
* Three of the four event kinds, the interrupt status and enable registers,
  their clearing write and ``irq``. Every event that reaches the status input
  is checked instead, which covers every edge at which a status bit can set.
* The event sources in ``rce_ingest`` and ``rce_seq``. The model takes from
  them only that one kind never pulses in two adjacent ``clk`` cycles, which
  the RTL asserts in every bench run. Whether a second cause in the next
  cycle is merged into the first, and ``ERROR_INFO``, are not checked here.
* Times. The clock assumption of the events enters only as an order of
  edges, so the model does not check the 7.5 ns margin against the real
  window of the first stage or the clock jitter. That rests on the
  arithmetic above.
* A metastable value that reaches several flops differently. The two flag
  stages exist to keep an asynchronously set flag from reaching the transfer
  flops (``hresp``, ``hreadyout``, the request) in their setup window, where
  some would see it and some not. The model treats each flop as taking one
  clean value, so it cannot show that hazard. With the flag taken straight
  from ``u_core_ready_sync`` every check still passes (see the copies above).
* Scan mode.

Choices in the model
~~~~~~~~~~~~~~~~~~~~

* A false event is a change taken by the ``hclk`` half that no event made
  since the previous sample. The simpler rule that the status may set only
  if an event fired since it was last cleared or since the last bus reset
  fails on the design, because an event raised up to four ``hclk`` cycles
  before a clearing write or a bus reset is still crossing and sets the
  status after it. That event is real, so the model checks the stronger rule
  on reset-made changes and accepts late events.
* Late capture is allowed only at the first stage of a synchronizer and only
  for a change at the last ``clk`` edge or through a reset since the last
  ``hclk`` edge. A later stage sees only its own clock's flops.
* An ``hclk`` edge that takes an event's change late is taken to lie in the
  first stage's window after that ``clk`` edge, and only such an edge
  tightens the clock order. An edge close to a change that resolves to the
  new level is not told apart from one clear of it and leaves the order as
  loose as before, so the model explores more orders than the clocks allow.
* The delivery check asks for one ``bus_events`` pulse per event, which is
  stronger than the status needs, since a status bit that is already set
  would hide two events taken as one. The design meets the stronger rule,
  and it also catches the loss of a whole pair, which the status cannot
  hide.
* The transfers and the events run separately, as described above. This
  rests on reasoning. No check and no rule of one part reads the other
  part's registers, so every trace of the full model, with the other part's
  registers dropped, is a trace of each run, and a path to idle found
  without events is also one with them.
* The start state is taken after the power-up cycles, so that the model does
  not report the power-up rule, which a copy checks on its own.
* The RTL before the two flag stages, and a flag without them, pass every
  check, so they are margins of the model and not known-bad variants.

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
       which sees the flag only at its second edge after the fall, drops it.
       The ``clk`` half then starts on a transfer that the core reset has
       closed.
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
   * - ``bridge_event_bus_reset``
     - ``hresetn`` clears the event synchronizer and the history
     - The ``clk`` domain raises an event at its first edge out of reset, and
       the change reaches the history while the flag is still set, so it is
       lost (see the findings). ``hresetn`` then clears the three stages and
       the history while the toggle stands at 1. After the reset the toggle
       crosses again, and at the fourth ``hclk`` edge the ``hclk`` half takes
       the change as a new event.
   * - ``bridge_two_event_stages``
     - event synchronizers of two stages
     - The ``clk`` domain raises an event at its first edge out of reset, and
       ``u_core_ready_sync`` sets its output at the next ``hclk`` edge.
       ``rst_n`` falls just after it and clears the toggle, and the first flag
       stage takes the old 1 at the next edge. The flag therefore clears for
       one ``hclk`` cycle two edges later. The event's change reaches the
       history under the flag and is lost, and the toggle's return to 0 from
       the reset reaches the last stage in the cycle without the flag and is
       taken as an event. With three stages it arrives one edge later, when
       the flag is set again.
   * - ``bridge_adjacent_events``
     - events of one kind may fire at adjacent ``clk`` edges, as in release 1.1
     - Both resets rise and the ``clk`` domain leaves reset. An event fires at
       a ``clk`` edge, and the next ``hclk`` edge takes its change late. A
       second event fires at the next ``clk`` edge and flips the toggle back,
       so the ``hclk`` edge after it takes the old level again. Three
       ``hclk`` edges later the pair reaches the history with the flag clear
       and no change, and no status bit sets.
   * - ``bridge_events_slow_hclk``
     - an ``hclk`` edge that takes an event's change late may be followed by
       two ``clk`` edges, that is an ``hclk`` period of up to two ``clk``
       periods
     - An event fires at a ``clk`` edge, and the next ``hclk`` edge takes its
       change late. Two ``clk`` edges follow before the next ``hclk`` edge, and
       a second event fires at the second of them. The level between the two
       events lasted two ``clk`` periods and held only the late ``hclk`` edge,
       so neither change crosses.

The counterexamples of the other bridge variants have one more pair of edges
at start-up than with the flag of one stage, and are otherwise unchanged.

Testbench cases
~~~~~~~~~~~~~~~

Cases 1 to 5 are in the bench runs ``test=bus_reset`` and ``test=core_reset``,
as the case table of the testbench's README lists, case 6 is in ``test=irq``,
and cases 7 and 8 are not in the bench. The bench sees only the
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
6. Bus reset with a toggle at 1 (from ``bridge_event_bus_reset``). Raise one
   event of a kind so that its toggle stands at 1, let it set its status bit
   and clear the bit. Assert ``hresetn`` alone across one ``hclk`` edge, and
   again across four. ``IRQ_STATUS`` must stay zero for 200 ``hclk`` cycles
   after each. The bench run ``test=irq`` contains this case for each event
   kind at three clock settings.
7. Flag taken one edge late with a toggle at 1 (from
   ``bridge_two_event_stages``). This case is not in the bench, because RTL
   simulation has no metastability. Prepare the toggle as in case 6, then
   assert ``rst_n`` for 50 ns, falling less than 1 ns before a rising
   ``hclk`` edge, and for that one edge force the first flop of
   ``u_bridge.u_core_reset_sync`` to keep 1. ``IRQ_STATUS`` must stay zero
   for 200 ``hclk`` cycles, and a read waiting when ``rst_n`` falls must get
   ERROR at the fourth ``hclk`` edge after the fall. With event synchronizers
   of two stages the bit of that kind would set at the third edge, and a
   copy of the model that lets events fire only while the flag is clear
   finds this form of the failure (4,914 states).
8. Two events of one kind in adjacent ``clk`` cycles (from
   ``bridge_adjacent_events``). While a frame is received, send a sample
   with ``adc_frame_start`` and then, on the next valid sample in the next
   cycle, ``adc_chirp_start``. Repeat with ``adc_frame_start`` on two
   adjacent samples while the engine is busy. Move the pair in steps of
   0.5 ns over one ``hclk`` period. ``IRQ_STATUS[2]``, and ``IRQ_STATUS[1]``
   for the second pair, must set at every point, and the spacing assertion
   in ``rce_bridge`` must hold. With the sources of release 1.1 about one
   point in five would lose the bit, because no ``hclk`` edge falls within
   the 10 ns for which the toggle holds its new level. This was worked out
   by hand and not simulated.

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
11      6       2     1          none         0          no
======= ======= ===== ========== ============ ========== ==========

Programs 0 to 8 cover radix 4 and radix 2, leg strides from 1 to 8, whole
and partial passes, a single butterfly and a pass without write-back. They pass
the sequencer's checks of the specification, which the model asserts for every
set it chooses. Programs 9 and 10 break rule 2 of those checks, with an outer
loop (9) or the base (10) on a leg bit. They run only in
``issue_without_field_checks``, which drops the two parts of rule 2 that reject
them. Program 11 breaks rule 3, because its lane bit is the leg loop's bit. It
runs only in ``issue_without_lane_rule``, which drops rule 3.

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
6. The sequencer rejects a set whose lane bit is set by its base or by a used
   loop (rule 3 of the specification). Only then does lane 1's address differ
   from lane 0's in the lane bit alone, which puts it in another bank. Variant
   ``issue_without_lane_rule`` shows both lanes reading one bank with
   program 11.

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
   * - ``issue_without_lane_rule``
     - program 11 may also be chosen, and the sequencer does not check the lane bit
     - Program 8 issues (6, 7) and (14, 15) in cycles 0 and 1. Program 11
       starts in cycle 2 and waits for the writes of 6 and 7 and for the map
       credit until cycle 7, where its leg 0 issues (6, 7). In cycle 8 its leg
       1 reads 7 and 8, both in bank 2, because the carry out of the lane bit
       also changes bits 1 to 3.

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
* The core reset flag is set at the second ``hclk`` edge after ``rst_n``
  falls, or at the third when its first stage takes the fall one edge late,
  as the interface document (Resets) states. The bridge then needs ``rst_n``
  low across three ``hclk`` edges (see Clock and reset rules). The
  specification's 50 ns gives four, so the margin is one ``hclk`` edge, where
  the flag of one stage had three.
* The interface document (Resets) says that events during a bus reset are
  lost. The event synchronizers and history now have no reset, so an event
  raised while ``hresetn`` is low, or raised before it and still crossing,
  can set its status bit after ``hresetn`` rises. Copies of the model reach
  both cases. Only events whose change reaches the history while
  ``hresetn`` is low are lost. The interface should say that such events may
  be lost.
* The event crossing needs an ``hclk`` period plus the first stage's
  sampling window to be shorter than two ``clk`` periods, so ``hclk`` must
  stay above about half the ``clk`` frequency. At 100 MHz and 80 MHz the
  margin is 7.5 ns. The specification, the interface document and the
  integration notes (Clocks and resets) state this bound beside the order
  of the two clocks since release 1.2; before, they asked only that ``clk``
  be faster than ``hclk``.
* An event raised in the ``hclk`` cycle in which ``core_running`` rises, that
  is at the first one or two ``clk`` edges out of reset, is lost, because its
  change reaches the history before the flag clears (the cover of an event
  lost to the flag). The interface document names only events whose crossing
  was under way at the reset. Whether the ``clk`` domain can raise an event
  that early depends on the ingest and the sequencer, which the model leaves
  out.
* The interface document (Where requests meet) covers an event in the same
  ``hclk`` cycle as the clearing write. An event raised up to four ``hclk``
  cycles before the clearing write can also set the bit after it, because it
  is still crossing. This is the right outcome, since the event is new to
  software, but the document does not state it.
* A request cut by ``hresetn`` after the ``clk`` half has taken it into its
  synchronizer is performed, and its acknowledge may rise while the ``hclk``
  half settles. A request cut earlier is dropped. The first transfer after
  ``hresetn`` can wait for that acknowledge to fall.
* A write answered with ERROR because of a core reset may already have taken
  effect in a memory that keeps its contents.
