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
and two south pin gaps wide. Each pin gap carries a halo on both sides. The
outline was set at the first full pass from the routed cell area of the base
netlist, and was derived again in the same way for release 1.3 (see Outline
sizing below).

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value (um)
   * - core height
     - 3 x 385.37 + 2 x 153.37, up to whole rows of 3.78
     - 1,462.86 (387 rows)
   * - core width
     - 3 x 685.49 + 2 x (37.20 + 2 x 20), up to whole sites of 0.48
     - 2,210.88 (4,606 sites)
   * - die
     - core with 4.80 um at the sides and 3.78 um at the top and bottom
     - 2,220.48 x 1,470.42 (3.27 mm2)
   * - channel S and channel N
     - north strip on row 285, middle strip on row 142, half of it rounded
       down
     - 151.39 (S), 155.17 (N)
   * - south gaps, between bank edges
     - middle bank on the site at or west of the core's centre
     - 76.75 (banks 5 and 6), 77.23 (banks 6 and 7)
   * - logic core
     - middle strip between the window memory's halo and bank 4's halo
     - 660.58 x 385.37

The die is 1.51 times as wide as it is tall, and its 3,265,038 um2 lie
46,262 um2 under the sign-off goal of at most 3,311,300 um2. Banks on the north
and east edges stand on the row and site grid, so they stop 0.19 um below the
core's top and 0.43 um short of its east edge. Every other bank edge on the
boundary is flush with the core.

The core is 3,234,208 um2, of which the macros take 2,213,316 um2. The
1,020,892 um2 left is the base of the utilization target. The 20 um halos cut
the rows down to 757,026 um2, so a utilization of 51.5% of the core less the
macros is a row density of 69.5%, and the cap of 56% is 75.5%. The outline
grows by 4,422 um2 of core for each micrometre of channel height, and all of
it is rows.

Macros
------

All ten macros are fixed, on the manufacturing grid and on placement sites.
Coordinates are the lower-left corner from the core's origin, as placed in
the final layouts of run ``layout-1.3``. Bank pins face the channel that
carries their traffic.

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
     - 1,077.30
     - channel N
   * - bank 1
     - north
     - R0
     - 762.24
     - 1,077.30
     - channel N
   * - bank 2
     - north
     - R0
     - 1,524.96
     - 1,077.30
     - channel N
   * - bank 3
     - middle, west end
     - MX
     - 0
     - 536.76
     - channel N
   * - bank 4
     - middle, east end
     - R0
     - 1,524.96
     - 536.76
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
     - 762.24
     - 0
     - channel S
   * - bank 7
     - south
     - MX
     - 1,524.96
     - 0
     - channel S
   * - window memory
     - middle, east of bank 3
     - R90
     - 705.60
     - 536.76
     - logic core (east)
   * - parameter memory
     - channel N, on bank 4
     - MX
     - 1,426.08
     - 926.10
     - channel N (north)

The window memory is 416.64 um long when turned, 31.27 um longer than a bank.
Its south end is level with bank 3's south face, so it reaches 31.27 um into
channel N and none into channel S. Centred on bank 3, it stood 18.9 um into
channel S, where the channel's nets to the logic core, the bridge's nets from
the bus-pin gap and its own nets turn north, and the last global route
overflowed there (runs ``layout-2.2`` and ``gap-a``). It stands 20.11 um from
bank 3's pinless east side. The parameter memory lies one row
(3.97 um) above bank 4's pinless north face, so their halos overlap, and
leaves 86.84 um of channel N between its pins and bank 2's. Every wire of
bank 2 and the parameter memory passes through that mouth. With a full halo
between the two macros the mouth was 75.50 um, and global routing overflowed
there (see runs/).

Every macro has a halo of 20 um. The rows are cut around it, so no cell can
stand in it. Pins may stand below a halo, since the halo keeps out cells, not
wires.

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
     - y 405.37 to 516.76
     - Metal3
     - 37
   * - map
     - ``map_*``
     - east end of channel S
     - y 405.37 to 516.76
     - Metal3
     - 35
   * - bus
     - ``h*``, ``irq``, ``clk``, ``rst_n``
     - south, between banks 5 and 6
     - x 685.49 to 762.24
     - Metal2, Metal4
     - 95
   * - scan
     - ``scan_*``
     - south, between banks 6 and 7
     - x 1,447.73 to 1,524.96
     - Metal2, Metal4
     - 18

The south gaps are 76.75 and 77.23 um between banks, and only 36.75 and
37.23 um between halos, which is too narrow for the 95 bus pins. The bus and
scan pins therefore take the whole gap between the bank edges. At two tracks
between pins on each of two layers the narrower gap holds 158 pins. The ADC
input registers and the map output registers are kept in strips 40 um deep at
their pins by placement groups (37 and 34 registers).

The pin placer chooses each pin's place within its group's span from the
netlist, so up to release 1.3 it placed 181 of the 185 pins of the mitigation
revision elsewhere than the base revision's. From release 1.4 both revisions
take the positions of the base revision's floorplan, written as place_pin
commands into ``flow/pin_positions.tcl`` by ``make pin-positions``, and the
floorplan stage stops on a pin that is not on its group's edge and span. The
pin placer runs only when that file is absent, for a new outline.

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
   * - TopMetal1
     - ``VSS`` straps in the bank gaps, added by the grid generator
     - 3.2
     - one a gap
     - x 728.96 and 1,490.48 from the die's west edge, 409.5 long in the south
       gaps and 412.9 long in the north gaps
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

In the floorplan check of run ``layout-1.3`` the straps leave 91.3% of the
Metal5 track length free for signals over each bank (92.0% over bank 4),
91.9% over the parameter memory and 93.8% over the whole core, against the 85%
that the crossbar needs. Static IR drop is given in runs/.

Signal wires are kept off Metal5 over the window memory, but for a clearance
of 1 um around each TopMetal1 strap, where the straps' vias land. Wires that
crossed the window memory there from the logic core had to come down through
the 20 um slot between it and bank 3 at the slot's north end, which
overflowed the global route (runs/, closure record).

Placement
---------

Global placement is timing-driven with a target density of 0.65 everywhere,
raised to what the cells need where that is higher. The port register strips
and a soft blockage are set before it.

The rows are 69.6% full on average at the utilization target and 75.7% at the
cap, so the plan's aim of about 65% in every region cannot be kept at this
utilization. The floorplan check holds every region to 80% instead, which
keeps the spread between regions to a few points and stays well below the
87% of the review's crowded logic core (R8).

The north gaps between banks 0, 1 and 2 hold no pins and end at the die's
north edge, so each wire of a cell placed in them leaves by the gap's 78 um
mouth. Filled like the channels (67% and 52% in the base), their mouths
overflowed the global route. Global placement holds both gaps to half the
placement density, and the cap is lifted before legalization, which would
take it for a full blockage and empty them. In the final layouts of run
``layout-1.3`` the gaps end at 30.1% and 16.6% in the base (37.4% and 20.7% in
the mitigation revision), and channel N west, where their logic goes instead,
at 73.3% (79.5%). The placer also judges its routes against the capacities
that the router will have, with the same layer adjustments.

Channel N above the parameter memory is closed at its east end, so all its
wiring leaves through a mouth 86.8 um tall. The soft blockage keeps logic out of
it, and only bank 2's own pin logic is placed there. Without the blockage, the
first global route of the base netlist (38,643 cells) ended with an overflow of
927 tracks at that mouth, beside the parameter memory and along the die's west
edge. With it, the overflow was 0.

The registers of the AHB slave (``u_ahb.*``, 58 flops) are held by a placement
region to the lower part of the bus-pin gap (``bus_slave_pattern`` and
``bus_region_share``): the lower half at two lanes, and the lower three
quarters, from the core's south edge to 289.1 um above it, at one lane, where
the logic that feeds them joins them (``bus_slave_logic``). Left above the
region, that logic took each register's output up and its input back down,
and those wires overflowed the global route at the region's top edge (run
``gap-a``). Placed
freely, the slave and the bridge went into the logic core in the base
revision (runs ``trial-1.3-b``, ``trial-1.3-e2`` and ``trial-1.3-e4``), and
the slave's port nets then overflowed the global route at the gap's mouth in
channel S (532 edges in ``trial-1.3-b``) and in the halo between bank 3 and
the window memory. With every ``hclk`` register held in the whole gap
(``trial-1.3-c``) or its lower 80% (``trial-1.3-d``) the gap itself
overflowed, mostly on its vertical edges (369 of 494 edges in
``trial-1.3-d``). Its lower half alone could not hold all ``hclk`` registers
(8,096 um2 of cells for 7,185 um2 of rows). With the slave's registers alone
in the lower half, the last global route left 2 edges over capacity in each
revision, just above the region and one or two tracks over (run
``trial-1.3-f``), and 3 (base) and 11 (mitigation) in the final layout of run
``layout-1.3``, one to three tracks over.

Every wire between the slave and the core climbs the gap above the slave's
region, which is 37.2 um wide at one lane. At one lane, global placement holds
the rest of the gap to half the placement density (``bus_gap_density``), as
it does the north gaps, and lifts the cap before legalization. Filled like the
channels, its cells overfilled the halos beside them at the region's top (22
edges in the mitigation revision of run ``layout-2.2a``). The two-lane gaps
are 76 um wide and keep the plain density.

Scan
----

Every flip-flop is swapped for its scan twin after the macros are placed and
before the power grid is built, under the same instance name. After global
placement each flop is assigned to the chain of its clock, found by tracing
its clock pin through buffers and clock gates to ``clk`` or ``hclk``. Within a
domain the flops are ordered in bands 60 um tall, alternately west to east and
east to west, and cut into chains of equal length. A chain never ends on a
synchronizer's first stage or on a flop that takes its data from the other
clock. ``scan_en`` reaches every flop's ``SCE`` through a buffer tree. An AND
gate (``scan_out_gate_N``) from each chain's last flop replaces the tie on its
``scan_out``, with ``scan_en`` on its other input, so that the output stays
low outside shift. The floorplan check and the scan shift simulation of
``make signoff`` hold every level to that. The stitched netlist is ``place/rce.v`` in the build folder. With
``scan_en`` held low, the equivalence check (``make equivalence``) proved it
equal to the RTL for the first placement below.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 6
     - ``clk``
     - 612 or 613
   * - 7
     - ``hclk``
     - 127

Spare cells
-----------

Both revisions carry groups of spare cells, so that a functional change after
the base layers are fixed (a wrong condition or enable, a missing term on a
status, interrupt or control path, an inverted polarity or one more state
bit) can be made in metal alone. Every group holds the same 14 cells in three
rows, with the flop in the lowest row. The widest row is the flop, 16.80 um.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - area (um2)
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 9.07
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 14.52
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 14.52
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 10.89
   * - ``tielo``
     - ``sg13g2_tielo``
     - 3
     - 21.77
   * - group
     -
     - 14
     - 170.55

The flop is the scan flop with asynchronous reset that the scan swap gives
most registers (4,322 of the base revision's 4,415), so a new state bit has
the timing of its neighbours.

Names
~~~~~

Each spare cell is named ``spare_GROUP_KIND_INDEX``, where ``GROUP`` is the
code of its area with a two-digit number, ``KIND`` is the kind in the table
above and ``INDEX`` counts from 1 within the group (``spare_cs03_nand2_2``).
The net of each tie is the tie's name with ``_net`` appended. The codes are
given with the areas below. Names and codes follow from the settings
``spare_prefix``, ``spare_masters``, ``spare_rows`` and ``spare_areas`` in
``flow/config.tcl``.

Reach and count
~~~~~~~~~~~~~~~

Every logic cell lies within a reach D (Manhattan distance to the centre of a
group) of a group, except the cells in the soft-blocked pocket above the
parameter memory, where no group may stand. D is 250 um in both revisions,
which gives 24 groups of 336 cells, about 1% of the base revision's 34,000
cells.

Each area is a box in core coordinates. It gets the fewest groups on an even
grid of columns and rows for which a group at the centre of each grid cell
reaches the cell's corners, that is w / (2 nx) + h / (2 ny) <= D - s for a box
of width w and height h. Of grids with equally few groups, the one with the
shortest reach is taken. The allowance s is a quarter of the strap pitch
(18.9 um), which is how far a group may move to stand between two TopMetal1
straps. The channels are taken as the rows between the bank halos, and the
gaps as the rows between the halos of their two banks.

.. list-table::
   :header-rows: 1

   * - code
     - area
     - box (um)
     - flop clock
     - groups at D = 250 um
   * - ``ad``
     - beside the ADC port-register strip, on its inner side
     - 40.00 x 111.39
     - ``clk``
     - 1
   * - ``cs``
     - channel S, the whole width
     - 2,210.88 x 111.39
     - ``clk``
     - 7, pitch 315.8
   * - ``lc``
     - logic core
     - 660.58 x 385.37
     - ``clk``
     - 3 x 2, pitch 220.2 x 192.7
   * - ``cn``
     - channel N, from the west edge to the pocket
     - 1,426.08 x 115.17
     - ``clk``
     - 5, pitch 285.2
   * - ``gs``
     - the south gaps: 01 holds the bus pins and the AHB slave, 02 the scan pins
     - 36.75 (01) and 37.23 (02) x 385.37
     - ``hclk`` (01), ``clk`` (02)
     - 1 each
   * - ``gn``
     - the north gaps, 01 west and 02 east
     - 36.75 (01) and 37.23 (02) x 385.56
     - ``clk``
     - 1 each
   * - ``mp``
     - beside the map port-register strip, on its inner side
     - 40.00 x 111.39
     - ``clk``
     - 1
   * - total
     -
     -
     -
     - 24 groups, 336 cells

The mitigation revision first carried 13 groups at D = 450 um, because with
more it ended over its utilization cap. Power recovery after the clock tree
(back-end document) took out about 4,000 um2 of the slew repair's buffers,
and the mitigation revision now carries the same 24 groups (runs/, spare
cells record).

Places
~~~~~~

The groups are made at the end of the floorplan stage (``flow/spares.tcl``),
after the power grid and before global placement, and are placed FIXED.
Each group starts from the centre of its grid cell and goes to the nearest
spot on the site and row grid whose three rows lie in placement rows inside
the area's box and clear of the TopMetal1 straps and of the other groups. The
straps are read from the database. In the east gaps the straps leave no
window as wide as the flop, so groups ``gs02`` and ``gn02`` stand under a
strap, as other cells do. As the rows are cut around the macros, no group
stands in a halo, and no area reaches into the pocket. The port groups stand
59.5 um (ADC) and 51.4 um (map) from the core's west and east edges, and the
bus-pin group 185 um above its south edge, so no group stands in front of a
pin.

The lower-left corners of the groups in core coordinates are the same in both
revisions (``floorplan/spares.txt`` of run ``layout-1.3``):

.. list-table::
   :header-rows: 1

   * - group
     - x, y (um)
   * - ``ad01``
     - 59.52, 453.60
   * - ``cs01`` to ``cs07``
     - x 149.76, 475.20, 781.44, 1,097.28, 1,420.32, 1,728.96, 2,042.40, y 453.60
   * - ``lc01`` to ``lc03``
     - x 946.08, 1,166.40, 1,386.24, y 627.48
   * - ``lc04`` to ``lc06``
     - x 946.08, 1,166.40, 1,386.24, y 820.26
   * - ``cn01`` to ``cn05``
     - x 135.36, 417.12, 704.64, 984.00, 1,274.88, y 994.14
   * - ``gs01``, ``gs02``
     - 705.60 and 1,477.92, 185.22
   * - ``gn01``, ``gn02``
     - 705.60 and 1,477.92, 1,266.30
   * - ``mp01``
     - 2,142.72, 453.60

Tie-offs and clocks
~~~~~~~~~~~~~~~~~~~

Every input of a group is tied low through the group's own three
``sg13g2_tielo`` cells, eight pins on each, which is the fanout limit of the
kit's Liberty. The flop's ``D``, ``SCD`` and ``SCE`` are tied low, and so is
its ``RESET_B``. The flop is then held in reset and its ``Q`` is low from
power-up without a clock edge, so four-state simulation and the power
workload see a constant. A change that uses the flop must connect
``RESET_B`` to its domain's reset in any case. Outputs are left open.

The flop's ``CLK`` is on the clock of its area: ``hclk`` in the bus-pin gap
and ``clk`` everywhere else. The flops are sinks of the clock trees from the
start, so one more state bit needs no change of the tree. The tree builder
accepted the spare flops with their dont_touch set, so it is never lifted.
With these choices every sign-off check passes without an entry for the
spares (runs/, spare cells record).

Every input of a spare cell is routed to its tie, so the router has reached
each input pin once. The outputs are open, and those of three groups, two of
them under a strap, were routed in a trial (runs/, spare cells record).

Handling through the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare cell and every tie net is dont_touch, so no repair, buffering or
sizing changes them, and the flag is kept in the database. Scan stitching
skips the ``spare_`` names, so the spare flops join no chain and the chain
lengths are those without spares. The reset branches of the clock-tree stage
skip them too. The floorplan stage writes each spare cell's master, place,
orientation, status, flag and the nets of all its pins but ``CLK`` to
``floorplan/spares.txt`` in the build folder. Each later stage, from global
placement to the final database, compares the database with that list before
it writes its own, and fails on any difference.

The floorplan check (``make check-floorplan``) holds the count of groups that
the settings derive, each group's cells and masters, every cell FIXED and
inside its area, each input on a tie of its own group with at most eight pins
on a tie, open outputs, each flop on its area's clock, and every logic cell
outside the soft blockages within D of a group's centre. It fails on a placed
design without group ``gs01`` (``tests/test_check_floorplan.py``).

For a metal-only change that uses spare cells, the check takes the change's
patch file (``--used-spares``, once for each file). The flow passes none,
because every level is laid out from the RTL. A patch names each spare cell
it takes on a ``use`` line and moves pins with ``cut``, ``join`` and ``new``
lines. A listed cell must carry the nets that the patch puts on its pins,
keep its other inputs on its tie and drive a load from every output. A listed
cell that is still fully tied fails, and so does a connected cell that no
patch lists, because every other spare is held to the rules above. The free
cells must number the settings' count less the listed cells, and every logic
cell outside the soft blockages must lie within D of a group that still has a
free cell other than a tie. For each cell kind the check also prints the
farthest logic cell from a free spare of that kind, which is not held to a
limit. A DEF carries no dont_touch flag, so the check cannot tell whether a
patch lifted it.

The tests of the patch rules run on a layout of group ``cs03`` alone
(``tests/cases/spares_tied.def``), with the patch in
``tests/cases/spares_patch.txt`` applied to it by the test.

Routed layouts
~~~~~~~~~~~~~~

The check also runs on a routed DEF, and ``make signoff`` runs it on the
final layout of every level. The fill cells of the settings' filler list and
any decap cells are left out of the utilization and the region densities. A
layout with wired nets is held to the band of the flow's targets report, the
target within 0.5 points in the base and from 0.5 points under the target to
the cap in the mitigation revision. A placed base layout must lie between 3
points under the target and 2 points over it, because the clock tree, the port
buffers and the hold and repair buffers are still to come. With a subtree for
each of the 52 clock gates they add 2.2 points in release 1.3's base revision. The scan chains, the scan enable tree, the
gating of ``scan_out`` and the port registers are traced through buffers,
delay cells and pairs of inverters. A path through an odd number of
inverters fails, and a port register may stand behind at most three such
cells. The tests add fill cells, wiring and such cells to the placed layout
and see each rule fail on a wrong one.

Scan capture runs through the clock gates' enables, so ``scan_en`` must reach
the ``SCE`` pin of every scan flop and of every clock gate, and ``scan_mode``
must reach no pin of a clock gate. An ``SCE`` pin of any other cell on the
``scan_en`` tree fails, and every ``scan_out`` must be gated by ``scan_en``.
Placed and routed layouts are held to the same rule. Release 2.0's final DEF
of the base revision fails with both gate misses, for all 52 gates, and with
eight scan-out misses. The unit tests run on a layout of eight one-flop chains
and two gates (``tests/cases/scan_gates.def``), with and without its wire, and
on the placed layout, as it is, made routed, and with its gates moved to
``scan_mode``.

The region density limit is the placer's, for routability, and is held on a
placed layout only. On a routed layout the densities are printed, and the
router's result and sign-off's routing check judge the regions instead. On
the final layouts of release 1.1 (run ``release-1.1``) the check finds every
chain at its placed length, the scan enable tree and every port register, and
the utilization of 51.4% (base) and 55.6% (mitigation) is within its band.
Three region densities are over the placement limit there, with no routing
violation. The port buffers of the bus pins (1,350 um2) and the clock and
reset trees fill the south-west gap, and the clock tree adds about 1,900 um2
to channel N west in the mitigation revision.

.. list-table::
   :header-rows: 1

   * - region
     - revision
     - placed
     - final
   * - gap south-west
     - base
     - 70.5%
     - 83.5%
   * - gap south-west
     - mitigation
     - 76.4%
     - 89.1%
   * - channel N west
     - mitigation
     - 79.7%
     - 80.6%

On the final layouts of release 1.3 (run ``layout-1.3``) the check passes in
both revisions with a utilization of 51.1% (base) and 55.8% (mitigation). No
region of the base revision is over the placement limit, the highest being
channel S east at 78.9%. Four regions of the mitigation revision are over it
(channel S west, centre and east at 80.4%, 80.4% and 86.2%, and the
south-east gap at 83.3%), with no router violation.

.. list-table::
   :header-rows: 1

   * - region
     - revision
     - placed
     - final
   * - channel S centre
     - mitigation
     - 78.5%
     - 81.0%
   * - channel S east
     - mitigation
     - 77.7%
     - 86.0%
   * - gap south-east
     - mitigation
     - 75.3%
     - 81.9%

Use in an ECO
~~~~~~~~~~~~~

An ECO script finds the groups by name (``get_cells spare_*_flop_1`` lists
the flops, ``get_cells spare_cs03_*`` one group) and takes the group whose
centre is nearest the pins that the spare will drive. The database refuses to
connect a pin of a dont_touch cell, so the script first lifts dont_touch from
the spare cells it uses, and from their tie nets while it disconnects the
inputs that the change needs. The other inputs stay on the tie. The spare
cells are fixed, so only the changed nets need new wires. The floorplan
check then takes the change's patch file (Handling through the flow, above).

Release 1.2's metal-only change of the base revision worked this way (run
record Metal-only change of the base revision, release 1.2). It used
``spare_cs03_mux2_1``, ``spare_cs03_inv_1`` and ``spare_lc01_mux2_1``, which
left 333 free cells in 24 groups. No later release has used a spare, and all
336 cells are free.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Each revision carries 24 groups, 336 cells and 4,093 um2 of spares. In run
``spares`` (base) the base revision grew by 6,423 um2 with them, 2,330 um2
more than their own area, because the spares change the placement that the
repairs start from. The release figures of utilization, with the planned
reset tree and the hold and power recovery changes, are in the release 1.1
record in runs/. The floorplan check of those layouts finds the farthest
logic cell 217.7 um (base) and 218.7 um (mitigation) from a group, and 600
and 639 cells in the pocket, up to 692.9 and 691.0 um away. On the final
layouts of run ``layout-1.3`` it finds the farthest logic cell 212.3 um (base)
and 215.2 um (mitigation) from a group, and 659 and 642 cells in the pocket,
up to 688.0 um away. The farthest logic cell from a free spare of one kind is
224.5 um away at most (``nand2``, mitigation).

First placement
---------------

The figures below are from the first placement, in the plan's outline of
2,300.64 by 1,519.56 um and on the two-lane base netlist of 38,889 cells and
5,029 registers from synthesis, and from ``make check-floorplan`` on its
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

At two lanes the cell area at placement was already above the utilization
target, before the clock tree and timing repair. One lane was chosen after
this placement (see runs/), and the outline was then sized from the routed
one-lane netlist.

Outline sizing
--------------

At the first full pass, in the plan's outline, the routed one-lane base
netlist held 542,821 um2 of standard cells, with scan, clock tree, port and
repair buffers and without fill (run ``full`` in runs/). The target of 51.5%
then asks for 1,054,021 um2 of core less macros, and with the macros'
2,213,316 um2 for a core of 3,267,337 um2, which at 3:2 is about 2,214 by
1,476 um. The width follows from the banks and two south gaps, and the
height from the banks and two channels, in whole sites and rows.

With 391 rows (channels of 160.94 um) the routed base came to 51.8% (run
``rows-391`` in runs/), which left the mitigation revision's estimate at
56.1%, over its cap. The estimate took the mitigation unit synthesized alone
(2,162 cells, 30,243 um2), grown by the base netlist's own factor from
synthesis to routing (1.27), and about 7,400 um2 for its changes to ingest,
registers and crossbar. The outline was therefore given 392 rows, where the
base came to 51.2% (run ``rows-392``).

With the parameter memory one row above bank 4 (see Macros), the routed base
holds 548,996 um2, 51.5% of the core less the macros, and the routed
mitigation revision 593,831 um2, 55.7% (runs ``param-row`` and
``mitigation-row`` in runs/). The ECO round that now runs on every layout
adds hold buffers. With the closure changes (gap caps, the Metal5 keep-out
over the window memory and the reset branches), the routed revisions hold
546,318 um2 (51.2%) and 591,917 um2 (55.5%), under the cap of 56% by
5,572 um2 (runs ``signoff-base-closure`` and ``signoff-mitigation-closure``). In release 1.1, with the spare
groups, the planned reset tree, fewer hold buffers and power recovery after
the tree, they hold 547,943 um2 (51.4%) and 592,801 um2 (55.6%), 4,688 um2
under the cap (run ``release-1.1``). The integration cost more than estimated (9,077
um2 at synthesis), and the two revisions differ by about 45,000 um2 routed.
Three ways to recover about 3,800 um2 were known if the mitigation revision
grew: clock gating of the unit's per-channel limit registers, a 6-bit
threshold, and sharing the address register that the ingest and the unit
both hold. The first is part of release 1.3's clock gating.

Release 1.3
~~~~~~~~~~~

Release 1.3 clocks most registers through clock gates instead of enable
multiplexers (specification, section Clock gating). At synthesis, macros
included, the base revision fell from 2,641,088.9 to 2,604,811.9 um2
(36,277 um2, and from 27,265 to 22,900 cells) and the mitigation revision
from 2,678,258.9 to 2,641,962.9 um2 (36,296 um2). The outline was therefore
derived again from the base revision's routed area, as at the first full
pass.

In release 1.2's outline the gated base revision held 524,151 um2 routed,
49.1% of the core less the macros (run ``trial-1.3-a``). The target of 51.5%
then asks for 1,017,769 um2 of core less macros, and with the macros'
2,213,316 um2 (their footprints, the sign-off figure ``macro_area_um2``) for a
core of about 3,231,000 um2. At the width of three banks and two pin gaps of
38.64 um (2,213.76 um) that is about 1,459.5 um high, between 386 and 387
rows.

The routed cell area moves by several thousand um2 from one run to the next,
between 521,386 and 530,088 um2 in the base revision and between 561,894 and
570,859 um2 in the mitigation revision over the runs of release 1.3. At 386 rows the
mitigation revision can pass its cap (56.1% in ``trial-1.3-e2``), and at 387
rows with pin gaps of 38.64 um the base revision can fall under its band
(50.95% in ``trial-1.3-c``). Both pin gaps were therefore narrowed by three
sites (1.44 um) to 37.20 um, which puts the core area about half a row between
the two. Pin sides, macro arrangement and grid are those of release 1.2, and
the same scripts place them.

The trial runs, each ``make final`` from synthesis, are recorded in the power
record of release 1.3 in runs/ (section Placement and routing trials). In run
``layout-1.3``, the final layout, the routed base revision holds 521,800 um2
(51.1%) and the mitigation revision 569,466 um2 (55.8%), 2,234 um2 under the
cap. Power recovery after the clock tree (``trial-1.3-e5``) is described in the
back-end document (Clock trees).

Two-lane derivative
-------------------

The two-lane derivative (levels ``rce-dual-base`` and ``rce-dual-mitigation``)
keeps the arrangement of the one-lane engine: the same ten macros in the same
three strips and orientations, the same pin edges, layers and grid rules, and
the same scripts, which take the derivative's sizes from ``flow/config.tcl``
when ``VARIANT`` is ``dual-base`` or ``dual-mitigation``. Both dual revisions
share one outline, one set of pin positions and one grid. This section was
written as the plan before any script, read against the data flow (design
review, rows D1 to D7), and then corrected where the review and the first
placements showed a fault. Each correction is stated where it applies.

Data flow
~~~~~~~~~

Samples enter on the west edge, at the west end of channel S. The ingest
writes them through the crossbar into the banks, one per cycle. During the
passes each lane reads one bank a cycle through its read multiplexer, and
writes one result a cycle back to another bank. Every bank's output register
and write multiplexer stand at its pins, so the crossbar is split: its write
side lies along the channels at the banks, and its read side lies with the
lanes. Magnitudes of the last pass leave through the map buffer on the east
edge, at the east end of channel S, and pass the statistics on the way. The
parameter memory feeds the sequencer, and the window memory feeds both lanes
with one word a cycle.

Two lanes double the lane logic and add a source to every bank's write
multiplexer. At the pins a bank takes 172 nets at two lanes against 129 at
one (three write sources of a select, a 10-bit row and 32 data bits each, and
the read enable, row and data). The write sources are buses that every bank
shares, so a cut line across a channel carries each of them once. The second
lane adds about 61 nets to the 398 that cross the busiest cut of channel S in
release 1.4's base layout, 15% more (design review, row D7; the plan first
assumed 50%).

Unit placement
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - how it is held there
   * - lanes (``g_lane[0]``, ``g_lane[1]``)
     - one lane in the logic core, the other in channel N west around the
       window memory's north end
     - timing-driven placement (see below)
   * - crossbar read side, issue and scoreboard, address generators,
       sequencer
     - logic core, between the lanes
     - timing-driven placement
   * - bank output registers and write multiplexers (``g_bank``)
     - at each bank's pins along its channel
     - timing-driven placement, which the read path's 1.5 ns after the
       macro's clock-to-output holds there
   * - window memory
     - turned against bank 3's pinless east side, pins facing the logic
       core, as in the one-lane engine, with its south end level with bank
       3's south face (it is 31.3 um taller than the bank)
     - fixed
   * - ingest and the mitigation unit
     - channel S west, against bank 3's pinless south face, next to the ADC
       register strip
     - a region during global placement, cut back from its east end to hold
       its cells at 65%
   * - map buffer
     - channel S east and the south-east gap, at the map pins
     - the map register strip and timing-driven placement
   * - statistics
     - channel S, west or centre
     - timing-driven placement
   * - AHB slave and every ``hclk`` register
     - lower half of the bus-pin gap between banks 5 and 6
     - a region, with each register's clock traced through buffers and
       clock gates to ``hclk``, and the port buffers of the pins under it

The plan held each lane to one half of the logic core and the channel centre
beside it, by a placement region over its registers. A region keeps every
cell outside its group out of its box once the legalizer has run, and the
netlist names no combinational cell after its unit (row D1). The lane groups
were therefore made of each lane's registers and clock gates and every cell
in their input cones that no other unit's cone shares, found back to other
registers, macros, ports and ties (10,160 cells and 132,903 um2 a lane in the
dual base). Held so, the lanes took the logic core and both channel centres,
and all the wiring between the west banks and the centre had only channel N
past the window memory's north end. The placements' global routes overflowed
there by 10 to 62 gcell edges in the dual base and by 795 and 1,261 in the
dual mitigation revision once the ingest region was added, and a seam region
for the issue logic between the lanes made it worse (9,712 edges in the dual
base, 3,881 in the dual mitigation revision). Placed freely, the lanes take
the logic core and channel N west, on both sides of the window memory, and
the global routes end with 1 to 5 edges over (runs ``dual-placement`` in
runs/). The lane and seam regions
are therefore not used, and stay in ``flow/config.tcl`` for the trials.

The ingest and the mitigation unit do keep a region. Without it the
placement of the dual mitigation revision split the running mean from the
ingest across bank 3, and setup missed by 1.9 ns at placement. The region
holds for global placement alone, like the cap on the dead-end gaps, so
that the buffers that the tree and the repairs add later are not pushed out.
The statistics were planned for channel S east with the map buffer, which
holds only about two thirds of the two units (row D2). The sequencer's
planned place at the parameter memory's pins has no rows (row D3). Both are
left to the placer, and ``make unit-places`` reports where every unit's
registers stand.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The channels' wiring does not set their height. In release 1.4's base layout
the busiest cut of channel S carries 398 nets on Metal3 and Metal5 (232 and
166), counted by ``flow/channel_demand.py``. With the second lane's 61 nets it
needs about 459. The global router keeps 70% of Metal3 and 80% of Metal5, so
a channel of 129 um would carry them. The channels hold rows as well, for the
pin logic of the banks and for the units that cannot stand in the logic core,
and the gaps between bank columns are dead ends in the north and pin gaps in
the south. The outline's added area is therefore given mostly to the
channels, at 195 um each, and the width is what the cell area leaves.

The cell area is estimated from synthesis at the head. The two-lane base
netlist holds 526,655 um2 of standard cells, and release 1.4's base grew by
1.343 from synthesis to its routed layout (391,496 to 525,690 um2). That gives
about 707,200 um2 routed, which at 51.5% asks for 1,373,200 um2 of core less
the macros, and a core of about 3,586,500 um2 with the macros' 2,213,316 um2.
With channels of 195 um the core is 1,549.8 um tall (410 rows), its width is
then 2,319.84 um, and each gap between bank columns is 131.6 um between the
bank edges (91.6 um between their halos). The die is 2,329.44 by 1,557.36 um,
1.50 times as wide as it is tall. The logic core is 769.5 um wide, 109 um
wider than in the one-lane engine. The two-lane mitigation netlist holds
564,490 um2 at synthesis, which grown by the one-lane mitigation factor
(1.333) gives an estimated 54.8% in the same outline, under the cap of 56%.

The first full pass uses this outline. Its routed base area then sets the
outline again at 51.5%, keeping the channel heights and taking the width from
the area (see Outline of the two-lane derivative below).

Pins
~~~~

The pins keep their edges by the same rules: ADC pins at the west end of
channel S, map pins at its east end, the bus, interrupt, clock and reset pins
in the gap between banks 5 and 6, and the scan pins in the gap between banks
6 and 7. The ADC and map pins, and the strips that hold their registers, keep
to the middle 100 um of channel S. Over the channel's full 157 um between the
halos, one ADC register was placed 156 um from its pin, beyond the floorplan
check's reach of 150 um. The wider gaps give the 95 bus pins 76.0 um between
the halos in the derived outline, against 37.2 um in the one-lane engine. The pin placer placed them in
the first floorplan of the dual base revision, and both dual revisions take
these positions from ``flow/pin_positions-dual.tcl``. A port buffer whose
pin lies under a placement region joins that region's group, so that the
legalizer keeps it at its pin. In the first clock-tree run without this, the
buffer of ``rst_n`` was pushed out of the bus slave's region, and the repair
put a buffer between it and its pin.

Clock plan
~~~~~~~~~~

The ``clk`` tree is built as in release 1.4. Its root buffer stands at the
die's centre, in the logic core, and the tree builder makes the tree below it
without a skew bound. Every clock net above the leaf buffers is routed on
Metal3 and Metal4, which the macros block, so no such net crosses a macro.
In release 1.4 a net that drove a clock gate as well as buffers counted as a
leaf and could use Metal5 (review row C2). In the dual revisions every clock
gate on such a net gets a buffer of its own beside it after the tree is built,
so every net above the leaves drives buffers only and keeps to Metal3 and
Metal4. The buffer takes its clock from the net one stage above the one that
drove the gate, so that its own stage does not make the gated registers late
(Clock tree of the two-lane die, below). In every level the router holds
each gate's output net, a net that drives gates alone and a net that drives
gates and tree buffers to Metal3 and Metal4, where the place-and-route tool
can hold a net to layers. At one lane, where gates share nets with tree
buffers, a net to three map buffer gates and a tree buffer took Metal5 over
bank 7 without it (run ``record-2.3``). The memory clocks hang from an early tap beside the root, with one
buffer in each channel and one at each macro's pins, so read data keep their
useful skew.

The ``hclk`` tree stays in the bus-pin gap. In release 1.4's base revision it
reached 16 event synchronizer flops of the bus bridge up to 400 um away
(review row C6). In the dual revisions every register whose clock pin traces
back to ``hclk`` through buffers and clock gates, the bridge's held fields
behind their gate included (row D5), joins the slave's region in the lower
half of the gap (128 registers in the dual base).

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid follows the one-lane rules unchanged: Metal1 rails, TopMetal1 straps
over the whole block at the same width and pitch, and Metal5 straps over each
SRAM. The feed points for the static IR drop are the crossings with the SoC's
TopMetal2 straps as the integration notes give them. They are written for the
dual outline into ``signoff/power_sources-dual.toml`` by ``make
power-sources`` (240 ``VDD`` and 217 ``VSS`` points, row D6). The spare groups
follow the same rules. The plan counted 30 groups of 14 cells (420) in the
estimated outline. The derived outline, with narrower gaps, takes 25 groups
(350 cells), and every logic cell outside the parameter memory's pocket lies
within 230 um of one in both dual revisions (``make check-floorplan``, runs
``dual-pass-c`` and ``dual-pass-d``), under the reach of 250 um.

Global route at the macro corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass left the dual base's last global route 8 gcell edges one
track over, at the window memory's south-west and south-east corners and
beside the parameter memory's west end (runs/, overflow record). Channel S's
nets to the logic core, the bridge's nets from the bus-pin gap and the window
memory's own nets all turn north at the window memory's south-east corner,
where the memory, centred on bank 3, stood 18.9 um into channel S. Its south
end is now level with bank 3's south face, so it stands 31.3 um into channel
N, beside bank 3's pin logic. The north-east gap's mouth lies over the
parameter memory's west end, round which every net of that memory reaches the
core, so global placement holds that gap to 30% density and the north-west
gap to 50% as before. Both revisions then routed without overflow, until the
clock-tree changes moved the routes again (runs/, clock tree record: 0 or 1
edges in the later trials).

Judging the floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan is judged at placement and at global route, before any
detailed routing, by the density of each region against the floorplan
check's bound, the global route's overflow, the unit places, and placed
setup at the slow corner with scan flops, clock gates, 5% OCV and the
uncertainty, which must lie within 5% of the period (a worst slack of -0.5 ns
or better). The congestion map and the layout picture are kept in runs/.

Outline of the two-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass of both dual revisions ran in the estimated outline
(core 2,319.84 by 1,549.80 um). Its routed and repaired base revision held
686,687 um2 of standard cells, 49.7% of the core less the macros, and the
mitigation revision 728,418 um2, 52.7% (run ``dual-pass-a`` in runs/). The
synthesis estimate of 707,200 um2 was 3% high.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value (um)
   * - core less macros
     - 686,687 um2 / 0.515
     - 1,333,373 um2
   * - core
     - with the macros' 2,213,316 um2
     - 3,546,689 um2
   * - core height
     - the plan's channels, 3 x 385.37 + 2 x 195, up to whole rows
     - 1,549.80 (410 rows)
   * - core width
     - 3 x 685.49 + 2 x (76.0 + 2 x 20), up to whole sites
     - 2,288.64 (4,768 sites)
   * - die
     - core with 4.80 um at the sides and 3.78 um at the top and bottom
     - 2,298.24 x 1,557.36 (3.58 mm2)
   * - gaps between bank columns
     - middle bank on the site at or west of the core's centre
     - 115.87 (76.0 between the halos)
   * - logic core
     - middle strip between the window memory's halo and bank 4's halo
     - 738.34 x 385.37

The die is 1.48 times as wide as it is tall. Its core is 3,546,934 um2, of
which 1,333,618 um2 lie outside the macros. In this outline the routed base
revision holds 682,292 um2 (51.2%) and the mitigation revision 728,922 um2
(54.7%, 17,900 um2 under the cap), with no global-route overflow in either
(run ``dual-pass-b``). The dual revisions' floorplan check holds the routed
base revision to 51.0 to 52.0% and the mitigation revision to the cap.

Clock tree of the two-lane die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass built both trees as release 1.4 does (Clock plan above).
At sign-off (run ``dual-pass-c``) the ``clk`` register skew is 0.314 ns in
the dual base and 0.281 ns in the dual mitigation revision, and the
port-register skew 0.130 and 0.174 ns, against 0.181 / 0.174 and 0.065 /
0.044 ns in release 1.4. The aims are a ``clk`` register skew of at most
0.20 ns and a port-register skew of at most 0.10 ns in both modes, with no
more ``clk`` tree and gate power than the first pass (4.896 / 5.382 mW,
``make power-breakdown``). The register skew is sign-off's one figure
``clock_skew_ns``, and the port-register skew its ``port_skew`` items, which
are given for each mode, corner and clock. The early memory clocks, the trunks off Metal5 and
the ``hclk`` registers in the bus-pin gap are kept.

Diagnosis
^^^^^^^^^

The arrivals below are those of ``make clock-arrivals`` on the routed layouts
of ``dual-pass-c`` (slow corner, extracted parasitics), grouped by the clock
gate that each register lies behind.

In the dual base the 4,930 ``clk`` registers arrive from 1.786 to 2.094 ns.
The earliest are bank 2's read-data registers in the north-east gap and
channel N east, behind bank 2's output gate. Ten cells stand between them and
the port: the builder's buffer at the ``clk`` pin and one more on the way up
the bus-pin gap, the root at the die's centre, two branch buffers up the east
side of the logic core, a leaf buffer beside the gate, the gate, and the
gate's own subtree of three levels. The latest are pipeline registers of
lane 1 in channel S west, behind lane 1's gate in channel N west. Eleven
cells stand between them and the port: the same three at the top, a branch
buffer in channel S, a ``sg13g2_buf_4`` that drives the gate alone, the gate,
and five levels below it, the fourth of which drives 190 fF of wire from
channel N past bank 3 down to the leaf buffer in channel S.

Within the group behind one gate the registers lie within 0.02 to 0.11 ns of
each other. The skew lies between the groups:

.. list-table::
   :header-rows: 1

   * - group
     - dual base: count, mean arrival (ns)
     - dual mitigation: count, mean arrival (ns)
   * - gates with a buffer of their own
     - 16, 1.980 to 2.074
     - 29, 2.007 to 2.099
   * - other gates
     - 35, 1.810 to 1.911
     - 26, 1.876 to 1.939
   * - ungated registers
     - 1,157, 1.793 to 1.954 (single registers)
     - 1,373, 1.818 to 1.968 (single registers)

The late groups are exactly the gates that got a buffer of their own after
the tree was built (17 in the dual base and 30 in the dual mitigation
revision, one of them on ``hclk``). That buffer keeps a net that also drives
tree buffers free of the gate, so that the net stays off Metal5. It adds one
stage, 0.13 to 0.19 ns, to every register behind the gate, and the builder,
which balances branches behind gates against the rest of the tree, never saw
it. The ``hclk`` tree shows the same fault. In the dual base its 85 ungated
registers arrive at 0.759 to 0.822 ns and the bridge's 43 held-field registers
behind their buffered gate at 0.983 to 0.994 ns. The port-register skew of
0.130 ns is that of ``u_bridge.held_write_data[28]`` against the ``hclk``
mean. In the dual mitigation revision the held group is 0.25 ns after the
ungated registers, with 88 fF of wire on its path against 52 fF, so part of
it is wire. On ``clk`` the port registers miss the aim too. In the dual base
``u_map.map_valid`` is 0.122 ns early against the mean in both modes. In the
dual mitigation revision ``u_ingest.sample_data[4]`` is 0.121 ns early in
``func``, and in ``shift`` ``u_map.beat_magnitude1[9]``, behind the buffered
beat gate, is 0.136 ns late. Bringing the buffered groups back to the others
leaves about 0.07 ns on these registers, which the ``port_skew`` items of
both modes show.

Plan
^^^^

The fix is to let the builder see every stage that it has to balance.

1. The tree is built, each clock gate that landed on a net driving tree
   buffers gets its buffer, held with ``set_dont_touch``, and the tree is
   built again, so that the builder balances the branches behind these
   buffers against the rest. A gate that lands on a trunk net in the new
   tree gets its buffer in turn, up to three builds. Only the gates that need
   a buffer get one, because each buffer above a gate toggles every cycle
   (about 2 to 4 uW at 100 MHz, estimate from the typical Liberty), and the
   power aim leaves no room for one on each of the 52 gates of the dual base.
2. If gates still land on trunk nets after three builds, or the skew misses,
   every gate gets its buffer before the first build, and the power is
   measured against the aim.
3. A skew bound for the builder is not used. In release 1.4 it raised the
   clock power by 7%, and a bound of 0.15 ns gave the same tree as one of
   0.08 ns, so no milder bound exists. If the first two attempts miss an aim,
   the best tree is kept and the miss is listed with its cause.

The tool's command that evens out a standing tree is not used before the
memory clocks are hung on, because it keeps a tree built without a skew bound
as it is (review row C7).

Outcome
^^^^^^^

Step 1 did not converge: each build hung other gates on trunk nets, and the
last build's buffers were again unbalanced. Step 2 met both skew aims but
raised the clock power by 23% and the workload power by about 3%, over the
bound of 2% (runs/, two-lane clock tree record). A third form, written after
these trials, keeps the gate buffers after the tree as in the first pass but
feeds each from the net one stage up, ahead of the tree buffer that drove the
gate, which takes out the unbalanced stage with no new cells (run
``clock-c4``: ``clk`` skew 0.198 / 0.201 ns on the flow's extraction). Where
that net already drives eight loads, the fanout limit, the buffer takes the
nearest net of the same depth with room instead (runs of release 2.2, layout
record). A tree buffer whose net takes such gate buffers was sized by the
builder for its own loads, so it is made the largest clock buffer
(``sg13g2_buf_16``). Left as a ``sg13g2_buf_4`` with six gate buffers up to
880 um away, one put map buffer entries 0.39 ns late in the dual mitigation
revision (runs of release 2.3, layout record). In
that run three nets took Metal5, two that drive only clock gates and one gate
output, so each gate's output net and every net that drives gates alone are
now held to Metal3 and Metal4 for the router (run ``clock-c9``, 0.201 / 0.204
ns, no ``clk`` net above the leaves on Metal5). At sign-off in release 2.0
the ``clk`` register skew is 0.192 / 0.194 ns and the port-register skew
0.098 / 0.084 ns, both within their aims. The ``clk`` tree and gates take
4.963 / 5.642 mW, 1.4% and 4.8% over the first pass, so the power aim is
missed. The feeding from one stage up adds no cell, and the dual mitigation
revision's tree holds 118 more clock cells with the placement of the
overflow fix.

Each attempt runs the flow to the final layout in a build of its own, and is
judged on the extracted layout by ``make utilization-skew`` and ``make
clock-arrivals``, not on the builder's own figure, which read 0.06 ns low in
the first pass (row C8). It is also judged by ``make clock-crossings``, and by
sign-off's clock and power items before the full sign-off. One review read
this plan before the first trial (design review, rows C7 to C13).
