Clock tree, routing and hand-off
================================

The layout flow continues from the placed database with four stages of its
own, each a script under ``flow/`` with its database in the build folder:
``cts``, ``route``, ``eco`` and ``final``. A fifth target, ``views``, writes
the hand-off views from the final database. Every stage after placement times
the design in both modes at several corners, and every setting named below
stands in ``flow/config.tcl`` under the stage that uses it.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - writes (under ``build/rce-$(VARIANT)``)
   * - ``make cts``
     - ``place/rce.odb``
     - ``cts/rce.odb``, ``figures.txt``, path reports
   * - ``make route``
     - ``cts/rce.odb``
     - ``route/rce.odb``, ``rce.def``, ``rce.spef``, ``route_drc.rpt``,
       ``antenna.rpt``, ``congestion.rpt``, ``figures.txt``
   * - ``make eco``
     - ``route/rce.odb`` and its SPEF
     - ``eco/rce.odb``, ``rce.def``, ``rce.spef``, ``figures.txt``
   * - ``make final``
     - ``eco/rce.odb``
     - ``final/rce.odb``, ``rce.def``, ``rce.v``, ``rce.gds``,
       ``layout.png``
   * - ``make views``
     - ``final/rce.odb``
     - ``views/rce.v``, ``rce.lef``, ``rce_slow.spef``, ``rce_typ.spef``,
       ``rce_fast.spef``, ``rce_func.sdc``, ``rce_shift.sdc``,
       ``rce_capture.sdc``, ``rce_slow.lib``, ``rce_typ.lib``,
       ``rce_fast.lib``

A stage reruns only when the sum of its inputs changes, as the placement
stages do. Each stage also compares the spare cells with the list that the
floorplan stage wrote, and fails if any has lost its master, place, status,
dont_touch flag or tie nets (see the floorplan document, Spare cells).

``make handoff`` collects the final GDS and the views, with the report of the
revision's last full sign-off run and the outputs of the project's own checks,
into ``build/rce-$(VARIANT)/handoff/``, and ``flow/handoff.py`` writes the
manifest there. It refuses a report whose judged GDS or DEF differs, by
SHA-256, from the one in the package. ``make release`` runs ``make signoff``
for every level, then the sign-off command's release run and ``make handoff``
for each. ``make model-compare`` times each corner's Liberty model against
the flat netlist and its SPEF, as the integration notes describe.

Timing scenes
-------------

The stages after placement read both mode constraints and define one scene
for each mode and corner. Repairs work on all scenes at once. The typical
corner is read in the mission mode only, because clock-pin slew is judged
there.

.. list-table::
   :header-rows: 1

   * - corner
     - cell views
     - SRAM views
     - modes
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``func``, ``shift``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - ``func``, ``shift``
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``func``

The SRAM views of these scenes are the kit's own. The platform's copy of the
parameter memory's Liberty gives its output ``max_capacitance`` as
``"6.4e-14"`` in picofarads, which no net can meet, so repairs gave up on
those nets. The kit's view gives 0.064 pF, which is also the limit that
sign-off applies.

The port budgets count from the mean clock arrival at the registers, which is
only timed once the scenes exist. The constraints are therefore read a second
time after the scenes are defined, and again after the tree is built.

The nets behind ``scan_mode``, ``scan_en`` and ``scan_in`` are constant in
both modes, so the timer gives them no wires and repairs pass them over.
Their case analysis is lifted while load and slew limits are repaired and
counted, and the constraints are read again afterwards. Without this, the
net to the test enables of the bank output clock gates, then driven by
``scan_mode``, reached a slew of 3.26 ns at the slow corner against the kit's
2.51 ns.

Port buffers
------------

Every signal port but the two clock inputs gets an ``sg13g2_buf_4`` next to
its pin at the start of the ``cts`` stage (183 ports). The buffers are kept
from later repairs, because sign-off requires a buffer at each port that
switches.

Reset branches
--------------

``rst_n`` and ``scan_mode`` reach the core's reset through the bypass
multiplexer of the reset synchronizer, so a glitch on either resets the core.
The constraints hold ``scan_mode`` constant in both modes, and the repair of
limits, which runs with that case analysis lifted, buffered both ports for
slew alone, with chains of ``sg13g2_buf_1`` and wires of up to 1.3 mm. The
router's noise estimate flagged nets of those chains.

After the port buffers, the ``cts`` stage takes every load of these two
ports behind which a set or reset pin lies off the repair's chain, removes
the buffers left without loads, and drives the loads from the port buffer
through branches of ``sg13g2_buf_4`` at most 150 um apart, one branch for
loads within 60 um of one another. The branch buffers are kept from later
repairs. The routing stage
then flags no net ahead of a set or reset pin in either revision (runs/,
closure record). No sign-off limit covers crosstalk, so this rests on the
router's own estimate.

Core reset tree
---------------

The synchronized core reset leaves ``u_reset_sync`` through its bypass
multiplexer and reaches the ``RESET_B`` pins of the ``clk`` registers (1,126
in the base revision, 1,173 in the mitigation revision). The repair of limits
buffered this net for slew alone, with chains of 20 and more buffers, most of
them ``sg13g2_buf_1`` and ``sg13g2_buf_2``.

After the reset branches, the ``cts`` stage finds the multiplexer behind the
output of ``u_reset_sync.stage2``, takes every buffer between its output and
the reset pins off the net, and builds a tree in their place. The pins are
split into clusters of at most seven by halving the set across its wider side
until each part is small enough, and each cluster is driven by a leaf buffer
at its centre. The leaves are clustered in the same way, level by level, until
one buffer is left, and that buffer is placed beside the multiplexer. Each
driver gets the smallest cell whose load limit covers its estimated load,
which is a star of wires from the driver to its members plus their input pins:
``sg13g2_buf_4`` or ``sg13g2_buf_8`` at the leaves, ``sg13g2_buf_8`` or
``sg13g2_buf_16`` above them, and ``sg13g2_buf_16`` at the top. A leaf cluster
beyond the limit of ``sg13g2_buf_8`` is split in two. A link longer than the
repeater spacing gets ``sg13g2_buf_8`` repeaters at even distances along it,
run up and then across or the other way, whichever moves them less to keep
them off the macros. A buffer that would fall on a macro or its halo is placed
at the nearest point clear of them. The tree's buffers and nets are kept from
later repairs.

The fanout is seven, one under the kit's limit. With eight, the mitigation
revision's last global route ended one gcell edge over capacity, and with
seven neither revision had any. Such single edges have moved with every small
change to the flow (closure record in runs/).

The tree is sized for a slew of 0.15 ns at the slow corner, against the kit's
2.51 ns at ``RESET_B``. Wires are taken at the flow's signal RC of 2.07 ohm and
0.173 fF per um. For a link of length L into one input of capacitance C, the
slew at its far end is estimated as the root sum of squares of the driver's
output slew, read from the slow corner's Liberty at the load cL + C and an
input slew of 0.15 ns, and ln 4 times the Elmore delay of the wire,
rL(cL/2 + C). The factor ln 4 is used because the kit's slews run from 20 to
80% of the swing. The load limit of a cell is the load at which its own output
slew reaches 0.15 ns. The repeater spacing is 500 um, a tenth under the
shortest ``sg13g2_buf_8`` link, which leaves room for detours of the route and
for the larger RC of the slow corner's extraction. ``make reset-tree-sizes``
prints the table below. Its figures are estimates from this model. The slews
of the built tree are in the reset tree record in runs/, taken with ``make
reset-tree-report`` on each revision's ECO database.

.. list-table::
   :header-rows: 1

   * - cell
     - input capacitance
     - load limit
     - longest link into ``sg13g2_buf_8``
     - longest link into ``sg13g2_buf_16``
   * - ``sg13g2_buf_4``
     - 3.5 fF
     - 82 fF
     - 390 um
     - 350 um
   * - ``sg13g2_buf_8``
     - 8.0 fF
     - 170 fF
     - 600 um
     - 550 um
   * - ``sg13g2_buf_16``
     - 15.9 fF
     - 338 fF
     - 680 um
     - 630 um

A ``RESET_B`` pin of ``sg13g2_sdfrbpq_1`` adds 4.8 fF.

Clock trees
-----------

``clk`` is rooted at the die centre. The tree builder adds its own buffer at
the ``clk`` pin on the south edge, between banks 5 and 6, which drives the
trunk up to a root buffer (``sg13g2_buf_16``) placed at the die centre by the
script. Clock nets that reach no register or macro pin (the trunk and every
level above the leaf buffers) are routed on Metal3 and Metal4
(``clock_trunk_layers``). The macros block Metal1 to Metal4, so these nets
cannot cross a macro. Up to release 1.3 they were given Metal4 and Metal5, and
the router ran some of them on Metal5 up to 1.2 um inside a bank's edge, which
``make clock-crossings`` reports. That check follows ``clk`` and ``hclk`` from
their ports through buffers, inverters, delay cells, tri-state buffers and
inverters and clock gates down to the registers, latches and memory clock
pins. A clock net that reaches a cell of any other kind fails the check
(runs/clock-crossings-trace.rst). Below the root the builder builds the
register tree, with clock gates balanced against ungated branches. The
builder is given no skew bound. A bound of 0.08 ns took the register skew at
sign-off from 0.181 to 0.155 ns in the base revision, but the builder sized its
tree up for it, and clock power rose by 0.3 mW, which took the workload power
over the release's limit (runs/, clock tree trials of release 1.4). The bound
counted registers only, and the builder kept about 0.11 ns of it in reserve
for legalization and routing. The spare flops are
sinks of the ``clk`` and ``hclk`` trees like the others. Leaf clusters hold at
most 8 sinks, because the kit's Liberty limits every net to a fanout of 8,
clock nets included.

Leaf clusters are also at most 100 um across (``clock_cluster_diameter``).
Release 1.1 raised the register clock skew at sign-off from 0.122 to 0.225 ns
in the base revision and from 0.157 to 0.243 ns in the mitigation revision.
In each revision one leaf cluster took in registers on both sides of a bank,
and its buffer, standing in one channel, drove about 450 um of wire across
the bank to the registers in the other, so that every register on that leaf
was the latest of the design. ``make clock-arrivals`` traced this on release
1.1's routed layouts. It lists every register clock pin of a clock on a routed DEF
and SPEF with its arrival, cell, place, tree stages and branch wire.

Each clock gate (52 in the base revision, 56 in the mitigation revision, see
the specification, section Clock gating) gets a subtree of its own below it,
built by the tree builder. The placer puts each gate at the centre of its
loads, so the gates stand beside their flops. In run ``layout-1.3`` the
builder reports for the base revision 4,311 ``clk`` sinks, 1,172 buffers,
922 of them leaves, 8 to 9 levels and a latency of 1.457 to 1.563 ns (skew
106 ps), all on placement estimates.

The memory clock pins (both ports of the eight banks, and the window and
parameter memories, 18 pins) are taken off the clock net before the builder
runs and are hung from the root afterwards on a tree of their own. This tree
is shallower than the register tree, so the memories are clocked early and
their read data gain the difference. The write side pays for it and has
several nanoseconds to spare.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
     - fanout
   * - tap
     - ``sg13g2_buf_16``
     - beside the root
     - 3 (two channel buffers and the window memory's leaf)
   * - channel N
     - ``sg13g2_buf_16``
     - die centre line, middle of channel N
     - 5 (banks 0 to 3 and the parameter memory)
   * - channel S
     - ``sg13g2_buf_16``
     - die centre line, middle of channel S
     - 4 (banks 4 to 7)
   * - leaf
     - ``sg13g2_buf_4``
     - at the macro's clock pins, one halo and one row out
     - 2 for a bank, 1 otherwise

A macro joins the channel that its clock pins face, found from the pin
positions. The window memory's pins face neither, so its leaf hangs from the
tap.

``hclk`` has 128 sinks, all in the AHB slave and the bus half of the bridge
near the south pins, with the spare flop of the bus-pin gap. The builder roots
it at the ``hclk`` pin. In run ``layout-1.3`` it built the tree in four levels
with 22 leaf buffers, and 43 of its registers (the bridge's held fields) lie
behind the clock gate ``u_bridge.u_held_gate``. Every ``hclk`` register lies
on a port path, so the tree is balanced against the port registers by
construction.

After the tree, ``::clock_tree_built`` is set and the constraints are read
again. Timing is then repaired in all scenes with a setup margin of 0.25 ns
and a hold margin of 0.12 ns. The hold margin is measured on the slack, which
already holds the 0.05 ns hold uncertainty, and covers hold into the SRAM
inputs at the fast corner. It was 0.1 ns up to release 1.3. The ECO round
repairs hold on the routed wires and then routes the touched nets again,
which moved the fast corner's hold by up to 20 ps, so the margin is an aim of
the repair and not a figure the layout keeps. Hold repair pads only the ends
under the margin (the tool's option for this is set in its hook under
tools/).

The ECO round repairs the routed layout on parasitics extracted from its DEF
as sign-off extracts them, one SPEF per RC corner (``flow/extract_corners.tcl``,
capacitance times 1.12 at the slow corner and 0.88 at the fast one). Up to
release 1.3 it used the layout tool's own extraction, which reads 1.6% more
capacitance on the same layout (run ``views-1.4``), so hold at the fast corner
looked 14 ps better in the flow than at sign-off (+0.100 against +0.086 ns in
the base revision of release 1.3). The round's own figures after its
rerouting still come from the layout tool's extraction.

Up to release 1.3 power recovery ran after the tree and gave up setup slack
down to 0.6 ns on every path for area. It saved 0.152 mW and 2,948 um2 in the
base revision of release 1.3 for 1.2 ns of setup slack, and nothing in the
mitigation revision (run ``trial-1.3-norec``), so release 1.4 leaves it out
and keeps the margin for later changes.

A tree whose upper levels are placed by script (a trunk up the bus-pin gap
and along channel S to the root, hubs in both channels and the middle strip,
a branch for every two taps, and a tap for each of nine zones, with gates
copied into every zone that holds their loads) was built and measured in
eight forms in release 1.4. None came under the builder's own tree for
register skew, and every form with the builder working net by net below the
taps took the mitigation revision over its utilization cap. The trials are in
runs/, clock tree trials of release 1.4, and the planned tree is not part of
the shipped flow. Its scripts stand in ``flow/trials``, where the clock-tree
and ECO stages take them only when ``PLAN_FORM`` names a recorded form, and
``make clock-plan-trial`` rebuilds that form from the released placement.
Forms a and b cannot be rebuilt, since their balance script was lost.

The table gives the trees of the first routed run (see Results), before
release 1.3 added 42 clock gates. The first two rows come from the tree
builder on placement estimates, the rest from the sign-off run on extracted
parasitics. Memory latencies are without derates.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``clk`` register latency, builder estimate
     - 1.355 to 1.437 ns, skew 82 ps, 7 levels
     -
     -
   * - ``hclk`` register latency, builder estimate
     - 0.433 to 0.436 ns, skew 3 ps, 3 levels
     -
     -
   * - ``clk`` mean arrival at the port registers
     - 1.460 ns
     - 0.946 ns
     - 0.648 ns
   * - ``clk`` port-register skew (limit 0.5 ns)
     - 70 ps
     - 55 ps
     - 42 ps
   * - ``hclk`` mean arrival and port-register skew
     - 0.438 ns, 3 ps
     - 0.276 ns, 3 ps
     - 0.188 ns, 3 ps
   * - register clock skew (sign-off figure)
     - 146 ps
     -
     -
   * - clock-pin slew (limit 150 ps)
     -
     - 54.8 ps
     -
   * - bank clock pins, mean register arrival
     - 0.97 to 0.99 ns, 1.35 ns
     - 0.63 to 0.64 ns, 0.88 ns
     - 0.43 to 0.44 ns, 0.60 ns

The tree has 715 buffers from the builder and 13 in the memory tree. An
earlier run with a buffer distance of 160 um set on the builder gave 31
levels and 3.9 ns of latency, so no distance is set.

Routing
-------

Signals are routed on Metal2 to Metal5. TopMetal1 carries the power grid and
TopMetal2 stays empty. Global routing uses the layer adjustments of the
placement stage (0.3 on Metal2 and Metal3, 0.2 on Metal4 and Metal5) and
stops the stage on any gcell edge short of tracks. Setup is repaired once
more on global-route parasitics, inside an incremental global route. Hold is
not repaired there, because the global-route estimate made some branches of
the clock tree 0.04 to 0.09 ns later than extraction did, and the hold buffers
that followed were mostly not needed on the extracted layout. Hold misses left
after the tree are repaired in the ECO stage.

The router keeps the markers of an earlier global route in the database and
writes them into the report of a route that has none, so the stage removes
them before each route. The number of gcell edges over the adjusted capacity
after the last global route goes into the stage's figures
(``global_route_overflow_edges``), with an empty congestion report when there
are none. ``make congestion-picture`` marks the edges of a report on a window
of the layout.

Detailed routing is not started when the worst setup slack over all scenes is
below -0.5 ns after that repair. The check was seen to stop the stage on the
mission-mode constraints with the clock period changed to 7.5 ns in a scratch
copy (setup -0.850 ns).

Antenna diodes (``sg13g2_antennanp``) are placed on the global routes with a
ratio margin of 10%. The router cures the rest with jumpers. Filler cells
follow detailed routing, with ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``
only, since the kit's decap cells break rule M1.b. ``global_connect`` runs
after every insertion.

The database and the DEF are written before extraction, which drops the
router's patches. Extraction uses the platform's rules with the cut
resistances of the technology LEF (20 ohms for Via1 to Via4), because the
platform's wire settings, which every stage sources for its estimates, store a
tenth of that in the database. Sign-off times the slow corner with the
extracted capacitance raised by 12% and the fast corner with it lowered by
12%, so each scene of the routing and ECO stages reads a copy of the SPEF with
its capacitance unit scaled alike (``read_corner_spefs``). With one nominal
SPEF and the platform's cut resistances, the flow had read hold at the fast
corner up to 0.04 ns better than sign-off. The router's violations are counted from the report of its
own check (``drt::check_drc``). On a copy of an earlier routed database the
count rose from 0 to 4 (three minimum-area markers and a short on Metal1) when
one routed cell was moved by two sites.

ECO
---

The ``eco`` stage reads the routed database with the SPEF that the routing
stage extracted from it, and looks for what is left: negative setup or hold
slack in any scene, load, slew or fanout violations on any net, and router
markers. When nothing is left it writes the database unchanged. Otherwise it
removes the fillers, opens an incremental global route, repairs limits and
timing, and legalizes. A macro input that the repair leaves over its slew
limit then gets a buffer beside the pin (one data pin of the dual base's
bank 3 in run ``layout-2.2d``). The wires of every net whose pins changed, or whose
cells were moved or resized, are destroyed. The stage then closes the
incremental route, routes in detail, fills again and reconnects the supplies.

In the run below the routing stage left one load violation (a repair buffer
at 0.31 pF against 0.30 pF). The ECO inserted one buffer, resized three cells
and added 157 hold buffers towards the 0.1 ns margin, rerouted 373 nets and
ended with nothing left. A scratch run on an earlier routed database with the
clock period set to 8 ns took the ECO path as well. It rerouted 381 nets to zero
router violations, while setup stayed at -0.398 ns on the read path of bank 2,
which the SRAM's clock-to-output bounds.

Metal-only change
-----------------

Every level is laid out from the RTL through all the stages above, and the
``final`` stage reads the ``eco`` stage's database. Two releases were made in
metal alone on an earlier release's routed layout instead. Release 1.2 changed
the base revision on spare cells, and release 2.1 moved the clock gates' test
pins onto ``scan_en`` at every level. The run records Metal-only change of the
base revision, release 1.2, and Metal-only change of release 2.1 describe
them. Release 1.2 is rebuilt from its own commit, 518cfee.

Final layout
------------

The ``final`` stage writes the database, the DEF and the routed netlist
without fillers, and streams the GDS with KLayout (``flow/merge_gds.py``). The
DEF is read with the flow's technology, cell and macro LEFs named by full
path, the kit's layer map, and the kit's GDS of the standard cells and the
three SRAMs in place of their LEF views. Pins go to datatype 2 with their
labels on datatype 25, as the kit's map gives them.

The merge fails when a placed master has no layout in the GDS files, or when
the number of placements of any via named in the DEF's wiring differs from
the GDS. Run without the technology LEF, it failed on the lost vias
(``Via2_YX: 109649 in the DEF, 0 in the layout``). Run without the SRAM GDS,
it failed on the three macros.

A picture of the macros, the cells and the pin groups, without the power
grid, is drawn from the final DEF (``final/layout.png``); ``make picture``
writes the one in doc/ from the base revision.

With ``scan_en`` held low, the equivalence check proved the routed netlist
equal to the RTL (``make LANES=1 equivalence
EQUIVALENCE_NETLIST=build/rce-base/final/rce.v EQUIVALENCE_DIR=build/backend-equivalence``,
21 s on four threads).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rce.v``
     - routed netlist without fillers
   * - ``rce.lef``
     - abstract of the block
   * - ``rce_slow.spef``, ``rce_typ.spef``, ``rce_fast.spef``
     - parasitics of each RC corner (max RC, typical, min RC), extracted from
       the final DEF as sign-off extracts
   * - ``rce_func.sdc``, ``rce_shift.sdc``, ``rce_capture.sdc``
     - the constraints of each mode as written after the tree, with the port
       budgets referred to a register clock pin
   * - ``rce_slow.lib``, ``rce_typ.lib``, ``rce_fast.lib``
     - timing model at each corner

Each timing model is written in a session that has read that corner's views
alone, from the mission-mode constraints without the ``set_driving_cell``
lines (``::skip_driving_cells``), so that the next level does not count the
port drivers twice. Each model is written from its own corner's SPEF, and
the models hold every output to 0.1 pF (integration notes). The SPEFs come
from one extraction in OpenROAD, scaled to sign-off's RC corners
(capacitance 12% up at the slow corner and 12% down at the fast one), because
the layout tool has no such scaling and its own extraction reads 1.6% more
capacitance (run ``views-1.4``).

Scan capture mode
-----------------

In scan capture ``scan_mode`` stays high, ``scan_en`` is low and one clock
pulses once, so every register loads from its functional input. The RTL
puts the clock gates' test pins (``SCE`` of ``sg13g2_slgcp_1``) on
``scan_en``, so in capture each gate is open only where its own enable is set,
and capture observes the enable logic. In the RTL ``scan_mode`` drives only
the bypass multiplexer of the reset synchronizer (``u_reset_sync``), and the
scan-out gates that stitching adds are enabled by ``scan_en`` as well
(floorplan document, section Scan). The fall of ``scan_en`` must then
reach the scan enable pin (``SCE``) of every scan flop and of every clock gate
a setup time ahead of the capture edge, and its rise after the pulse must
meet hold there. Sign-off times this in a mode of its own, ``capture``
(``constraints/rce_capture.sdc``), listed after ``func`` and ``shift`` in the
sign-off configuration.

Timing ``scan_en`` as an input in ``shift`` was not chosen, because ``shift``
holds ``scan_en`` high, which keeps every memory enable low and selects the
scan data input of every flop. With ``scan_en`` free, ``shift`` would also
time every functional path and the memory enables at the shift clock, and
its figures would no longer be those released. A mode of its own
keeps ``func`` and ``shift`` exactly as released and takes the capture clocks
and port budgets that the locked limits give for it.

The layout stages time ``func`` and ``shift``, and the ECO stage adds the
capture mode at the slow and fast corners, so that its hold repair also
covers the fall of ``scan_en`` at the ``SE`` and ``SCE`` pins. Without it the
one-lane base met that hold by 6 ps at the fast corner (run ``record-2.3``).
The capture mode is also timed at sign-off and written into the views.

.. list-table::
   :header-rows: 1

   * - constraint
     - ``shift``
     - ``capture``
   * - ``clk``, ``hclk``
     - 40 ns, setup uncertainty 0.3 and 0.4 ns, hold 0.05 ns
     - the same
   * - ``scan_mode``
     - held at 1
     - held at 1
   * - ``scan_en``
     - held at 1
     - input on both clocks, 10 ns late and 0 ns early
   * - other ports
     - 10 ns late and 0 ns early on their own clock
     - the same

``scan_en`` has an input delay on each clock, because the capture pulse can
be of either. Each clock's launch is timed against its own flops, gates and
memories. The launch on one clock into the other clock's flops falls under
the bound between the clocks below.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``set_case_analysis 1`` on ``scan_mode``
     - ``scan_mode`` is static and high throughout test. It bypasses the reset
       synchronizers, as in shift.
   * - ``set_max_delay 40.0 -ignore_clock_latency -from rst_n``
     - ``rst_n`` reaches every ``clk`` register past the bypassed
       synchronizers and stays asynchronous in test, so its paths are
       bounded by one period instead of a budget.
   * - ``set_false_path -hold -from rst_n``
     - The test program releases ``rst_n`` with both clocks stopped.
   * - ``set_max_delay 40.0 -ignore_clock_latency`` from ``clk`` to ``hclk``
       and from ``hclk`` to ``clk``
     - The clocks stay unrelated in test, so the crossings keep a bound of
       one period, as they keep one destination period in the mission mode.
   * - ``set_false_path -hold`` between ``clk`` and ``hclk``, both ways
     - The clocks are asynchronous.

The crossing check searches each mode with its own case analysis, so in
capture ``scan_en`` is live. Two entries of scheme ``other`` cover the mode. The reset
bypass entry of ``rst_n`` names ``shift`` and ``capture``. In the base
revision the ``hclk`` chain ends on the second stage of event 1's
synchronizer, which also reaches ``scan_out[7]`` through its gate, because
``scan_en``, the gate's enable, is not held in capture.
The synchronizer scheme of ``u_bridge.event_toggle[1]`` then fails in
capture, and an entry for that bit in the capture mode alone takes it.
``scan_out`` is low while ``scan_en`` is low and is read only while the
chains unload, and the mission mode, where ``scan_en`` holds the gate closed,
still holds the bit to the synchronizer scheme.

Run ``capture-timing`` timed the capture mode on release 2.0's layouts,
whose gates' test pins were still on the held ``scan_mode``, so its figures
cover ``scan_en`` at the scan flops and the memory enables alone and leave out
the gates' ``SCE`` paths. Worst slack of the paths from ``scan_en`` (ns):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - setup, all paths
     - setup, same clock
     - hold
   * - base
     - slow
     - 20.716
     - 21.289
     - 1.225
   * - base
     - typical
     - 24.468
     - 24.737
     - 0.695
   * - base
     - fast
     - 26.529
     - 26.635
     - 0.409
   * - dual base
     - slow
     - 18.411
     - 19.755
     - 0.623
   * - dual base
     - typical
     - 23.071
     - 23.783
     - 0.351
   * - dual base
     - fast
     - 25.656
     - 26.011
     - 0.189

The worst setup of each row is the ``clk`` launch into an ``hclk`` flop,
under the bound between the clocks. The latest ``scan_en`` pin of the base
revision lies 6.9 ns behind the port at the slow corner, through ten
``sg13g2_inv_1`` and three ``sg13g2_buf_1``. In ``func`` and ``shift`` no path
starts at ``scan_en``. The capture mode's worst hold over all paths (0.121 ns
base, 0.120 ns dual base, fast corner) equals that of ``func``, and every
``func`` and ``shift`` figure of the run equals that of release 2.0's
sign-off on the same layouts.

Results
-------

Release 1.4's figures, set against release 1.3's, are in its release record
in runs/: register skew 0.190 ns (base) and 0.205 ns (mitigation) at the slow
corner with max RC, insertion 1.90 and 2.05 ns at the registers and 1.20 and
1.23 ns at the memories, setup +1.209 and +1.399 ns and hold +0.121 and
+0.120 ns at sign-off (run ``signoff-1.4``).

The figures below are from the first routed run, ``make LANES=1 THREADS=4
final views`` on the base netlist at one lane in the plan's outline, in
``build/rce-base``, and from the sign-off subset below on ``final/rce.def``.
Runs in the set outline and of the mitigation revision are in runs/. Slacks after ``cts`` rest on placement estimates
and after global routing on global-route estimates. Slack and TNS are in ns,
and no TNS was below zero.

.. list-table::
   :header-rows: 1

   * - figure
     - cts
     - global route
     - route
     - eco
     - sign-off
   * - parasitics
     - placement
     - global route
     - extracted
     - extracted
     - extracted
   * - setup WNS, slow
     - 1.421
     - 1.460 (worst scene)
     - 1.509
     - 1.508
     - 1.523
   * - setup WNS, fast
     - 3.490
     -
     - 3.486
     - 3.503
     - 3.524
   * - hold WNS, slow
     - 0.342
     -
     - 0.194
     - 0.358
     - 0.383
   * - hold WNS, fast (both modes)
     - 0.100
     - 0.100 (worst scene)
     - 0.090
     - 0.121
     - 0.114
   * - global-route overflow
     -
     - 0
     -
     -
     -
   * - router violations
     -
     -
     - 0
     - 0
     - 0
   * - antenna violations
     -
     -
     - 0
     - 0
     - 0
   * - load, slew, fanout violations
     - 0
     -
     - 1 (load)
     - 0
     - 0
   * - signal wire length (um)
     -
     - 2,954,573
     - 2,264,195
     - 2,265,246
     - 2,255,299
   * - cells without fill
     - 33,229
     -
     - 33,338
     - 33,496
     -
   * - standard-cell area (um2)
     - 542,464
     -
     - 543,556
     - 544,725
     - 544,725
   * - utilization of the core less the macros
     - 42.3%
     -
     - 42.4%
     - 42.5%
     -
   * - run time on four threads
     - 39 s
     -
     - 43 s
     - 55 s
     -

The worst setup path at the slow corner is the read of bank 2 into its
output register (``B_DOUT[18]`` to ``read_data[18]``). The tightest global
route cell lies west of the parameter memory at 102% of what detailed
routing can fill, and no layer is above 28% in use. The final stage took
under a second and the GDS merge about 14 s, the views about 15 s.

Sign-off of the routed design was run as::

   signoff run build/rce-base/final/rce-final.toml -D variant=base \
     --only slack,clocks,electrical,placement,macros,grid,routing,antenna \
     --out build/route_so -j 6

where ``rce-final.toml`` is a copy of ``signoff/rce.toml`` with ``def`` set
to ``build/rce-$variant/final/rce.def``. It ended with::

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL rce-base (not signed off): 8 passed

Open items
----------

- In run ``layout-1.3`` the last global route leaves 3 gcell edges over the
  adjusted capacity in the base revision (in channel S beside bank 4, and at
  the east edge of channel N) and 11 in the mitigation revision, just above
  the AHB slave's region in the bus-pin gap, one to three tracks over.
  Detailed routing of both ends with no violation. Such edges have moved with
  every small change to the flow (runs/, power record of release 1.3).
- The cap on the leaf clusters' span did not restore release 1.0's skew of
  0.13 ns. In run ``signoff-1.3`` the sign-off register skew is 0.220 ns
  (base) and 0.303 ns (mitigation), and the mitigation revision's
  port-register skew 0.227 ns (0.029 ns in release 1.2); ``make
  utilization-skew`` gives 0.217 and 0.300 ns on the ``clk`` registers and
  0.061 and 0.075 ns on the ``hclk`` registers. Both pass sign-off
  ``clocks``. ``make clock-arrivals`` finds the mitigation revision's latest
  pins at bank 3's output register, whose branch crosses bank 3 from a
  ``buf_16`` in channel S to a ``buf_8`` in channel N (245 fF of wire), one
  level above the leaves that the cluster cap holds. The base revision's
  latest pins are the scoreboard's entries at the mouth of the bus-pin gap.
- The parameter memory's pins face the pocket of channel N that a soft
  blockage keeps free, so its output registers stand up to about 1 mm of wire
  from its pins. The nets meet the 0.064 pF limit only after buffering.
- The SPEF of the views is one nominal extraction, not one for each corner.
- No sign-off limit covers crosstalk. The router's noise estimate flags no net
  ahead of a set or reset pin after the reset branches, and the ECO stage still
  runs its repair round on every layout, but nothing else checks it.
- Sign-off reads hold on a few register-to-register ends up to 2 ps under
  the flow's timer on the same parasitics, so the worst hold slack at sign-off
  can lie just under the 0.1 ns margin that the repair aims at.

Two-lane derivative
-------------------

The dual revisions run the same stages with a few settings of their own in
``flow/config.tcl``, switched by the level (``dual``):

- Global placement holds the ingest and the mitigation unit in a region at
  the west end of channel S, made of their registers and unshared input cones
  and cut back from its east end to hold them at 65%. The region is removed
  after global placement, like the cap on the dead-end gaps, because the
  legalizer would push every buffer added later out of it.
- Every register whose clock pin traces back to ``hclk`` joins the AHB
  slave's region in the bus-pin gap (``flow/clock_trace.tcl``), the bridge's
  held fields behind their clock gate included.
- A port buffer whose pin lies under a placement region joins that region's
  group. Without this, the legalizer pushed the buffer of ``rst_n`` out of the
  bus slave's region, and the repair put a buffer between it and its pin,
  which the reset branches then took for the port buffer.
- Logic that reads an output takes the register side of the output's port
  buffer. The ``cts`` stage moves every load but the port buffer from the port
  net to the register's net (139 loads in each dual revision), so the timing
  models need no output limit (``model_output_max_capacitance``).
- After the tree is built, a clock gate on a net that also drives tree
  buffers gets a ``sg13g2_buf_4`` of its own beside it (17 in the dual base,
  30 in the dual mitigation revision of run ``dual-pass-c``). Every net above
  the leaf buffers then drives buffers alone, and the router keeps it on
  Metal3 and Metal4 (review row C2). The buffer takes its clock from the net
  one stage above the one that drove the gate, because the builder never
  balanced its stage, which made 16 gated groups of the dual base 0.13 to
  0.19 ns late (run records dual-first-pass and dual-clock-tree).
- The router counts a net that reaches a clock gate as a leaf. Each gate's
  output net and every net that drives gates alone are held to Metal3 and
  Metal4 in the routing and ECO stages (``flow/clock_gate_nets.tcl``), through
  the place-and-route tool's per-net layer setting, which its hook file
  provides. Without it, two such nets of the dual base took 480 and 840 um of
  Metal5 (run ``clock-c4``).

The final layout's picture is 960 pixels wide for the larger die, since at 800
the rows were narrower than a pixel and the viewer refused to draw them.
