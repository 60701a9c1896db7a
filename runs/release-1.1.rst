Release 1.1
===========

Release 1.1 of both revisions is commit ``e7c63a2``. It keeps the RTL,
testbench, outline, pins, macro placement and power grid of release 1.0
(``d735632``) and changes the flow alone:

- hold repair pads only ends under its 0.1 ns margin, runs after the clock
  tree and in the ECO round but not at global route, and judges the extracted
  layout with the technology LEF's cut resistances and sign-off's RC corners
  (hold repair record);
- the synchronized core reset reaches the ``clk`` registers through a planned
  tree (reset tree record);
- both revisions carry 24 groups of spare cells, and power recovery after the
  clock tree makes room for them in the mitigation revision (spare cells
  record).

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=6

The run started at 11:44:07 UTC on 2026-12-20 and ended at 12:19:44 UTC,
2,137 s in all. Nothing failed and nothing was skipped by the project. The run is
``release-1.1`` in the run table. Before it, the same layouts were taken
through a full sign-off twice in the working checkout (runs
``recovery-0.6-24`` and ``record-1.1``). The first failed only the ``record``
check, on the base revision's setup slack against the figures of run
``spares``; the second wrote runs/signoff.csv with ``--record``.

Release 1.0 stays buildable from its commit: the CI script (``.ci/run``) on a
clean clone of ``d735632``, with the same machine and tools, passed in both
revisions after this release.

Verdicts
--------

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | make signoff, base: every check passed
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | make signoff, mitigation: every check passed
   make signoff: every check passed in both revisions
   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | handoff: 16 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 30 passed; ...
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | handoff: 16 files in build/rce-mitigation/handoff, SIGNOFF PASS rce-mitigation: 30 passed; ...
   make release: every check passed in both revisions

The second pair of verdicts is of the release runs. Both rounds include the
``record`` check, and every figure of runs/signoff.csv came out equal to it
in both revisions. The final DEFs are byte for byte those of run
``record-1.1``.

The project's own checks passed in both revisions and both rounds:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 (base)
   scan-sim: PASS, chain lengths 658 657 657 657 657 657 657 127 (mitigation)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20
   utilization 51.4% (547943 um2 of cells over 1066945 um2 of core less macros), allowed 51.0 to 52.0%: PASS
   utilization 55.6% (592801 um2 of cells over 1066945 um2 of core less macros), allowed 51.0 to 56.0%: PASS
   check_floorplan: PASS (0 misses)

The chain lengths are those of release 1.0, since the spare flops join no
chain. The floorplan check also holds the 24 spare groups, their cells and
ties, and the reach of 250 um.

Before and after
----------------

Release 1.0 figures are those of run ``release-1.0``, the hold buffers by
stage those of run ``hold-1.0`` (which rebuilt release 1.0's layouts to the
last cell), and the reset net's figures those of the reset tree record, taken
on release 1.0's ECO databases. Release 1.1 figures are those of this run.
Slews, delays and slacks of the reset net are the flow's, on its nominal
extraction (``make reset-tree-report``); every other slack is sign-off's.
Hold buffer power is the workload power of the stage's hold buffers in
sign-off's instance table (``make hold-power``).

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.0 / 1.1
     - mitigation, 1.0 / 1.1
   * - hold buffers, clock tree / routing / ECO
     - 55 / 37 / 226 to 78 / 0 / 9
     - 64 / 62 / 143 to 45 / 0 / 46
   * - hold buffers in all, area, workload power
     - 318, 2,584 um2, 29.9 uW to 87, 918 um2, 5.5 uW
     - 269, 2,228 um2, 15.7 uW to 91, 953 um2, 4.7 uW
   * - buffers on the core reset net
     - 202 (176 ``buf_1``), 1,566 um2 to 195 (156 ``buf_4``, 34 ``buf_8``, 5 ``buf_16``), 3,293 um2
     - 210 (184 ``buf_1``), 1,618 um2 to 199 (159 ``buf_4``, 34 ``buf_8``, 6 ``buf_16``), 3,382 um2
   * - stages from the multiplexer to the deepest ``RESET_B``
     - 20 to 7
     - 26 to 6
   * - slew at the ``RESET_B`` pins, slow, worst / mean
     - 0.381 / 0.302 ns to 0.117 / 0.095 ns
     - 0.397 / 0.303 ns to 0.113 / 0.095 ns
   * - multiplexer to the pins, slow, longest
     - 4.187 ns to 1.271 ns
     - 5.144 ns to 1.172 ns
   * - recovery (slow) and removal (fast) slack at those pins
     - +4.592 / +0.310 ns to +7.309 / +0.502 ns
     - +3.452 / +0.357 ns to +7.424 / +0.510 ns
   * - spare groups, cells, area
     - none to 24, 336, 4,093 um2
     - none to 24, 336, 4,093 um2
   * - placed cells, cell area
     - 33,697, 546,318 um2 to 33,806, 547,943 um2
     - 36,815, 591,917 um2 to 36,642, 592,801 um2
   * - utilization of the core less the macros
     - 51.2% to 51.4%
     - 55.5% to 55.6%
   * - setup slack, slow corner
     - +1.430 to +0.630 ns
     - +1.519 to +0.720 ns
   * - hold slack, fast corner
     - +0.107 to +0.099 ns
     - +0.114 to +0.098 ns
   * - clock skew, port-register skew (sign-off)
     - 0.122 / 0.038 to 0.225 / 0.057 ns
     - 0.157 / 0.061 to 0.243 / 0.141 ns
   * - power, workload run
     - 30.76 to 30.65 mW
     - 32.66 to 32.88 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.052% / 0.048% to 0.070% / 0.045%
     - 0.072% / 0.065% to 0.082% / 0.074%
   * - wire length
     - 2,293,169 to 2,290,653 um
     - 2,410,801 to 2,455,791 um
   * - gcell edges over capacity, last global route
     - 1 to 1
     - 0 to 2
   * - DRC, router and antenna violations
     - 0, 0, 0 to 0, 0, 0
     - 0, 0, 0 to 0, 0, 0

The base revision's cell area grew by 1,625 um2, less than the spares'
4,093 um2 and the reset tree's 1,727 um2 more than the chains it replaced:
the hold buffers gave back 1,666 um2 and power recovery after the tree the
rest. Setup slack fell by about 0.8 ns in both revisions, because power
recovery gives up slack down to 0.6 ns on placement estimates. Hold at
sign-off lies 1 to 3 ps under the repair's 0.1 ns aim, on scan hops that the
flow's timer reads that much better on the same parasitics. Clock skew rose
by about 0.1 ns in both revisions. Its extremes are ordinary registers
(``u_issue.u_agu.loop_done[3]`` at 1.433 ns and the lane's delay line at
1.657 ns in the base), and no spare flop is among them. ``make
utilization-skew`` on the base revision's layouts of the earlier runs, on the
flow's nominal extraction, gave a register skew of 0.127 ns for ``hold-1.0``,
0.121 ns after the hold changes, 0.132 ns with the reset tree alone,
0.162 ns with the spares alone (run ``spares``), 0.207 ns with the spares and
power recovery to 0.05 ns, and 0.222 ns for this release. The spares and the
power recovery each add part of it. How they move the tree's branches was not
traced.

Hand-off and views
------------------

Each package holds 16 files and two manifests. The manifests name commit
``e7c63a2`` with no local changes, the release run's verdict, and the own
checks, all PASS.

After the release, the views were tried again in the release clone (run
``views-1.1``, ``make abstract-trial model-compare density THREADS=3`` for
each revision):

- The abstract trial passed 33 items and its cover check 7 in both
  revisions: every pin on its documented side, layer and span (37, 35, 95 and
  18 pins), all 185 pins routed in the scratch top with 0 router and 0
  antenna violations, TopVia2 at all 903 crossings of the top's TopMetal2
  straps with the block's TopMetal1 pins, and no layout metal outside the
  abstract.
- The model comparison passed 652 figures in each revision. The most
  pessimistic port is ``hwrite`` at +0.057 ns (base, slow) and ``haddr[2]``
  at +0.105 ns (mitigation, slow), against +0.043 and +0.097 ns in release
  1.0, within the stated 0.120 ns. The most optimistic figure is 0.007 ns.
  The results equal, line for line, those of the same targets run on the
  working checkout's layouts, whose DEFs are those of the release.
- The kit's density rules (``make density``, outside sign-off) give much the
  release 1.0 picture. Below the minimum are Metal1 (32.5% base, 32.9%
  mitigation), Metal2 (30.6%, 30.9%), Metal5 (8.4%, 8.6%), TopMetal1 (8.7%)
  and TopMetal2 (0%), and Metal4 in the base (34.9%). The window rules fail on
  Metal2 to Metal5 (10 and 9 failed rules of 37). These are left to the chip's
  fill, as the integration notes state.

What was not checked
--------------------

- No functional change was made with the spares, so no ECO has yet used
  them. The cells in the pocket above the parameter memory lie up to 693 um
  from a group.
- The two-lane testbench was not run again, since the RTL is that of release
  1.0 (run ``lanes2-1.0``).
- The hand-off SPEF and timing models rest on one nominal extraction, while
  the flow and sign-off time the slow and fast corners with capacitance
  scaled by 1.12 and 0.88.
- The release run leaves out the kit's extra DRC rules, as the command does
  in a release.
