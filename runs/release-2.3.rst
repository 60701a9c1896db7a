Release 2.3
===========

Release 2.3 is commit ``8186f0d``. It mends a second fault of the core reset
at the parameter and window memories: no register behind the bus bridge's
``start`` clears between ``clk`` edges any more, so ``request_valid`` and the
request fields always load from one level of ``start``, and a write refused
during processing is never made (design review, row K4). The netlist changes,
so every level (``rce-base``, ``rce-mitigation``, ``rce-dual-base``,
``rce-dual-mitigation``) is laid out again. The layouts, the four flow
changes that came out of them and the sign-off runs before the release are in
the layout record of release 2.3.

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=3

The run started at 02:54:47 UTC on 2026-12-22 and ended at 04:19:05 UTC, 5,058 s
in all. It built the layouts at six threads, two levels at a time, then ran
the full sign-off of the four levels with the project's own checks, four at a
time at three threads each, then the release run of each and the hand-off
packages. A CI run of the same commit (566 s) ran beside it for its first
ten minutes, and the capture fault simulation took 208 to 1,398 s a level
depending on what ran beside it. The run is ``release-2.3`` in the runs
table.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-base | SIGNOFF PASS rce-dual-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-mitigation | SIGNOFF PASS rce-dual-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
   utilization 51.8% / 55.8% / 51.2% / 54.6%: PASS (allowed 51.0 to 52.0% at the base revisions, at most 56.0% at the mitigation revisions)
   check_floorplan: PASS (0 misses) (all four)
   clock_crossings: PASS (0 misses) (all four)
   capture-faults: PASS, 194 / 204 / 194 / 208 of as many faults detected, 0 of 18 apart, 4096 patterns, seed 1
   memory-reset: PASS, 832 resets at 208 offsets in 2 passes, 24 with clk stopped, 64 short, 353664 words compared, 384 read back, no pin change off a clk edge (all four, RTL and final netlist)
   reset-skew: PASS, 144 resets at 24 offsets with 3 sampling models (skew 0.30 ns), 55680 words compared, no word changed (all four)
   make signoff: no check failed in base mitigation dual-base dual-mitigation; open items, if any, are named on their levels' lines

The final DEFs equal those of run ``record-2.3b`` byte for byte, which wrote
``runs/signoff.csv`` that the release's ``record`` item compares with:

.. code-block:: text

   base             3da5f55942f21923...
   mitigation       bac573f04a00fcec...
   dual-base        94e42546fdf2e924...
   dual-mitigation  ab80886e2d1202c2...

Figures
-------

Sign-off figures of the release (base / mitigation / dual base / dual
mitigation), against release 2.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.2
   * - setup slack, worst of every mode at the slow corner
     - +1.487 / +1.281 / +1.913 / +0.918 ns
     - +1.559 / +1.410 / +1.681 / +1.416 ns
   * - hold slack, worst of every mode at the fast corner
     - +0.121 / +0.116 / +0.120 / +0.120 ns
     - +0.121 / +0.120 / +0.120 / +0.119 ns
   * - scan capture mode, worst setup (slow)
     - +9.95 / +9.65 / +8.40 / +8.71 ns
     - +12.01 / +11.81 / +11.02 / +11.57 ns
   * - workload power
     - 21.006 / 22.170 / 28.110 / 29.608 mW
     - 20.798 / 21.896 / 28.081 / 29.293 mW
   * - clock tree and gate power
     - 4.487 / 4.862 / 5.286 / 5.935 mW
     - 4.323 / 4.669 / 5.370 / 5.612 mW
   * - ``clk`` register skew
     - 0.199 / 0.228 / 0.189 / 0.362 ns
     - 0.196 / 0.142 / 0.203 / 0.360 ns
   * - port-register skew, mission mode
     - 0.098 / 0.078 / 0.060 / 0.116 ns
     - 0.046 / 0.033 / 0.063 / 0.110 ns
   * - port-register skew, shift mode
     - 0.098 / 0.078 / 0.075 / 0.204 ns
     - 0.047 / 0.039 / 0.063 / 0.195 ns
   * - static IR drop, worst rail
     - 0.092 / 0.108 / 0.133 / 0.125%
     - 0.095 / 0.099 / 0.198 / 0.121%
   * - utilization
     - 51.8 / 55.8 / 51.2 / 54.6%
     - 51.7 / 55.8 / 50.9 / 55.0%
   * - global-route overflow (last global route)
     - 0 / 1 / 2 / 1 edges
     - 59 / 0 / 0 / 0 edges
   * - cells at sign-off's count
     - 21,960 / 24,517 / 33,231 / 35,577
     - 22,145 / 24,561 / 33,128 / 35,707
   * - mutants caught, all / control
     - 29 / 29 / 28 / 29 of 30; 20 / 20 / 19 / 19 of 20
     - 28 / 29 / 28 / 29 of 30; 20 / 20 / 19 / 19 of 20
   * - spare cells, all free
     - 336 / 336 / 350 / 350
     - the same

The dual base meets its utilization band and both skew aims again, and the
one-lane base's last global route has no overflow. The dual mitigation
revision's ``clk`` register skew and port-register skew still miss the aims
of 0.20 and 0.10 ns, since its ungated registers alone spread over 0.24 ns in
the builder's tree and map buffer entries 3 to 8 come latest. The two-lane
clock tree and gate power is 8.0% and 10.3% over the first pass's. The
mitigation revision and both two-lane levels end their last global route with
1, 2 and 1 edges one track over, which ``signoff/pending`` keeps open.
Detailed routing is clean at every level, and every figure is within the
sign-off command's limits.

Views
-----

``make handoff`` wrote 20 files for each level (GDS, netlist, LEF, Liberty and
SPEF at three corners, the SDC of all three modes, reports and manifest).

``make model-compare`` and ``make abstract-trial`` ran on the working
checkout's layouts, whose DEFs equal the release's (run
``handoff-checks-2.3``): 978 figures with no failure at every level (most
pessimistic port +0.0104 / +0.0105 / +0.0111 / +0.0111 ns), and every
abstract-trial item passing.

What was not run
----------------

No path-group comparison (``make path-groups``) and no density rules (``make
density``) ran on release 2.3's layouts. The bridge's Murphi model was not run
(model checking document).
