Floorplan, power grid and scan
==============================

The engine is one flat block whose area is mostly its ten SRAMs. The eight
cube banks stand in three horizontal strips, the logic fills the two channels
between the strips and the middle of the middle strip, and the ports enter at
the ends of the south channel and in the gaps of the south strip. The flow
scripts in ``flow/`` find every macro and port by query, and all sizes below
are settings in ``flow/config.tcl`` from which the scripts derive the outline.

Outline
-------

The core is three bank heights and two channels tall, and three bank widths
and two south pin gaps wide. Each pin gap carries a halo on both sides.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value (um)
   * - core height
     - 3 x 385.37 + 2 x 180, up to whole rows of 3.78
     - 1519.56 (402 rows)
   * - core width
     - 3 x 685.49 + 2 x (82 + 2 x 20), up to whole sites of 0.48
     - 2300.64 (4793 sites)
   * - die
     - core with 4.80 um at the sides and 3.78 um at the top and bottom
     - 2310.24 x 1527.12
   * - channel S and channel N
     - middle strip on row 150, midway between the outer strips
     - 181.63 each
   * - logic core
     - middle strip between the window memory's halo and bank 4's halo
     - 750.34 x 385.37

The die is 1.51 times as wide as it is tall. Banks on the north and east edges
stand on the row and site grid, so they stop 0.19 um below the core's top and
0.43 um short of its east edge. Every other bank edge on the boundary is flush
with the core.

The core is 3,495,961 um2, of which the macros take 2,213,316 um2. The
1,282,645 um2 left is the base of the utilization target. The 20 um halos cut
the rows down to 1,005,433 um2, so a utilization of 51.5% of the core less the
macros is a row density of 65.7%, and the cap of 56% is 71.4%. The outline
grows by 4,601 um2 of core for each micrometre of channel height, and all of
it is rows.

Macros
------

All ten macros are fixed, on the manufacturing grid and on placement sites.
Coordinates are the lower-left corner from the core's origin. Bank pins face
the channel that carries their traffic.

.. list-table::
   :header-rows: 1

   * - macro
     - strip
     - orientation
     - x (um)
     - y (um)
     - pins face
   * - bank 0
     - north
     - R0
     - 0
     - 1134.00
     - channel N
   * - bank 1
     - north
     - R0
     - 807.36
     - 1134.00
     - channel N
   * - bank 2
     - north
     - R0
     - 1614.72
     - 1134.00
     - channel N
   * - bank 3
     - middle, west end
     - MX
     - 0
     - 567.00
     - channel N
   * - bank 4
     - middle, east end
     - R0
     - 1614.72
     - 567.00
     - channel S
   * - bank 5
     - south
     - MX
     - 0
     - 0
     - channel S
   * - bank 6
     - south
     - MX
     - 807.36
     - 0
     - channel S
   * - bank 7
     - south
     - MX
     - 1614.72
     - 0
     - channel S
   * - window memory
     - middle, east of bank 3
     - R90
     - 705.60
     - 548.10
     - logic core (east)
   * - parameter memory
     - channel N, on bank 4
     - MX
     - 1515.84
     - 975.24
     - channel N (north)

The window memory is 416.64 um long when turned, 31.27 um longer than a bank,
so it reaches 18.90 um into channel S and 12.37 um into channel N. It stands
20.11 um from bank 3's pinless east side. The parameter memory lies 22.87 um
above bank 4's pinless north face and leaves 94.40 um of channel N between
its pins and bank 2's.

Every macro has a halo of 20 um. The rows are cut around it, so no cell can
stand in it. A halo over 33.8 um would leave too little of the south gaps for
the 113 south pins at one pin every 0.96 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge and place
     - span in core coordinates (um)
     - layers
     - pins
   * - ADC
     - ``adc_*``
     - west end of channel S
     - y 405.37 to 547.00
     - Metal3
     - 37
   * - map
     - ``map_*``
     - east end of channel S
     - y 405.37 to 547.00
     - Metal3
     - 35
   * - bus
     - ``h*``, ``irq``, ``clk``, ``rst_n``
     - south, between banks 5 and 6
     - x 705.49 to 787.36
     - Metal2, Metal4
     - 95
   * - scan
     - ``scan_*``
     - south, between banks 6 and 7
     - x 1512.85 to 1594.72
     - Metal2, Metal4
     - 18

Each south gap is 121.87 um between banks and 81.87 um between halos. At two
tracks between pins on each of two layers it holds 170 pins. The ADC input
registers and the map output registers are kept in strips 40 um deep at their
pins by placement groups (37 and 34 registers).

Power grid
----------

The supplies are ``VDD`` and ``VSS``. Each SRAM's ``VDD!`` and ``VDDARRAY!``
pins join ``VDD`` and its ``VSS!`` pins join ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - place
   * - Metal1
     - cell rails
     - 0.44
     - one row
     - on the rows' supply pins
   * - TopMetal1
     - vertical straps over the whole block, the block's supply pins
     - 3.2
     - 75.6, ``VDD`` and ``VSS`` 37.8 apart
     - first centred 20.0 from the core's west edge, die edge to die edge
   * - Metal5
     - straps across each bank
     - 2.0
     - 60
     - ``VDD`` at 10 from the bank's lower edge, ``VSS`` 30 above each
   * - Metal5
     - straps across the parameter memory
     - 2.0
     - 40
     - ``VDD`` at 8 and 48, ``VSS`` at 28 from its lower edge
   * - TopMetal2
     - none, left to the SoC
     -
     -
     -

Cell rails join the TopMetal1 straps by via stacks. The SRAMs carry their own
supply on upright Metal4 stripes. In a bank, the ``VDD!`` stripes of the array
columns reach only 47.05 um in from the pin side and ``VDDARRAY!`` takes the
rest. With power straps 60 um apart from 10 um, one strap crosses that short
stretch in either orientation (at 10 um in R0, at 370 um in MX), and the others
cross ``VDDARRAY!``. Each Metal5 strap joins the Metal4 stripes below and the
TopMetal1 straps above. The parameter memory is only 64.36 um tall, so its
straps are placed for it alone in the same way.

The window memory is turned, so its Metal4 stripes run along Metal5 and a
Metal5 strap would meet only the stripe it lies on. The TopMetal1 straps cross
the window's stripes instead and reach each of them through a via stack.

The straps leave 91.3% of the Metal5 track length free for signals over each
bank, 87.8% over the parameter memory, 97.8% over the window memory and 94.0%
over the whole core, against the 85% that the crossbar needs. Static IR drop has not been
analysed yet.

Placement
---------

Global placement is timing-driven with a target density of 0.65 everywhere,
raised to what the cells need where that is higher (0.69 in the first
placement). The port register strips and a soft blockage are set before it.

Channel N above the parameter memory is closed at its east end, so all its
wiring leaves through a mouth 94 um tall. The soft blockage keeps logic out of
it, and only bank 2's own pin logic is placed there. Without the blockage, the
first global route of the base netlist (38,643 cells) ended with an overflow of
927 tracks at that mouth, beside the parameter memory and along the die's west
edge. With it, the overflow was 0.

Scan
----

Every flip-flop is swapped for its scan twin after the macros are placed and
before the power grid is built, under the same instance name. After global
placement each flop is assigned to the chain of its clock, found by tracing
its clock pin through buffers and clock gates to ``clk`` or ``hclk``. Within a
domain the flops are ordered in bands 60 um tall, alternately west to east and
east to west, and cut into chains of equal length. A chain never ends on a
synchronizer's first stage or on a flop that takes its data from the other
clock. ``scan_en`` reaches every flop's ``SCE`` through a buffer tree, and a
buffer from each chain's last flop replaces the tie on its ``scan_out``. The
stitched netlist is ``place/rce.v`` in the build folder. With ``scan_en`` held
low, the equivalence check (``make eqcheck``) proved it equal to the RTL for
the first placement below.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 6
     - ``clk``
     - 701
   * - 7
     - ``hclk``
     - 122

First placement
---------------

The figures below are from ``make place`` on the base netlist of 38,889 cells
and 5,029 registers from synthesis, and from ``make check-floorplan`` on its
result. Setup is at the slow corner (1.08 V, 125 C) with the mission-mode
constraints, ideal clocks, 5% derate and wires estimated from the platform's
layer values.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area after placement, with scan, buffers and ties
     - 682,831 um2
   * - utilization of the core less the macros
     - 53.2%
   * - row density
     - 67.9%
   * - density of the logic core
     - 69.9%
   * - density of channel S (west, centre, east)
     - 69.9%, 71.6%, 70.9%
   * - density of channel N (west, centre, above the parameter memory)
     - 72.5%, 66.2%, 12.5%
   * - density of the north and south gaps
     - 63.1% to 70.3%
   * - global route overflow, Metal2 to Metal5
     - 0
   * - worst setup slack, placement estimate
     - +0.60 ns
   * - worst setup slack, global route estimate
     - +0.94 ns
   * - run time (floorplan, global placement, placement with global route)
     - 1 s, 13 s, 5 s

The worst paths run from bank 2's read port into its output registers
(``g_bank[2].u_bank.read_data[24]`` at +0.60 ns). On ``hclk`` the worst path
runs from ``haddr`` into the AHB slave at +4.50 ns.

The cell area at placement is already above the utilization target, before the
clock tree and timing repair, and five regions are above 70%. The outline is
set from the measured cell area once the netlist is complete. At 51.5% of the
core less the macros the current cell area needs channels of about 190 um, and
about 218 um with another 10% of cells from the clock tree and repair.

Proposed outline for freeze
---------------------------

The outline above is the plan's, sized before any netlist existed. At the
first full pass (one lane, ``make final``, run ``full`` in runs/) the routed
base netlist holds 542,821 um2 of standard cells, with scan, clock tree, port
and repair buffers and without fill. The target of 51.5% asks for a core less
macros of 542,821 / 0.515 = 1,054,021 um2, and with the macros' 2,213,316 um2
for a core of 3,267,337 um2. At 3:2 that is 2,213.8 by 1,475.9 um.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value (um)
   * - core width
     - 4,612 sites of 0.48
     - 2,213.76
   * - core height
     - 391 rows of 3.78
     - 1,477.98
   * - channel S and channel N
     - (1,477.98 - 3 x 385.37) / 2
     - 160.94
   * - south gaps
     - (2,213.76 - 3 x 685.49) / 2, between macro edges
     - 78.65
   * - die
     - core with 4.80 um at the sides and 3.78 um at the top and bottom
     - 2,223.36 x 1,485.54 (3.30 mm2)

The core is 3,271,893 um2, which leaves 1,058,577 um2 besides the macros and
gives the base netlist 51.3%. One row less would give 51.7%, but would leave
the mitigation revision over its cap (below). The aspect is 1.50. The 20 um halos leave 38.65 um of each south gap for cells, so the bus
and scan pins must span the whole gap between the macro edges, where two
tracks between pins on each of two layers hold 163 pins against the 95 of the
bus group.

The mitigation unit synthesized alone (2,162 cells, 30,243 um2, see runs/)
grows by the base netlist's own factor from synthesis to routing (427,607 to
542,821 um2, 1.27 with scan, clock tree and repair) to about 38,400 um2, and
its changes to ingest, registers and crossbar add an estimated 7,400 um2. The
mitigation revision then comes to about 588,600 um2, 55.6% of this outline,
under the cap of 56%. This is an estimate from the unit's synthesis and the
base's growth factor, and its margin is small (about 4,200 um2). Three ways to
recover about 3,800 um2 are known if the measured figure comes out over: clock
gating of the unit's per-channel limit registers, a 6-bit threshold, and
sharing the ingest's address pipeline.
