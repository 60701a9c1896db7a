Spare cells
===========

The flow now makes groups of spare cells at the end of the floorplan stage,
as the floorplan document describes under Spare cells. The base revision
carries 24 groups at a reach of 250 um, the mitigation revision 13 at 450 um.
The RTL, testbench, outline, pins, macro placement and power grid are those of
release 1.0.

Run ``spares`` is ``make final views VARIANT=base THREADS=4`` and the same for
the mitigation revision, side by side, with the flow of commit ``25cf659``, in
a build folder that held the release layouts. Every stage reran.

Mitigation area
---------------

The first build of the mitigation revision, with the base revision's 24
groups, ended at 599,160 um2 of cells, 56.2% of the core less the macros and
over the cap of 56% (597,489 um2). The release layout held 591,917 um2, so the
revision grew by 3,150 um2 more than its 4,093 um2 of spares. Setup slack at
the slow corner fell from +1.531 to +0.764 ns.

The clock-tree stage made the difference. With the release placement, the
timing repair after the tree kept its buffering step, which removed more
buffers than it added, and left 590,413 um2. With spares it took that step
back and left 596,450 um2. The other runs below were made to find the cause.
Each is ``make eco`` (or ``make cts``, where the table has no ECO figure) of
the mitigation revision in a scratch copy of the flow, from the same
synthesized netlist, on four threads. Utilization is over the 1,066,945 um2
of the core less the macros.

.. list-table::
   :header-rows: 1

   * - run
     - groups
     - buffering step after the tree
     - cells after the tree (um2)
     - cells after the ECO stage (um2)
     - utilization
   * - release flow (``0d22372``), no spares
     - 0
     - kept
     - 590,413
     - 591,917
     - 55.48%
   * - release flow, placement seed 7
     - 0
     - taken back
     - 594,211
     -
     -
   * - release flow, placement seed 11
     - 0
     - taken back
     - 593,619
     -
     -
   * - reach 250 um
     - 24
     - taken back
     - 596,450
     - 599,160
     - 56.16%
   * - reach 250 um, port groups inside the strips
     - 24
     - taken back
     - 596,968
     - 598,179
     - 56.07%
   * - reach 250 um, flop in the top row
     - 24
     - taken back
     - 597,239
     - 598,955
     - 56.14%
   * - reach 250 um, no dont_touch
     - 24
     - taken back
     - 596,450
     -
     -
   * - reach 250 um, spare flops without a clock
     - 24
     - taken back
     - 595,490
     -
     -
   * - reach 275 um
     - 22
     - taken back
     - 596,856
     - 598,364
     - 56.08%
   * - reach 300 um
     - 20
     - taken back
     - 596,047
     - 597,504
     - 56.00%, 15 um2 over
   * - the two south-gap groups alone
     - 2
     - taken back
     - 593,497
     -
     -
   * - reach 400 um
     - 15
     - taken back
     - 595,961
     - 598,209
     - 56.07%
   * - reach 450 um
     - 13
     - taken back
     - 595,847
     - 597,264
     - 55.98%

Without spares, two other placement seeds also lost the buffering step and
ended the tree stage 3,200 to 3,800 um2 above the release placement. The
release layout is therefore a favourable placement. In the others the
mitigation revision holds about 2,500 um2 of spares under its cap, not the
5,572 um2 that the release margin suggests. Neither the dont_touch flag nor
the spare flops' clock changed the outcome. The seeds were tried only to
judge the margin, and the flow keeps the default placement.

The mitigation revision was therefore given a reach of 450 um, the smallest
tried that keeps it under the cap. Its 13 groups hold 2,217 um2, and it ends
225 um2 under the cap. A change to the netlist or the flow draws a new
placement, and may take it over.

Results
-------

Figures of the ECO stage (``figures.txt``), slow corner for setup and fast
corner for hold, mission mode.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.0 / spares
     - mitigation, release 1.0 / spares
   * - spare groups, cells, area (um2)
     - 0 / 24, 336, 4,093
     - 0 / 13, 182, 2,217
   * - cells
     - 33,697 / 34,262
     - / 37,304
   * - cell area (um2)
     - 546,318 / 552,741
     - 591,917 / 597,264
   * - utilization
     - 51.2% / 51.8%
     - 55.5% / 55.98%
   * - setup WNS (ns)
     - +1.514 / +1.523
     - +1.531 / +0.745
   * - hold WNS (ns)
     - +0.120 / +0.111
     - / +0.105
   * - last global route, gcell edges over capacity
     - 1 / 1
     - 0 / 2
   * - router and antenna violations
     - 0 / 0
     - 0 / 0

The release figures of the base revision are those of the ECO stage in the
build folder before this run. For the mitigation revision they are those of
the release flow rerun in a scratch copy (first row of the table above), and
the cell count and hold were not kept.

Both floorplan checks pass on the placed designs. The base revision's
farthest logic cell outside the pocket is 217.7 um from a group, the
mitigation revision's 405.9 um. The pocket holds 600 and 633 cells, up to
692.9 and 744.3 um from a group. The scan chains are those of the release
(base 613, 613, 613, 613, 612, 612, 612 and 127 flops).

Sign-off
--------

A first subset ran on the base layout with the 24 groups, before the
mitigation revision's reach was changed (``--only
structure,rtl,equiv,crossings,timing,electrical``, four threads). All 12
checks passed without an entry for the spares.

The full sign-off then ran on the layouts of run ``spares``, side by side on
four threads each, with ``--record`` (``signoff run signoff/rce.toml -D
variant=base -j 4 --record``, and ``variant=mitigation``), about 25 minutes
each. Both ended::

   SIGNOFF PASS rce-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rce-mitigation: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had no lock folder beside this work tree to compare with. The
figures were written to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.0 / spares
     - mitigation, release 1.0 / spares
   * - setup slack (ns)
     - +1.430 / +1.403
     - +1.519 / +0.673
   * - hold slack (ns)
     - +0.107 / +0.119
     - +0.114 / +0.121
   * - cell area (um2)
     - 546,318 / 552,741
     - 591,917 / 597,264
   * - power (mW)
     - 30.8 / 31.0
     - 32.7 / 32.9
   * - signal wire length (um)
     - 2,293,170 / 2,291,090
     - 2,410,800 / 2,495,250
   * - timed endpoints
     - 20,799 / 20,799
     - 22,149 / 22,149

The spare flops add no timed endpoint, as their data and reset pins are tied.

The project's own checks
------------------------

``make ci-revision`` passed for both revisions (bench, place, equivalence,
early, check-floorplan), and ``make test`` on the base revision ran 60 tests
without a failure. On the final netlists of run ``spares``:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - mitigation
   * - ``make equivalence`` with ``EQUIVALENCE_NETLIST`` the final netlist
     - equivalent
     - equivalent
   * - ``make scan-sim``, chain lengths
     - pass, 613 613 613 613 612 612 612 127
     - pass, 658 657 657 657 657 657 657 127
   * - spare flops outside the chains (``chains.py``)
     - 24
     - 13
   * - ``make xprop-sim``
     - pass
     - pass
   * - ``make utilization-skew``
     - 51.8%, within 51.0 to 52.0%
     - 55.98%, at most 56.0%
   * - ``clk`` register skew, ``hclk`` skew (ns)
     - 0.162, 0.010
     - 0.165, 0.006

The ``clk`` and ``hclk`` trees count 4,311 and 128 register clock pins in the
base revision, the spare flops among them.

Spare outputs routed
--------------------

A scratch session on the base revision's final database tried the outputs.
In groups ``gs02`` and ``gn02``, which stand under a strap, and ``cs04``, it
removed the fillers, opened an incremental global route, lifted dont_touch
from the three groups' cells and tie nets, and connected six outputs of each
group to an input of another cell of the same group, taken off its tie
(18 new nets). It then closed the incremental route and routed in detail.
All 18 nets were routed, and the router ended with 0 violations after its
second pass, in about a second on four threads. Without lifting dont_touch
the database refused the first connection. The session was not kept as a
script, and the edited database was not written.

Mitigation revision at the base's reach
---------------------------------------

After the hold repair and the core reset tree were merged (hold repair and
reset tree records), the mitigation revision with 13 groups ended at
596,671 um2 (55.92%), with setup at +0.554 ns in the flow's timing and 12
gcell edges over capacity at the last global route (run ``integration-1``,
merge ``82181ea``, ``make final views THREADS=5``). The tree stage's repair
again found no setup miss and ran no buffer removal.

Power recovery right after the tree, before the repair, now gives up setup
slack for area on every path down to a margin (back-end document). Runs
``recovery-full`` and ``recovery-0.6`` took both revisions from the floorplan
with margins of 0.05 and 0.6 ns (the latter at commit ``02038a5`` for the
base revision), and run ``recovery-0.6-24`` the mitigation revision at the
base's reach of 250 um. Figures of the ECO stage, setup at the slow corner
with the flow's scaled extraction:

.. list-table::
   :header-rows: 1

   * - run
     - groups, base / mitigation
     - cell area (um2)
     - setup (ns)
     - gcell edges over
   * - ``integration-1``, no recovery
     - 24 / 13
     - 551,686 / 596,671
     - +1.441 / +0.554
     - 1 / 12
   * - ``recovery-full``, margin 0.05 ns
     - 24 / 13
     - 548,274 / 587,935
     - +0.866 / +0.102
     - 1 / 7
   * - ``recovery-0.6``, margin 0.6 ns
     - 24 / 13
     - 547,943 / 589,500
     - +0.486 / +0.550
     - 1 / 2
   * - ``recovery-0.6-24``, margin 0.6 ns
     - 24 / 24
     - 547,943 / 592,801
     - +0.486 / +0.555
     - 1 / 2

Recovery to 0.05 ns left the mitigation revision 0.1 ns of setup, too little
to carry into sign-off, so the margin was set to 0.6 ns. Recovery took 1,385
buffers out of the mitigation revision and added 725 at 0.05 ns. At 0.6 ns
the mitigation revision has room for the base's 24 groups and ends 4,688 um2
under its cap, and both revisions now carry the same spare set. The base
revision gave up setup slack from +1.441 to +0.486 ns for 3,743 um2. Its worst
path at the tree stage is set by the recovery margin, not by its logic.

What was not checked
--------------------

- No functional change was made with the spares, and no sign-off check ran
  on a layout that uses them. The routing trial above did not time the new
  nets, check antennas or rerun the fill.
- The pocket's cells are exempt from the reach. A change to bank 2's pin
  logic has its nearest spares up to 693 um away in the base.
- The mitigation revision's margin under its cap rests on one placement,
  now 4,688 um2 in the flow's figures.
