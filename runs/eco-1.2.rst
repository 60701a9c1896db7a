Metal-only change of the base revision, release 1.2
====================================================

The base revision went to early samples at release 1.1 (``e7c63a2``). A
reading of the interface document against that release's RTL found two
faults, and the base revision takes their fixes as a metal-only change on
release 1.1's routed layout, with three spare cells. The mitigation revision
takes the same RTL through its normal flow (release record 1.2).

Findings
--------

.. list-table::
   :header-rows: 1

   * - id
     - fault
     - failing case
   * - E1 (serious)
     - An event kind that pulses in two adjacent ``clk`` cycles changes its
       toggle and changes it back 10 ns apart. At 80 MHz no ``hclk`` edge falls
       inside that window at one alignment in five, and neither change is
       seen.
     - While a frame is received, a sample with ``adc_frame_start`` (short
       frame) and then a sample with ``adc_chirp_start`` at a wrong place:
       ``format_error`` is high in two adjacent cycles, the frame is dropped
       and ``IRQ_STATUS[2]`` may stay clear. ``adc_frame_start`` on two
       adjacent samples while busy does the same to the overrun bit.
   * - E2 (minor)
     - From the cycle after a frame's last sample is accepted until it is
       stored, ingest counts the frame as busy, yet ``STATUS`` read
       ``BUSY``, ``INGEST``, ``PROCESSING`` and ``WAITING`` all 0.
     - Firmware that polls ``STATUS`` for idle reads idle for a stored frame.

Failing tests on release 1.1
----------------------------

The bench checks were written first (``test=irq`` for E1, ``test=ingest`` for
E2, bench record in ``tb/README.rst``) and run on release 1.1's RTL with the
new bench, ``+verilator+seed+1``. Seeds 2, 3, 7 and 11 gave the same
messages on the base revision. Every other run passed.

.. list-table::
   :header-rows: 1

   * - revision, run
     - message
   * - base, ``test=irq``
     - ``BENCH FAIL irq: IRQ_STATUS[2] is clear after format errors in adjacent clk cycles, alignment 1 of 5 (short frame taken 5.68 ns after an hclk edge)``
   * - base, ``test=ingest``
     - ``BENCH FAIL ingest: STATUS reads BUSY, INGEST, PROCESSING and WAITING all 0 after the last sample of a frame, read 0 of frame 1 (last sample 4 clk edges after the first read was requested)``
   * - mitigation, ``test=irq``
     - the same at alignment 4 of 5 (6.93 ns after an ``hclk`` edge)
   * - mitigation, ``test=ingest``
     - the same at read 0 of frame 0 (last sample 2 clk edges after the first read)
   * - base, ``test=irq`` without the format-error pairs
     - ``BENCH FAIL irq: IRQ_STATUS[1] is clear after overruns in adjacent clk cycles, alignment 0 of 5``
   * - base, ``test=irq``, 1.1's ingest with the new bridge assertion
     - ``Assertion failed in rce_tb.dut.u_bridge.g_event_spacing[2]`` at the first pair

The bridge model's new delivery property fails on release 1.1's behaviour
(known-bad variant ``bridge_adjacent_events``: "clk half raised an event that
the hclk half did not take") and passes on the fixed source (model checking
document).

Fix and patch
-------------

In the RTL, ingest masks the next state of ``overrun`` and ``format_error``
with the flop's own output, so neither pulses in two adjacent cycles, and
exports its busy view, which ``STATUS.BUSY`` now reads. The first fix is one
two-input gate for each kind (synthesis of the new RTL gives a ``nor2`` and a
``nor2b``); the second adds no gate in the RTL, since the busy view exists
already, and no flop is added. ``frame_done`` and
``param_error`` come from the end of processing, which cannot happen in two
adjacent cycles, so they needed no change. Synthesis of the new RTL changes
the next-state cones of three registers (``make patch-cones``):

.. code-block:: text

   cones: registers whose cone inputs changed: 3
   register u_bridge.response_read_data_held[0]$_DFFE_PP_
     inputs added: u_ingest.state[0] u_ingest.state[1]
   register u_ingest.format_error$_DFF_PP0_
     inputs added: u_ingest.format_error
   register u_ingest.overrun$_DFF_PP0_
     inputs added: u_ingest.overrun

In the start netlist the old next states are single nets (``_21503_`` for the
format error, ``_21943_`` for the overrun), and the complement of the busy
view is ``_03439_``, the output of the ``nor2`` that the overrun logic
already uses. The patch (``eco/release-1.2.txt``) is three gates:

.. list-table::
   :header-rows: 1

   * - fix
     - spare
     - connection
     - distance to the driven pin from the group's centre
   * - E1, format error
     - ``spare_cs03_mux2_1``
     - A0 = old next state, S = the flop's Q, A1 on its tie (low), X to the flop's D
     - 121.3 um
   * - E1, overrun
     - ``spare_lc01_mux2_1``
     - the same for the overrun flop
     - 151.7 um
   * - E2
     - ``spare_cs03_inv_1``
     - A = ``_03439_``, Y to the STATUS read gate's input that ``u_seq.busy`` drove
     - 148.9 um

Each spare is from the group nearest the pin that it drives, which the patch
stage checks. ``spare_cs03_inv_2`` was tried first. With every other wire
held, its output had no access point left, so the patch takes the group's
other inverter.

Routing and masks
-----------------

The patch changes 12 nets: the three new ones, the three cut ones, the
three joined ones and the three spare ties (``build/rce-base/patch/nets.txt``).
Their new wires come from a session of their own on the start DEF with every
other wire held (back-end document, Metal-only change):

- 1,802 um of new wire, 773 um on Metal2 and 1,029 um on Metal3, and 280
  vias, routed at twice the minimum spacing, with no marker but the 12 that
  the session sets aside by rule;
- ``_21503_`` and ``u_seq.busy`` lost only the via stacks at their cut pins,
  because the branches climb to Metal4 and the layers from Via3 up stay. The
  Metal3 segment left at ``_21503_``'s old pin is the tap of its new branch to
  the multiplexer. ``u_seq.busy`` keeps a dead Metal3 stub on the live net.
  ``u_ingest.overrun`` keeps its wires and is tapped at its nearest Metal2
  segment. The other nine nets lie only on Metal1 to Metal3 and were routed
  again whole.

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Metal1
changes only by the vias' landings at the pins. A probe run of sign-off's
``frozen`` check with Metal1 to Metal3 frozen as well failed on exactly these
five layers and passed Cont and Via3 to TopMetal2. The layers from Via3 up
and the contacts are held by the base revision's ``[frozen]`` table.

A first trial routed at the minimum spacing. Its coupling screen failed on
one neighbour, ``_18699_``, which rose from 0.12 to 0.40 of its capacitance
on one changed net (a charge-sharing bound of 0.436 V against 0.432 V). At
twice the spacing no neighbour rose, and the changed nets' largest coupling
to one neighbour fell to 0.03 to 0.27 of their capacitance.

Verification ladder
-------------------

The change is a logic restructuring, the fifth rung of the ECO verification
ladder (its table of rungs): new connections on spare cells, routed again,
with a new next-state function. That rung asks for timing, local and full
signal integrity, power, design rules, extraction, connectivity and
equivalence.

.. list-table::
   :header-rows: 1

   * - check of the rung
     - what ran
   * - timing
     - sign-off ``slack``, both modes at the slow, typical and fast corners on
       the new extraction; the patch stage's report of every path through a
       changed net
   * - signal integrity, local and full
     - not judged by sign-off. ``make patch-coupling`` stands in, a screen of
       the changed nets' coupling against the start's extraction; it is not a
       noise analysis
   * - power
     - sign-off ``power`` and ``ir``
   * - design rules
     - sign-off ``drc``, ``routing`` and ``antenna``
   * - extraction
     - sign-off ``parasitics``; the flow's extraction in the patch stage
   * - connectivity
     - sign-off ``lvs``; the patch stage's check that each changed net reaches
       every pin with no open end but its kept stubs
   * - equivalence
     - sign-off ``equiv`` (patched netlist against the new RTL's netlist) and
       ``rtl``; ``make equivalence`` on the patched netlist

The clock rung's extra checks do not apply, since no clock net changed, and
sign-off's ``frozen`` holds the clock tree. The bench in gate simulation
(sign-off ``gatesim``), the scan shift with the start's chain order
(``make scan-sim chains-unchanged``), the four-state reset, the latency bound
and the floorplan check with the used spares ran as well.

Results
-------

Sign-off of the patched base revision, run ``eco-1.2`` (full run with
``--record`` in the working checkout), against release 1.1 (run
``release-1.1``). The release run ``release-1.2`` built the same DEF in a
fresh clone and gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 base
   * - verdict
     - ``SIGNOFF PASS`` (30 passed)
     - ``SIGNOFF PASS`` (30 passed, ``record`` written); 31 with ``record`` in ``release-1.2``
   * - setup slack (ns)
     - +0.630
     - +0.630 (+0.629882, against +0.629883)
   * - hold slack (ns)
     - +0.099
     - +0.099 (+0.098939, against +0.098938)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - 
     - 12
   * - cell area (um2), utilization
     - 547,943, 51.4%
     - 547,943, 51.4%
   * - signal wire length (um)
     - 2,290,653
     - 2,292,326
   * - power (mW)
     - 30.655
     - 30.655
   * - global route, edges over capacity
     - 1 (routing stage)
     - 0 (patch stage, whole patched design)
   * - spare cells free
     - 336
     - 333 in 24 groups; every logic cell outside the pocket within
       218.9 um of a group with free cells, the farthest from a free ``mux2``
       360.2 um

In the patch stage's own timing (flow extraction, ``patch_paths.rpt``), the
paths through the changed nets keep at least +3.668 ns of setup slack at the
slow corner and +0.178 ns of hold slack at the fast corner, so the design's
worst paths do not pass through the patch, and its worst figures equal the
start's (+0.486 and +0.101 ns in the flow's own timing).

Also checked once on a bad input: a checkout without release 1.1's commit
(a shallow clone) stops ``make start`` with its message; with a wrong
checksum file (``START_SUM``) the rebuilt start is refused ("the rebuilt
layout is not release 1.1's"); ``make
chains-unchanged`` fails on the mitigation revision's netlist put in place of
the patched one; the coupling screen fails on the first trial's layout at
its limit of 0.4 VDD (above); and the equivalence check of the unpatched start
netlist against the new RTL (``make equivalence`` with the start netlist)
fails within a minute, naming three points that differ and the format-error
and overrun flops' data as suspects.

Open
----

- No noise analysis: the coupling screen bounds a glitch from one neighbour
  by charge sharing alone.
- A dead Metal3 stub stays on ``u_seq.busy``.
- The free ``mux2`` cells now lie up to 360 um from logic.
