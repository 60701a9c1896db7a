Release 2.1
===========

Release 2.1 is commit ``4a30e39``. It takes the four layouts of release 2.0
(``rce-base``, ``rce-mitigation``, ``rce-dual-base``,
``rce-dual-mitigation``) and moves every clock gate's test pin from
``scan_mode`` to ``scan_en`` in metal alone, so that scan capture goes through
the gates' enables (review rows G12, S1 to S4 and P1 to P7; backend document,
Metal-only change and Scan capture mode). The RTL in ``rtl/`` and the flow up
to the ECO stage are release 2.0's. The RTL change is ``eco/scan-capture.patch``,
applied to a copy that the testbench, synthesis, the equivalence proofs and
the sign-off command read. Each level has a ``[frozen]`` table against its
start, release 2.0's layout, and a third timing mode, ``capture``, times the
``scan_en`` fall.

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=3

The run started at 08:54:24 UTC on 2026-12-21 and ended at 10:50:43 UTC,
6,979 s in all. It built the layouts at six threads, two levels at a time, then ran
the full sign-off of the four levels with the project's own checks, four at a
time at three threads each, then the release run of each and the hand-off
packages. No more than 12 threads ran on the machine's 15 cores at any time.
Nothing failed and nothing was skipped by the project. The run is
``release-2.1`` in the runs table.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 31 passed; not applicable: rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 31 passed; not applicable: rebuilt, levels, faults
   dual-base | SIGNOFF PASS rce-dual-base: 31 passed; not applicable: rebuilt, levels, faults
   dual-mitigation | SIGNOFF PASS rce-dual-mitigation: 31 passed; not applicable: rebuilt, levels, faults
   base | handoff: 20 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 31 passed; ...
   dual-mitigation | handoff: 20 files in build/rce-dual-mitigation/handoff, SIGNOFF PASS rce-dual-mitigation: 31 passed; ...
   make release: every check passed in base mitigation dual-base dual-mitigation

The lines above are those of the release runs (``--release``). The full runs
before them ended with the same verdicts. The project's own checks of the full
run, on the final netlists and layouts:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 (build/rce-base/final/rce.v)
   scan-sim: PASS, chain lengths 658 657 657 657 657 657 657 127 (build/rce-mitigation/final/rce.v)
   scan-sim: PASS, chain lengths 701 701 701 701 701 701 700 127 (build/rce-dual-base/final/rce.v)
   scan-sim: PASS, chain lengths 746 746 746 745 745 745 745 127 (build/rce-dual-mitigation/final/rce.v)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset (all four, RTL build/rce-*/eco_rtl)
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20 (one lane)
   TARGET PASS: read issue to write-back of every sample in 14 to 14 cycles at 2 lane(s), bound 20 (two lanes)
   utilization 51.5% / 56.0% (one lane), 51.3% / 54.5% (two lanes): PASS
   check_floorplan: PASS (0 misses), clock_crossings: PASS (0 misses) (all four)
   eqcheck Verdict: EQUIVALENT (exit 0), final netlist against the patched RTL (all four)
   chains-unchanged: PASS, 4415 / 4727 / 5033 / 5345 scan flops in the start's order
   coupling: PASS, every bound under 0.40 VDD (0.432 V) or no higher than in the start (all four)
   patch-list-check: PASS, eco/release-2.1-LEVEL.txt is the list that the start layout gives (all four)
   capture-faults: PASS, 192 / 208 / 188 / 200 of as many faults detected, 0 of 18 apart, 4096 patterns, seed 1

``signoff lock`` passes at the release commit.

The start layouts matched release 2.0's DEF checksums
(``runs/release-2.0-*.sha256``), and the final DEFs are byte-identical to
those of run ``record-2.1`` in the working checkout, whose sign-off with
``--record`` wrote ``runs/signoff.csv`` and on which runs ``path-groups-2.1``
and the views' comparisons below were made.

Patch
-----

.. list-table::
   :header-rows: 1

   * - level
     - pin cut and joined
     - distance
     - spares used
     - nets rerouted (sign-off ``frozen``)
     - layers changed
   * - base
     - ``rebuffer1349/A`` to ``net9512``
     - 55.6 um
     - 0
     - 2
     - Metal1, Metal2, Metal3, Via1, Via2
   * - mitigation
     - ``rebuffer1356/A`` to ``port_net8858``
     - 3.7 um
     - 0
     - 2
     - the same
   * - dual-base
     - ``rebuffer1471/A`` to ``net10850``
     - 31.0 um
     - 0
     - 2
     - the same
   * - dual-mitigation
     - ``load_slew11279/A`` to ``net10281``
     - 4.3 um
     - 0
     - 2
     - the same

Each moved buffer carries the level's 52 or 56 clock gates and its 8
scan-out gates. No cell was added, removed, moved or resized at any level,
and every spare stays free (336 cells at one lane, 350 at two). The first
form of the patch, one test pin at a time, and why it was dropped are in the
run record of the change.

Capture timing
--------------

Worst slack of the paths from ``scan_en`` in mode ``capture`` (run
``path-groups-2.1``, ``make path-groups`` on the release layouts, every group
equal to sign-off's worst slack within 0.05 ps): to a clock gate's ``SCE`` pin,
and to anything else (``SE`` pins of the scan flops, memory enables,
``scan_out``).

.. list-table::
   :header-rows: 1

   * - level
     - gate ``SCE`` setup, slow
     - gate ``SCE`` hold, fast
     - other setup, slow
     - other hold, fast
   * - base
     - +20.560 ns
     - +1.566 ns
     - +9.945 ns (``scan_out[7]``)
     - +0.409 ns (an ``SE`` pin)
   * - mitigation
     - +23.974 ns
     - +0.540 ns
     - +13.453 ns (``scan_out[5]``)
     - +0.244 ns
   * - dual-base
     - +19.770 ns
     - +1.555 ns
     - +8.871 ns (``scan_out[5]``)
     - +0.189 ns
   * - dual-mitigation
     - +21.210 ns
     - +1.352 ns
     - +11.202 ns (``scan_out[7]``)
     - +0.320 ns

Every mode and corner keeps setup of at least +0.5 ns and hold of at least
+0.10 ns: the capture mode's worst hold is that of the mission mode's
registers (+0.120 / +0.120 / +0.120 / +0.121 ns at the fast corner).

Capture faults
--------------

``make capture-faults``, in the release's sign-off of every level (4,096
patterns, seed 1):

.. list-table::
   :header-rows: 1

   * - netlist
     - figure
     - apart (9 gates)
   * - base, release 2.1
     - 192 of 192
     - 0 of 18
   * - mitigation, release 2.1
     - 208 of 208
     - 0 of 18
   * - dual-base, release 2.1
     - 188 of 188
     - 0 of 18
   * - dual-mitigation, release 2.1
     - 200 of 200
     - 0 of 18
   * - base, release 2.0 (run ``capture-faults-2.1``)
     - 0 of 192, FAIL
     - 0 of 18
   * - dual-base, release 2.0 (run ``capture-faults-2.1``)
     - 0 of 188, FAIL
     - 0 of 18

The nine gates apart are the eight bank output gates and the bus bridge's
request gate, whose registers are all masked (review rows S3 and S4). This is
a fault simulation of the gate enables, not test-pattern-generation coverage.

Figures against release 2.0
---------------------------

From the sign-off reports of runs ``release-2.0`` and ``release-2.1`` and from
``make utilization-skew``, base / mitigation / dual-base / dual-mitigation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, worst, all modes and corners
     - +1.209 / +1.342 / +1.453 / +1.302 ns
     - the same
   * - hold, worst, all modes and corners
     - +0.121 / +0.120 / +0.120 / +0.121 ns
     - the same
   * - workload power
     - 20.860 / 22.004 / 27.933 / 29.477 mW
     - the same (within 0.001%)
   * - utilization (``make utilization-skew``)
     - 51.5 / 56.0 / 51.3 / 54.5%
     - the same, equal cell area
   * - ``clk`` register skew, sign-off
     - 0.181 / 0.174 / 0.192 / 0.194 ns
     - the same
   * - port-register skew, mission and shift modes
     - 0.065 / 0.044 / 0.098 / 0.084 ns
     - the same, every item
   * - port-register skew, capture mode
     - (no such mode)
     - 0.117 / 0.098 / 0.104 / 0.101 ns
   * - static IR drop, worst rail
     - 0.085 / 0.120 / 0.139 / 0.159%
     - the same
   * - wire length
     - 2,322,197 / 2,321,339 / 2,860,978 / 2,931,551 um
     - +75 / +6 / +35 / +3 um
   * - DRC markers, LVS, antennas, router violations
     - 0, clean, 0, 0
     - the same
   * - scan chains
     - 613 x 4, 612 x 3, 127 (base) and the others as released
     - the same chains in the same order (``make chains-unchanged``)
   * - clock nets above the leaves over a macro, on Metal5 at two lanes
     - none
     - none (``make clock-crossings``)

The capture mode's port-register skew counts every register that ``scan_en``
reaches, which is every scan flop, so it is near half the register spread.
It is within sign-off's 0.5 ns, and over the 0.10 ns that the two-lane levels
meet in the mission and shift modes.

Views
-----

Each package holds the GDS, the netlist, the LEF, the SDC of the three modes,
a SPEF and a Liberty model for each RC corner, and the sign-off reports
(20 files). On the same layouts, in the working checkout:

.. code-block:: text

   make model-compare VARIANT=base:            model_compare: PASS, 978 figures, 0 failures (most pessimistic port +0.0093 ns)
   make model-compare VARIANT=mitigation:      model_compare: PASS, 978 figures, 0 failures (most pessimistic port +0.0109 ns)
   make model-compare VARIANT=dual-base:       model_compare: PASS, 978 figures, 0 failures (most pessimistic port +0.0113 ns)
   make model-compare VARIANT=dual-mitigation: model_compare: PASS, 978 figures, 0 failures (most pessimistic port +0.0118 ns)
   make abstract-trial (each level):           abstract-trial: 33 passed, 0 failed; abstract-cover: 7 passed, 0 failed

What failed or went unchecked
-----------------------------

- The enables of nine gates cannot be observed in capture (G12 stays open
  for them).
- The capture mode's port-register skew at two lanes is over 0.10 ns, the aim
  of the mission and shift modes.
- The ``clk`` tree and gate power aim of the two-lane levels stays missed
  (release 2.0), and the global-route pending row stands for the routing
  stage's last global route of the mitigation revisions. The patch stage's own
  global route of the patched layouts, which is not kept, shows no overflow.
- Mutant 105 survives the locked testbench at two lanes (28 of 30 caught);
  ``make issue-test`` kills it.
- No fill; no noise analysis; no ATPG; the kit's antenna deck was not run
  outside sign-off.
