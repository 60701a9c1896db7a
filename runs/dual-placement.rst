Two-lane placement trials
=========================

The first placements of the two-lane derivative judged the floorplan plan
(floorplan document, section Two-lane derivative) and the design review's rows
D1 to D7 before any detailed routing. All ran ``make place`` in the plan's
outline (core 2,319.84 by 1,549.80 um, channels of 196.75 um) from the
synthesized netlists of the head, each in a build folder of its own
(``build/trial-VARIANT-NAME``), with the unit regions chosen by ``UNIT_REGIONS``
and kept past global placement with ``UNIT_REGIONS_KEEP=1``. These runs are
named ``dual-placement`` in the table of runs. Setup is the slow corner's worst
slack with placement estimates and then with global-route parasitics, ideal
clocks, scan flops, clock gates, 5% derate and the locked uncertainty.
Overflow is the placement stage's global route.

.. list-table::
   :header-rows: 1

   * - trial
     - regions
     - held
     - setup, base (ns)
     - overflow, base (edges)
     - setup, mitigation (ns)
     - overflow, mitigation (edges)
   * - ``v1``
     - lanes
     - every stage
     - +0.56 / +0.85
     - 33
     - -1.95 / -2.72
     - 3
   * - ``v2``
     - lanes, ingest
     - every stage
     - +0.32 / +0.64
     - 62
     - -0.64 / -0.37
     - 1,261
   * - ``v3``
     - lanes, ingest
     - global placement
     - +0.32 / +0.66
     - 10
     - -0.60 / +0.18
     - 795
   * - ``v4``
     - lanes, seam, ingest
     - every stage
     - -0.72 / -7.31
     - 9,712
     - -1.29 / -2.13
     - 3,881
   * - ``f0``
     - none
     -
     - -0.02 / +0.32
     - 3
     - +0.45 / +0.67
     - 1
   * - ``i0``
     - ingest
     - global placement
     - +0.42 / +0.66
     - 1
     - +0.19 / +0.69
     - 3
   * - ``i1``
     - ingest
     - every stage
     - +0.42 / +0.68
     - 4
     - +0.19 / +0.75
     - 5

Each lane's group held its registers, its clock gates and the cells of their
input cones that no other unit's cone shares (10,160 cells and 132,903 um2 a
lane in the base). With the lanes in the two halves of the logic core and the
channel centres, the overflow gathered at the window memory's north end and
in the 20 um slot between it and bank 3 (picture below, ``v3`` of the dual
mitigation revision, drawn by ``make congestion-picture`` from the placed DEF
and the placement's congestion report, 545 edges). All the wiring between the
west column of banks, the ingest and the units that the lanes pushed west had
to pass channel N there. A seam region for the issue logic and the read
registers (4,228 cells, 90,854 um2) between the lanes made it far worse.

In ``v1`` of the mitigation revision the running mean stood in channel N west
and the ingest registers in channel S west, across bank 3, and the path from
``u_ingest.sample_data`` to ``g_mitigation.u_mitigation.measure_product``
missed by 1.95 ns, with three wires of about 0.11 pF on it. The region for
the ingest and the mitigation unit (2,705 cells, 48,630 um2 in a box of 641
by 117 um at 65%) keeps them together, and that path then passes.

Placed freely, one lane takes the logic core and the other channel N west on
both sides of the window memory's north end, and the global routes end with 1
to 5 edges over. The flow keeps the ingest region for global placement only
(``i0``) and places the lanes freely. Region densities of ``i0`` peak at 67.1%
(base, channel N west) and 71.4% (mitigation, channel N west), under the
check's 80%.

.. image:: dual-placement-congestion.png
   :width: 600

Not judged here: the clock tree, detailed routing and hold, which the first
full pass covers (run records dual-first-pass).
