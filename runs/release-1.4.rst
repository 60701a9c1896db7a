Release 1.4
===========

Release 1.4 of both revisions is commit ``878be67``, the production
revision. It keeps release 1.3's RTL, testbench, outline, pins, macros and
power grid, and changes the clock tree, the timing repair and the hand-off
views. The trunk of the ``clk`` tree is routed on Metal3 and Metal4, which
every macro blocks, so that no clock net above the leaf buffers crosses a
macro, and the register skew fell. Power recovery after the tree is gone, the
ECO round repairs hold on sign-off's extraction, and the hand-off package
holds a SPEF and a Liberty model for each RC corner. Both revisions now stand
on the same pin positions: the pin placer had chosen 181 of the 185 pins of
the mitigation revision apart from the base's in release 1.3, and in the first
sign-off run of this release (``signoff-1.4a``), so the positions are now
written from the base revision's floorplan into ``flow/pin_positions.tcl``.
The base revision's layout did not change by it, cell for cell. The tree with upper levels
placed by script that the release plan asked for was built and measured and
is not part of the release (clock tree trials of release 1.4).

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=6

The run started at 21:27:38 UTC on 2026-12-20 and ended at 22:07:18 UTC, 2,380 s
in all. It laid out both revisions from the RTL, ran the full sign-off of both
with the project's own checks, then the release run of each and the hand-off
packages. Nothing failed and nothing was skipped by the project. The run is
``release-1.4`` in the run table. Its final DEFs equal those of run
``signoff-1.4`` in the working checkout (SHA-256 ``5dec0218...`` base,
``731e36f9...`` mitigation), and its figures equal those of
``runs/signoff.csv``, which that run recorded.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | handoff: 19 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 30 passed; ...
   mitigation | handoff: 19 files in build/rce-mitigation/handoff, SIGNOFF PASS rce-mitigation: 30 passed; ...
   make release: every check passed in both revisions

The project's own checks of the full run, on the final netlists:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 (build/rce-base/final/rce.v)
   scan-sim: PASS, chain lengths 658 657 657 657 657 657 657 127 (build/rce-mitigation/final/rce.v)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset (both revisions)
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20
   utilization 51.5% (525690 um2 of cells over 1020892 um2 of core less macros), allowed 51.0 to 52.0%: PASS
   utilization 56.0% (571556 um2 of cells over 1020892 um2 of core less macros), allowed 51.0 to 56.0%: PASS
   check_floorplan: PASS (0 misses)
   clock_crossings: PASS (0 misses)

The hand-off package of each revision now holds 19 files: the three corner
SPEFs and models take the place of the single SPEF, and the output of the
clock crossing check joins the project's own checks.

Before and after
----------------

Release 1.3's figures are from its sign-off run (``signoff-1.3``) and, for the
rows marked, from the same scripts run again on its final layouts and
sign-off's slow-corner SPEF. Release 1.4's are from run ``signoff-1.4`` (commit
``f7283e6``, ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``) and run
``views-1.4b`` on its layouts, which the release rebuilt.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.3
     - base 1.4
     - mitigation 1.3
     - mitigation 1.4
   * - ``clk`` register skew, slow corner, max RC (``make utilization-skew``)
     - 0.230 ns
     - 0.190 ns
     - 0.318 ns
     - 0.183 ns
   * - register skew, sign-off ``clocks`` figure
     - 0.220 ns
     - 0.181 ns
     - 0.303 ns
     - 0.174 ns
   * - port-register skew, sign-off (aim 0.06 ns)
     - 0.057 ns
     - 0.065 ns
     - 0.227 ns
     - 0.044 ns
   * - ``clk`` insertion at the registers, mean (min to max)
     - 1.733 ns (1.627 to 1.857)
     - 1.897 ns (1.774 to 1.964)
     - 1.718 ns (1.643 to 1.961)
     - 1.868 ns (1.766 to 1.948)
   * - ``clk`` insertion at the memories, mean
     - 1.055 ns
     - 1.199 ns
     - 1.060 ns
     - 1.182 ns
   * - ``hclk`` insertion, mean, and skew
     - 0.732 ns, 0.073 ns
     - 0.771 ns, 0.066 ns
     - 0.729 ns, 0.081 ns
     - 0.772 ns, 0.019 ns
   * - clock nets above the leaves over a macro (``make clock-crossings``)
     - 3
     - 0
     - 2
     - 0
   * - clock power, all / ``clk`` tree and gates (``make power-breakdown``)
     - 4.424 / 4.180 mW
     - 4.401 / 4.172 mW
     - 4.715 / 4.576 mW
     - 4.775 / 4.542 mW
   * - workload power (limit 21.15 / 22.45 mW)
     - 20.740 mW
     - 20.860 mW
     - 22.011 mW
     - 22.004 mW
   * - setup, worst (target +0.5 ns)
     - +0.492 ns
     - +1.209 ns
     - +0.576 ns
     - +1.342 ns
   * - hold, worst (target +0.10 ns)
     - +0.086 ns
     - +0.121 ns
     - +0.102 ns
     - +0.120 ns
   * - cell area, utilization
     - 521,800 um2, 51.1%
     - 525,690 um2, 51.5%
     - 569,466 um2, 55.8%
     - 571,556 um2, 56.0% (144 um2 under the cap)
   * - static IR drop, worst rail
     - 0.129%
     - 0.085%
     - 0.091%
     - 0.120%
   * - global route, edges over capacity
     - 3
     - 0
     - 11
     - 4
   * - spare cells free, reach
     - 336, 212.3 um
     - 336, 215.4 um
     - 336, 215.2 um
     - 336, 213.7 um
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

The register skew and the insertion of release 1.3 in the first, fourth and
fifth rows were measured again on its final layouts with the script of this
release (max RC), so they differ from the figures of release 1.3's record,
which timed the nominal extraction (0.217 and 0.300 ns).

The memories stay on their own early tree from a tap beside the root. What
each memory gains in read data is the mean clock arrival at its read-data
registers less its own, at the slow corner with max RC:

.. list-table::
   :header-rows: 1

   * - memory
     - base 1.3
     - base 1.4
     - mitigation 1.3
     - mitigation 1.4
   * - banks 0 to 7
     - 0.667 to 0.752 ns
     - 0.633 to 0.748 ns
     - 0.638 to 0.850 ns
     - 0.639 to 0.732 ns
   * - parameter memory
     - 0.612 ns
     - 0.657 ns
     - 0.643 ns
     - 0.689 ns
   * - window memory
     - 0.941 ns
     - 0.940 ns
     - 0.905 ns
     - 0.879 ns

Setup by path group
-------------------

Worst setup slack of each path group at the slow corner in the mission mode
(``make path-groups`` on the final layouts with each corner's SPEF of the
views, one timer session for each mode and corner; release 1.3's from run
``path-groups-1.3``). The worst over the groups equals sign-off's figure in
every mode and corner. The shift mode's slack is 25 ns larger in every group,
and every corner's table is in the build folder (``path_groups/``).

.. list-table::
   :header-rows: 1

   * - group
     - base 1.3
     - base 1.4
     - mitigation 1.3
     - mitigation 1.4
   * - memory read
     - +1.166
     - +1.650
     - +1.220
     - +1.717
   * - memory write
     - +1.250
     - +2.132
     - +2.533
     - +1.790
   * - register to register
     - +0.492
     - +1.209
     - +0.576
     - +1.342
   * - input
     - +1.185
     - +1.887
     - +1.391
     - +1.528
   * - output
     - +3.951
     - +3.907
     - +3.976
     - +4.006
   * - clock gate
     - +2.961
     - +2.989
     - +4.232
     - +4.412
   * - bus (``hclk``)
     - +7.645
     - +7.650
     - +7.806
     - +8.617

The limiting path of the base revision is logic depth in the lane: 41 stages
from ``twiddle_sine[2]`` to ``real_low[27]``, 99% of it in cells, the largest
an XOR of 1.08 ns. That of the mitigation revision is the running-mean
multiply of the mitigation unit, 47 stages from the ingest's sample register
to ``measure_product[19]``. Both gained about 0.7 to 0.8 ns from taking power
recovery out, which had sized these paths down to its margin. The memory read
is the bank's own clock-to-output (7.89 of 8.24 ns in the base revision) and
gains from the memories' early clock. Hold is worst on register-to-register
scan paths at the fast corner in both revisions (+0.121 and +0.120 ns), where
the capture clock is 0.10 to 0.11 ns later than the launch.

The flow's hold figure and sign-off's now agree within 5 ps in both
revisions (+0.121 and +0.120 ns at sign-off), where release 1.3
read +0.100 ns in the flow and +0.086 ns at sign-off in the base revision. The
14 ps came from the layout tool's extraction, which reads 1.6% more
capacitance than sign-off's on the same layout, so that hold repair at the
fast corner saw data paths slower than they are. The ECO round now repairs on
sign-off's extraction, and the hold margin is 0.12 ns because the round's
rerouting moves hold by up to 20 ps after the repair.

Views
-----

Run ``views-1.4b`` repeated the view trials on release 1.4's layouts in the
working checkout at commit ``0af4bb6`` (``make model-compare abstract-trial
abstract-trial-strap views-capacitance path-groups power-breakdown``, three
threads each, with ``CAPACITANCE_REPORT`` and ``PATH_GROUPS_SIGNOFF`` set to the
revision's report of ``signoff-1.4``, then ``make abstract-trial-bad
model-compare-damaged`` on the base revision). Every target passed, the last
two by failing their bad inputs as they must.

- Wire capacitance of the corner SPEFs equals sign-off's at every corner:
  429.60 / 383.57 / 337.54 pF (base, slow / typical / fast) and 424.36 /
  378.90 / 333.43 pF (mitigation).
- The models against the flat netlist on the same parasitics, 978 figures a
  revision at slow, typical and fast: most pessimistic port +0.009 ns (base)
  and +0.011 ns (mitigation), most optimistic +0.006 and +0.012 ns, against
  the bound of 0.060 ns. ``htrans[0]`` is unused and untimed in both views.
- Abstract trial: 33 and 7 items pass in both revisions. With one TopMetal1
  strap taken out of the abstract (``make abstract-trial-strap``) the trial
  fails on the strap count alone (57 full straps against 58).
- ``make abstract-trial-bad`` fails on its three faults and passes its size
  item, now that its hand-written abstract has the outline of release 1.3.

Not run or not met
------------------

- The register skew aim of 0.15 ns is missed in both revisions, and the
  port-register skew aim of 0.06 ns in the base revision: sign-off's figure is
  0.065 ns, set in the shift mode by ``g_bank[1].u_bank.read_data[29]``, the
  register ahead of a ``scan_out`` pin, 0.065 ns before the mean at the slow
  corner. In the mission mode the port registers lie within 0.047 ns (base)
  and 0.043 ns (mitigation) of their mean.
- The planned tree, its plan in the back-end document before its script and
  its review were not delivered (clock tree trials of release 1.4).
- ``make density`` and the two-lane bench were not run again; the RTL is
  release 1.3's.
- The kit's extra DRC rules are not part of the release run, as before.
