Release 2.0
===========

Release 2.0 is commit ``04bbbbf``. It releases the two-lane derivative
(``rce-dual-base``, ``rce-dual-mitigation``) after its closure, and the
one-lane revisions (``rce-base``, ``rce-mitigation``) as released in 1.4. The
RTL and the testbench are those of release 1.4 at every level. Against the
derivative's first pass (``dual-pass-c``) the release changes the two-lane
floorplan and clock tree only:

- The window memory's south end is level with bank 3's south face, and
  global placement holds the north-east gap to 30% density, which removed the
  dual base's global-route overflow at the macro corners (overflow record).
- A clock gate's own buffer, added after the tree where the gate shares a
  trunk net, takes its clock from the net one stage up, and each gate's
  output net and every net that drives gates alone keep to Metal3 and Metal4
  (two-lane clock tree record). The ``clk`` register skew fell from 0.314 /
  0.281 to 0.192 / 0.194 ns at sign-off.

The locked two-lane limits now hold the derived outline as a goal
(``die_area_um2`` at most 3,579,200 um2), which the release meets with
3,579,187 um2.

The release was built from a fresh clone of that commit, with an empty build
folder and an empty home folder, by one command:

.. code-block:: text

   make release THREADS=6

The run started at 04:03:11 UTC on 2026-12-21 and ended at 05:05:01 UTC,
3,710 s in all, with the four levels side by side at six threads each (24
threads on the machine's 15 cores). It laid out all four levels from the RTL,
ran the full sign-off of each with the project's own checks, then the release
run of each and the hand-off packages. Nothing failed and nothing was skipped
by the project. The run is ``release-2.0`` in the runs table.

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-base | SIGNOFF PASS rce-dual-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-mitigation | SIGNOFF PASS rce-dual-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dual-base | handoff: 19 files in build/rce-dual-base/handoff, SIGNOFF PASS rce-dual-base: 30 passed; ...
   dual-mitigation | handoff: 19 files in build/rce-dual-mitigation/handoff, SIGNOFF PASS rce-dual-mitigation: 30 passed; ...
   make release: every check passed in base mitigation dual-base dual-mitigation

The lines above are those of the release runs (``--release``). The full runs
before them ended with the same verdicts. The project's own checks of the full
run, on the final netlists and layouts:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 (build/rce-base/final/rce.v)
   scan-sim: PASS, chain lengths 658 657 657 657 657 657 657 127 (build/rce-mitigation/final/rce.v)
   scan-sim: PASS, chain lengths 701 701 701 701 701 701 700 127 (build/rce-dual-base/final/rce.v)
   scan-sim: PASS, chain lengths 746 746 746 745 745 745 745 127 (build/rce-dual-mitigation/final/rce.v)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset (all four)
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20 (one lane)
   TARGET PASS: read issue to write-back of every sample in 14 to 14 cycles at 2 lane(s), bound 20 (two lanes)
   utilization 51.5% / 56.0% (one lane), 51.3% / 54.5% (two lanes): PASS
   check_floorplan: PASS (0 misses), clock_crossings: PASS (0 misses) (all four)

``signoff lock`` passes at the release commit (36 locked files, no pending
row off the locked list).

The one-lane final DEFs are byte-identical to release 1.4's (SHA-256
``5dec02186603cd37...`` base, ``731e36f9e205b41c...`` mitigation), so no
shared change of this release altered them, and their figures equal release
1.4's. The two-lane final DEFs are byte-identical to those of run
``dual-pass-d`` in the working checkout (``647aaa45bca8087b...``,
``fc114f2489d0f7b0...``), whose sign-off with ``--record`` wrote the two-lane
rows of ``runs/signoff.csv``. The GDS files of the two runs differ only in the
dates of their library and structure headers.

Before and after
----------------

Two-lane figures of the first pass (``dual-pass-c``, commit ``d46b21d``)
against release 2.0, dual base / dual mitigation. The skew and insertion rows
come from ``make utilization-skew`` (slow corner, max RC), the clock tree power
from ``make power-breakdown`` on each run's sign-off report, the rest from
sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dual-pass-c``
     - release 2.0
     - aim
   * - ``clk`` register skew, sign-off
     - 0.314 / 0.281 ns
     - 0.192 / 0.194 ns
     - at most 0.20 ns
   * - port-register skew, sign-off, worst mode and corner
     - 0.130 / 0.174 ns
     - 0.098 / 0.084 ns
     - at most 0.10 ns
   * - ``clk`` register skew and mean insertion (``make utilization-skew``)
     - 0.329 / 0.295 ns, 2.006 / 2.025 ns
     - 0.201 / 0.204 ns, 1.860 / 1.953 ns
     -
   * - ``clk`` memories, mean insertion
     - 1.227 / 1.277 ns
     - 1.229 / 1.208 ns
     - kept early
   * - ``hclk`` register skew, mean insertion
     - 0.237 / 0.280 ns, 0.871 / 0.933 ns
     - 0.126 / 0.070 ns, 0.895 / 0.901 ns
     -
   * - ``clk`` tree and gate power
     - 4.896 / 5.382 mW
     - 4.963 / 5.642 mW
     - no higher (missed)
   * - clock power, sign-off's group
     - 5.088 / 5.590 mW
     - 5.143 / 5.850 mW
     -
   * - workload power
     - 28.010 / 29.283 mW
     - 27.933 / 29.477 mW
     - at most 28.57 / 29.87 mW
   * - setup, worst, all modes and corners
     - +1.215 / +1.384 ns
     - +1.453 / +1.302 ns
     - at least +0.5 ns
   * - hold, worst, all modes and corners
     - +0.121 / +0.120 ns
     - +0.120 / +0.121 ns
     - at least +0.10 ns
   * - cell area, utilization
     - 684,310 um2 51.3% / 728,545 um2 54.6%
     - 683,577 um2 51.3% / 727,164 um2 54.5%
     - 51.0 to 52.0% / at most 56%
   * - global route, edges over capacity
     - 8 / 0
     - 0 / 1
     - none (pending row)
   * - ``clk`` nets above the leaves on Metal5, over a macro
     - 0 / 0, 0 / 0
     - 0 / 0, 0 / 0
     - none
   * - static IR drop, worst rail
     - 0.373% / 0.303%
     - 0.139% / 0.159%
     - at most 3%
   * - spare groups, cells free, reach
     - 25, 350, 228.1 / 227.8 um
     - 25, 350, 229.0 / 230.0 um
     - within 250 um
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     -

The memories keep their early tree. What each memory gains in read data (the
mean clock arrival at its read-data registers less its own) is 0.596 to 0.712
ns for the banks, 0.619 ns for the parameter memory and 0.890 ns for the window
memory in the dual base, and 0.701 to 0.820, 0.716 and 0.993 ns in the dual
mitigation revision. The limiting setup paths are lane 0's butterfly products
(path groups record of the two-lane layouts), and the worst hold paths scan
shifts between neighbouring map buffer entries.

The ``clk`` tree and gate power misses its aim by 1.4% and 4.8%. Feeding the
late gate buffers from one stage up adds no cell. The dual mitigation
revision's tree holds 118 more clock cells than in the first pass (1,417
against 1,299), which came with the placement of the overflow fix, before any
tree change (two-lane clock tree record).

Views
-----

Each package holds the GDS, the netlist, the LEF, the SDC of both modes, a
SPEF and a Liberty model for each RC corner, and the sign-off reports (19
files). On the release layouts, in the release clone:

.. code-block:: text

   make model-compare VARIANT=dual-base:       model_compare: PASS, 978 figures, 0 failures (most pessimistic port +0.0113 ns)
   make model-compare VARIANT=dual-mitigation: model_compare: PASS, 978 figures, 0 failures (most pessimistic port +0.0118 ns)
   make abstract-trial VARIANT=dual-base:       abstract-trial: 33 passed, 0 failed; abstract-cover: 7 passed, 0 failed
   make abstract-trial VARIANT=dual-mitigation: abstract-trial: 33 passed, 0 failed; abstract-cover: 7 passed, 0 failed

The first try of the dual base's two targets failed at once, because ``make
picture VARIANT=dual-base`` ran in the same build folder at the same time and
both makes renamed the same stage stamps. Run again alone, they passed, and the
final DEF was unchanged.

``make density`` on the two-lane GDS (working checkout, equal to the release
GDS but for the header dates) fails 11 of the kit's 37 rules in both
revisions, all minimum densities (Metal1 to Metal5, TopMetal1 and TopMetal2
overall, and Metal2 to Metal5 in some 800 um windows). The figures are in the
integration notes. The picture of the two-lane base in doc/ is drawn from the
release layout.

What failed or went unchecked
-----------------------------

- The ``clk`` tree and gate power aim is missed (above).
- The dual mitigation revision's last global route leaves 1 gcell edge one
  track over in the logic core (``signoff/pending``). Detailed routing ends
  with no violation.
- Mutant 105 survives the locked testbench, and the sign-off mutant check
  reports it (28 / 29 of 30 caught, above the bar). ``make issue-test`` kills
  it.
- No fill; the density rules fail as the table of the integration notes gives.
- Not run: noise analysis, ATPG, the kit's antenna deck outside sign-off.
