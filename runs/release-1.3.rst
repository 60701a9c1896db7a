Release 1.3
===========

Release 1.3 of both revisions is commit ``8f8ec51``, the production revision.
It clocks the register groups that held their value through an enable
multiplexer through clock gates, recovers the power and area that this frees,
and lays out both revisions from the RTL in an outline derived again from the
gated base revision's routed area (power record of release 1.3). The RTL
freeze was lifted for the gating alone, and the testbench and its data are
those of the sign-off lock. Release 1.2 (``518cfee``) stays the early-sample
layout of the base revision.

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=6

The run started at 17:04:51 UTC on 2026-12-20 and ended at 17:44:21 UTC, 2,370 s
in all. It laid out both revisions from the RTL, ran the full sign-off of both
with the project's own checks, then the release run of each and the hand-off
packages. Nothing failed and nothing was skipped by the project. The run is
``release-1.3`` in the run table. Its final DEFs equal those of run
``signoff-1.3`` in the working checkout (equal SHA-256), and its figures equal
those of ``runs/signoff.csv``, which that run recorded.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | handoff: 16 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 30 passed; ...
   mitigation | handoff: 16 files in build/rce-mitigation/handoff, SIGNOFF PASS rce-mitigation: 30 passed; ...
   make release: every check passed in both revisions

The project's own checks of the full run, on the final netlists:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 in 0.7 s (build/rce-base/final/rce.v)
   scan-sim: PASS, chain lengths 658 657 657 657 657 657 657 127 in 1.1 s (build/rce-mitigation/final/rce.v)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset, 0.2 and 0.1 s (build/rce-base/final/rce.v)
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20
   utilization 51.1% (521800 um2 of cells over 1020892 um2 of core less macros), allowed 51.0 to 52.0%: PASS
   utilization 55.8% (569466 um2 of cells over 1020892 um2 of core less macros), allowed 51.0 to 56.0%: PASS
   check_floorplan: PASS (0 misses)

The sign-off ``slack`` check (setup, hold, recovery, removal, gating and
pulse width) passed in every mode and corner. Its items are per mode, corner
and kind of check, and the gates' enables are timed there by the setup and
hold arcs of the gate cell, so no item names a gate on its own. The
``record`` check found every figure within 2% of ``runs/signoff.csv``. The
hand-off views write each corner's Liberty model in a session of its own, as
before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.3
     - mitigation 1.2
     - mitigation 1.3
   * - verdict of the release run
     - ``SIGNOFF PASS``, 31 passed (``frozen`` included)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - workload power (mW)
     - 30.655
     - 20.740
     - 32.889
     - 22.011
   * - clock gates, flip-flops behind them
     - 10, 1,279
     - 52, 3,394
     - 10, 1,279
     - 56, 3,490
   * - setup slack (ns)
     - +0.630
     - +0.492
     - +0.851
     - +0.576
   * - hold slack (ns)
     - +0.099
     - +0.086
     - +0.101
     - +0.102
   * - cells synthesized
     - 27,255
     - 22,890
     - 29,921
     - 25,545
   * - cell area (um2), utilization
     - 547,943, 51.4%
     - 521,800, 51.1%
     - 592,153, 55.5%
     - 569,466, 55.8%
   * - die (um), area (um2)
     - 2,223.36 x 1,489.32, 3,311,294
     - 2,220.48 x 1,470.42, 3,265,038
     - the same as base
     - the same as base
   * - static IR drop, VDD / VSS
     - 0.070% / 0.045%
     - 0.129% / 0.098%
     - 0.055% / 0.061%
     - 0.064% / 0.091%
   * - clock skew, port-register skew (ns)
     - 0.225, 0.057
     - 0.220, 0.057
     - 0.118, 0.029
     - 0.303, 0.227
   * - signal wire (um)
     - 2,292,326
     - 2,319,772
     - 2,430,334
     - 2,391,572
   * - global route, edges over capacity
     - 0 (patch stage)
     - 3
     - 2
     - 11
   * - spare cells free
     - 333
     - 336
     - 336
     - 336

The power fell by a third in both revisions, about 8 mW in the flip-flops
and 2 mW in the clock tree. Setup slack fell by 0.14 ns (base) and 0.28 ns
(mitigation). The base revision's hold slack at the fast corner is 14 ps
under the repair's aim of 0.1 ns. The IR drop rose with the AHB slave packed
into the bus-pin gap, where both worst points lie, and stays far under its
3%. The mitigation
revision's clock and port-register skews rose with its 56 gated subtrees, as
the power record says.

Views and two lanes
-------------------

The hand-off packages of the release run hold 16 files each, with the
release run's report. After the release, the views were tried again (run
``views-1.3``, ``make abstract-trial model-compare density THREADS=3`` for
each revision, in the working checkout at ``853db94``, whose final layouts
equal the release's):

- The first trial, in the release clone, failed one item in both revisions:
  the abstract trial expected 59 TopMetal1 straps and found 58. Its count
  assumed a strap wherever one fits in the die, but the grid generator places
  a strap only where its centre lies in the core, and the narrower core of
  release 1.3 ends 1.52 um before the 59th centre. The trial now counts the
  core's positions (commit ``853db94``), and the item was not seen to fail on
  a grid that lacks a strap.
- The abstract trial then passed 33 items and its cover check 7 in both
  revisions.
- The model comparison passed 652 figures in each revision. The most
  pessimistic port is ``haddr[2]`` at +0.108 ns (base) and +0.120 ns
  (mitigation) at the slow corner, against the comparison's bound of
  0.120 ns (release 1.2: ``hwrite`` at +0.057 ns and +0.035 ns). The
  mitigation revision passes by less than a picosecond, and the cause of the
  pessimism is still not known. The most optimistic figure is 0.007 ns.
- Density: the kit's minimum fails on Metal1, Metal2, Metal5, TopMetal1 and
  TopMetal2 and on the fill-window rules of Metal2 to Metal5 in both
  revisions, as before left to the chip's fill. Metal4 now passes (35.4%).

The testbench on the two-lane build (``make bench-lanes2`` in the working
checkout at ``8f8ec51``, run ``lanes2-1.3``) passed all 12 runs in both
revisions, at 24,603 (base) and 24,604 (mitigation) cycles a cube.

CI (``.ci/run`` on a clean clone of ``8f8ec51`` with an empty home folder)
passed in 388 s.

What was not run
----------------

- The kit's extra DRC rules and its density rules are not part of the
  release run, as in earlier releases.
- The release run's sign-off does not judge crosstalk, and no noise analysis
  was run.
