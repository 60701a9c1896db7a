Release 1.2
===========

Release 1.2 of both revisions is commit ``518cfee``. It fixes the two faults
that a reading of the interface document found in release 1.1 (``e7c63a2``),
rows E1 and E2 of the review table:

- overrun and format error are never raised in two adjacent ``clk`` cycles,
  so each event toggle holds every level for two ``clk`` periods and reaches
  the interrupt status;
- ``STATUS.BUSY`` reads ingest's busy view, so ``STATUS`` no longer reads idle
  while a complete frame's last write is under way.

The RTL freeze was lifted for these fixes alone. The base revision, which went
to early samples at release 1.1, takes them as a metal-only change on release
1.1's routed layout (ECO record). The mitigation revision takes them from the
RTL through its normal flow, in the locked outline, pins, macro placement and
grid. The bench, the bridge model, the interface document, the specification,
the integration notes and the review table were brought up to the fixes first.

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=6

The run started at 14:16:41 UTC on 2026-12-20 and ended at 14:56:41 UTC,
2,400 s in all. It rebuilt release 1.1's base layout from ``e7c63a2`` (110 s,
checksum matched), applied and routed the patch, laid out the mitigation
revision from its RTL, ran the full sign-off of both revisions with the
project's own checks, then the release run of each and the hand-off packages.
Nothing failed and nothing was skipped by the project. The run is
``release-1.2`` in the run table. Its base and mitigation DEFs are the ones
that runs ``eco-1.2`` and ``mitigation-1.2`` signed off in the working
checkout (equal SHA-256), and its figures equal those of
``runs/signoff.csv``, which those runs recorded.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 31 passed; not applicable: rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | handoff: 16 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 31 passed; ...
   mitigation | handoff: 16 files in build/rce-mitigation/handoff, SIGNOFF PASS rce-mitigation: 30 passed; ...
   make release: every check passed in both revisions

The project's own checks of the full run, on the final netlists:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 in 1.3 s (build/rce-base/final/rce.v)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset, 0.2 and 0.1 s (build/rce-base/final/rce.v)
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20
   utilization 51.4% (547943 um2 of cells over 1066945 um2 of core less macros), allowed 51.0 to 52.0%: PASS
   utilization 55.5% (592153 um2 of cells over 1066945 um2 of core less macros), allowed 51.0 to 56.0%: PASS
   check_floorplan: PASS (0 misses)
   chains-unchanged: PASS, 4415 scan flops in the start's order
   coupling: PASS, every bound under 0.40 VDD (0.432 V) or no higher than in the start

The base revision's equivalence check of the patched netlist against the new
RTL ended ``EQUIVALENT``, and the floorplan check passed on both final
layouts, the base revision's with the used spares.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - mitigation 1.1
     - mitigation 1.2
   * - verdict of the release run
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed (``frozen`` added)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - setup slack (ns)
     - +0.630
     - +0.630
     - +0.720
     - +0.851
   * - hold slack (ns)
     - +0.099
     - +0.099
     - +0.098
     - +0.101
   * - cells synthesized
     - 27,229
     - 27,255 (the layout keeps 1.1's cells)
     - 30,008
     - 29,921
   * - cell area (um2), utilization
     - 547,943, 51.4%
     - 547,943, 51.4%
     - 592,801, 55.6%
     - 592,153, 55.5%
   * - power (mW)
     - 30.655
     - 30.655
     - 32.878
     - 32.889
   * - static IR drop, VDD
     - 0.070%
     - 0.070%
     - 0.082%
     - 0.055% (VSS 0.061%)
   * - clock skew (ns)
     - 0.225
     - 0.225
     - 0.243
     - 0.118
   * - port-register skew (ns)
     - 0.057
     - 0.057
     - 0.141
     - 0.029
   * - signal wire (um)
     - 2,290,653
     - 2,292,326
     - 2,455,791
     - 2,430,334
   * - global route, edges over capacity
     - 1
     - 0 (patch stage)
     - 2
     - 2
   * - spare cells free
     - 336
     - 333
     - 336
     - 336

The base revision's figures are release 1.1's but for the patch's 1,673 um of
wire and the sub-picosecond changes of slack. The mitigation revision was laid
out again: its synthesis gave 87 fewer cells, and the new layout has 0.13 ns
more setup slack, half the clock skew and 25,000 um less wire. Its VSS drop is
0.013 points lower than 1.1's and its VDD drop 0.027 points lower. Run
``mitigation-1.2-t4`` laid out the same RTL at four threads and gave the same
DEF.

Run table rows ``release-1.2``, ``eco-1.2`` and ``mitigation-1.2``; the
metal-only change is described in the ECO record.

Views and two lanes
-------------------

After the release, the views were tried again in the release clone (run
``views-1.2``, ``make abstract-trial model-compare density THREADS=3`` for each
revision; the base revision's density step was stopped by a signal sent to the
wrong process group and run again alone):

- The abstract trial passed 33 items and its cover check 7 in both
  revisions.
- The model comparison passed 652 figures in each revision. The most
  pessimistic port is ``hwrite`` at +0.057 ns in the base revision (slow
  corner), as in release 1.1, and +0.035 ns in the mitigation revision, where
  ``haddr[2]`` stood at +0.105 ns in release 1.1. The most optimistic figure
  is 0.008 ns.
- Density: the base revision's layer figures are release 1.1's to 0.01
  points; the kit's minimum fails on Metal1, Metal2, Metal4, Metal5,
  TopMetal1 and TopMetal2 in the base revision and on the same but Metal4 in
  the mitigation revision, all left to the chip's fill.

The testbench on the two-lane build (``make bench-lanes2`` in the working
checkout at ``518cfee``, run ``lanes2-1.2``) passed all 12 runs in both
revisions, at 24,603 (base) and 24,604 (mitigation) cycles a cube.

The layout picture in doc/ was drawn again from the release clone's base
layout (``make picture``).
