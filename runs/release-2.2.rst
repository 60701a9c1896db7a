Release 2.2
===========

Release 2.2 is commit ``fdd3ae6``. It mends the core reset at the parameter
and window memories: the registers whose outputs reach those memories' pins
take a synchronous clear from the reset synchronizer, so a core reset never
moves a memory input between two rising ``clk`` edges (design review, section
Core reset at the memory pins of release 2.2, rows K1 to K6). The change adds
registers, so every level (``rce-base``, ``rce-mitigation``,
``rce-dual-base``, ``rce-dual-mitigation``) is laid out again from the RTL,
which holds release 2.1's scan capture change itself. The layouts and the
sign-off runs that led to them are in the layout record of release 2.2.

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=3

The run started at 21:27:50 UTC on 2026-12-21 and ended at 22:54:27 UTC,
5,197 s in all. It built the layouts at six threads, two levels at a
time, then ran the full sign-off of the four levels with the project's own
checks, four at a time at three threads each, then the release run of each
and the hand-off packages. Other jobs (the model comparison, the abstract
trial and the power breakdown on the working checkout's identical layouts)
ran beside it on up to two threads, so its times are longer than the
machine alone would give. The run is ``release-2.2`` in the runs table.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-base | SIGNOFF PASS rce-dual-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-mitigation | SIGNOFF PASS rce-dual-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-base | make signoff, dual-base: open in signoff/pending: utilization-skew check-floorplan; every other check passed
   base | handoff: 20 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 30 passed; ...
   dual-base | handoff: 20 files in build/rce-dual-base/handoff, SIGNOFF PASS rce-dual-base: 30 passed; ...
   make release: no check failed in base mitigation dual-base dual-mitigation; open items, if any, are named on their levels' lines

The lines above are those of the release runs (``--release``). The full runs
before them ended with the same verdicts. The project's own checks of the full
run, on the final netlists and layouts:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 613 613 612 127 (base)
   scan-sim: PASS, chain lengths 658 658 658 657 657 657 657 127 (mitigation)
   scan-sim: PASS, chain lengths 702 701 701 701 701 701 701 127 (dual-base)
   scan-sim: PASS, chain lengths 746 746 746 746 746 745 745 127 (dual-mitigation)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset (all four)
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20 (one lane)
   TARGET PASS: read issue to write-back takes 14 cycles at 2 lane(s), bound 20 (two lanes)
   utilization 51.7% / 55.8% (one lane): PASS; 55.0% (dual mitigation): PASS
   utilization 50.9% (679317 um2 of cells over 1333618 um2 of core less macros), allowed 51.0 to 52.0%: MISS (dual base)
   check_floorplan: PASS (0 misses) (base, mitigation, dual mitigation)
   MISS: utilization 50.9% of the routed layout is not within 51.0 to 52.0% (dual base, the check's only miss)
   clock_crossings: PASS (0 misses) (all four)
   capture-faults: PASS, 196 / 206 / 194 / 202 of as many faults detected, 0 of 18 apart, 4096 patterns, seed 1
   memory-reset: PASS, 832 resets at 208 offsets in 2 passes, 24 with clk stopped, 64 short, 353664 words compared, 384 read back, no pin change off a clk edge (all four, RTL and final netlist)
   make signoff, dual-base: open in signoff/pending: utilization-skew check-floorplan; every other check passed

The dual base's two misses are one: its cell area is 828 um2 under the band
round the specification's 51.5% that both checks hold, and the row
``utilization-skew@dual-base`` (with ``check-floorplan@dual-base``) in
``signoff/pending`` keeps them open, so ``make signoff`` names them and goes
on. The dual base is therefore not signed off in full. The base revision's
global-route overflow (59 edges at the bus-pin gap's mouth) stays in
``signoff/pending`` too; detailed routing is clean at every level.

The final DEFs equal those of run ``record-2.2`` byte for byte, which wrote
``runs/signoff.csv`` that the release's ``record`` item compares with:

.. code-block:: text

   base             41adbf55df420012...
   mitigation       2994ccb83ac9813a...
   dual-base        576d69b7699c40a5...
   dual-mitigation  551fa0c2cdab0c68...

Figures
-------

Sign-off figures of the release (base / mitigation / dual base / dual
mitigation), against release 2.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - setup slack, worst of every mode at the slow corner
     - +1.559 / +1.410 / +1.681 / +1.416 ns
     - +1.209 / +1.342 / +1.453 / +1.302 ns
   * - hold slack, worst of every mode at the fast corner
     - +0.121 / +0.120 / +0.120 / +0.119 ns
     - +0.121 / +0.120 / +0.120 / +0.121 ns
   * - scan capture mode, worst setup (slow)
     - +12.01 / +11.81 / +11.02 / +11.57 ns
     - +9.945 / +13.453 / +8.871 / +11.202 ns at the worst ``scan_en`` path (run ``path-groups-2.1``)
   * - workload power
     - 20.798 / 21.896 / 28.081 / 29.293 mW
     - 20.860 / 22.004 / 27.933 / 29.477 mW
   * - clock tree and gate power
     - 4.323 / 4.669 / 5.370 / 5.612 mW
     - 4.172 / 4.542 / 4.963 / 5.642 mW
   * - ``clk`` register skew
     - 0.196 / 0.142 / 0.203 / 0.360 ns
     - 0.181 / 0.174 / 0.192 / 0.194 ns
   * - port-register skew, mission mode
     - 0.046 / 0.033 / 0.063 / 0.110 ns
     - 0.065 / 0.044 / 0.098 / 0.084 ns (worst of mission and shift)
   * - static IR drop, worst rail
     - 0.095 / 0.099 / 0.198 / 0.121%
     - 0.085 / 0.120 / 0.139 / 0.159%
   * - utilization
     - 51.7 / 55.8 / 50.9 / 55.0%
     - 51.5 / 56.0 / 51.3 / 54.5%
   * - global-route overflow (last global route)
     - 59 / 0 / 0 / 0 edges
     - 0 / 4 / 0 / 1 edges
   * - cells at sign-off's count
     - 22,145 / 24,561 / 33,128 / 35,707
     - 22,900 / 25,555 / 34,446 / 37,087
   * - mutants caught, all / control
     - 28 / 29 / 28 / 29 of 30; 20 / 20 / 19 / 19 of 20
     - 29 / 28 / 28 / 28 of 30
   * - spare cells, all free
     - 336 / 336 / 350 / 350
     - the same

The two-lane ``clk`` register skew and the dual mitigation revision's
port-register skew miss the aims of 0.20 and 0.10 ns that release 2.1's
layouts met. The dual mitigation revision's latest registers belong to one
map buffer entry whose registers are spread over 550 um behind one clock
gate, 0.36 ns after the earliest (``make clock-arrivals``). Every skew is
within sign-off's limits. The two-lane clock tree and gate power is 9.7% and
4.3% over the first pass's (release 2.1: 1.4% and 4.8%).

Views
-----

``make handoff`` wrote 20 files for each level (GDS, netlist, LEF, Liberty and
SPEF at three corners, the SDC of all three modes, reports and manifest). The
dual base's manifest lists its utilization and floorplan checks as failed,
with their reports.

``make model-compare`` and ``make abstract-trial`` ran on the working
checkout's layouts, whose DEFs equal the release's: 978 figures with no
failure at every level (most pessimistic port +0.010 / +0.009 / +0.010 /
+0.009 ns), and every abstract-trial item passing.

What was not run
----------------

No path-group comparison (``make path-groups``) ran on release 2.2's
layouts, so the ``scan_en`` slacks to the clock gates' test pins are not
split from the rest of the capture mode here. The density rules (``make
density``) did not run on release 2.2's GDS.
