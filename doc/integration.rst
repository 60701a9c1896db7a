Integration notes
=================

The radar cube engine is delivered as a hard block in two revisions, ``base``
and ``mitigation``. Both share the outline (die 2,220.48 x 1,470.42 um, core
2,210.88 x 1,462.86 um from (4.80, 3.78) um), the pin groups, the macro
placement and the power grid, so either revision drops into the same place in
the SoC, and the ``ID`` register tells them apart (bit 4 is set in
``mitigation``). Every pin stands at the same position and on the same layer in
both revisions (see Pins and layers). The outline of
release 1.3 is smaller than release 1.2's (2,223.36 x 1,489.32 um), with the
same pin sides and macro arrangement, so a SoC floorplan made for release 1.2
must be adjusted. Release 1.4 keeps release 1.3's outline, macros and grid and
changes the clock tree and the hand-off views. Both revisions are laid out from
the RTL, which clocks most registers through clock gates (specification,
section Clock gating). Layout figures below come from the final layouts of run
``layout-1.4`` unless another run is named.

Views
-----

``make release`` rebuilds both revisions from a clean checkout, runs the full
sign-off and its release bars, and writes one hand-off package per revision
into ``build/rce-base/handoff/`` and ``build/rce-mitigation/handoff/``.
``make handoff VARIANT=base`` (or ``mitigation``) writes one package again from
the revision's last full sign-off run, and fails when that run judged another
layout (a GDS or DEF whose SHA-256 differs from the one packaged).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rce.gds``
     - the merged layout, standard cells and SRAMs included, without metal fill
   * - ``rce.v``
     - the routed netlist, without filler cells
   * - ``rce.lef``
     - the abstract: outline, signal pins with antenna data, supply pins on
       TopMetal1, obstructions on Metal1 to Metal5 and on TopMetal1 between
       the supply pins
   * - ``rce_slow.lib``, ``rce_typ.lib``, ``rce_fast.lib``
     - timing models, one for each corner in the table below
   * - ``rce_slow.spef``, ``rce_typ.spef``, ``rce_fast.spef``
     - parasitics of the routed layout, one for each RC corner in the table
       below
   * - ``rce_func.sdc``, ``rce_shift.sdc``
     - the constraints of the mission mode and of scan shift for the flat
       netlist, written after the clock tree from the project's SDC. Each port
       budget names, as its reference pin, the clock pin of the register
       whose arrival at the slow corner is nearest the mean arrival of its
       clock's registers
   * - ``reports/``
     - the sign-off command's report and console output of the revision's
       release run, and the outputs of the project's own checks
   * - ``MANIFEST.txt``, ``MANIFEST.json``
     - every file with its size and SHA-256, the commit and the sign-off
       verdict, written by ``flow/handoff.py``

A chip-level run at one corner reads that corner's model, or the netlist with
that corner's SPEF where the block is timed flat. Each model was written from
the SPEF of its own corner. ``rce.gds``, ``rce.v``, ``rce.lef`` and both SDCs
serve all three corners, and the SDCs' reference pins were chosen on
``rce_slow.spef``.

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty model
     - SPEF
     - cells and SRAMs
     - RC corner
   * - slow
     - ``rce_slow.lib``
     - ``rce_slow.spef``
     - 1.08 V, 125 C
     - max RC, the extracted capacitance times 1.12
   * - typical
     - ``rce_typ.lib``
     - ``rce_typ.spef``
     - 1.20 V, 25 C
     - nominal, as extracted
   * - fast
     - ``rce_fast.lib``
     - ``rce_fast.spef``
     - 1.32 V, -40 C (SRAMs -55 C)
     - min RC, the extracted capacitance times 0.88

The SPEFs are extracted from the final DEF with the kit's rules and the
technology LEF's via resistances, as sign-off extracts them, and the
capacitance is scaled in the extractor before each file is written. Resistance
is the same in all three. On release 1.4's layouts the totals agree with the
wire capacitance of run ``signoff-1.4`` to 0.0001 pF at each corner (run
``views-1.4b``).

.. list-table::
   :header-rows: 1

   * - wire capacitance (pF)
     - base
     - mitigation
   * - ``rce_slow.spef``
     - 429.60
     - 424.36
   * - ``rce_typ.spef``
     - 383.57
     - 378.90
   * - ``rce_fast.spef``
     - 337.54
     - 333.43

Pins and layers
---------------

The block is placed in R0. Pins are on the die edge, in four groups.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - pin centres from the die's lower-left corner (um)
     - layers
     - pins
   * - ADC
     - ``adc_*``
     - west
     - y 427.98 to 500.22
     - Metal3
     - 37
   * - map
     - ``map_*``
     - east
     - y 450.66 to 520.38
     - Metal3
     - 35
   * - bus
     - ``h*``, ``irq``, ``clk``, ``rst_n``
     - south, between banks 5 and 6
     - x 690.72 to 757.92
     - Metal2, Metal4
     - 95
   * - scan
     - ``scan_*``
     - south, between banks 6 and 7
     - x 1,452.96 to 1,487.52
     - Metal2, Metal4
     - 18

The positions are those of the final DEFs of run ``layout-1.4``, the same in
both revisions: both take the positions written from the base revision's
floorplan (``flow/pin_positions.tcl``, floorplan document, section Pins).
In release 1.3 the pin placer chose them from each revision's netlist, and 181
of the 185 pins of the mitigation revision stood elsewhere than the base's, 49
of them on the other layer, although this document called them the same. The
base revision's pins are release 1.3's. ``clk`` is at x 730.08 um on Metal2,
``hclk`` at x 715.68 um and ``rst_n`` at x 690.72 um, both on Metal2. The front end of the ADC abuts the west edge and the DMA
that takes the map sits across the die, as the port budgets assume (ADC 4.5 ns,
map 5.0 ns, AHB 5.5 ns in and 6.0 ns out, each counted from the mean clock
arrival at the port registers). At the slow corner that arrival is 1.807 ns for
``clk`` and 0.734 ns for ``hclk`` in the base revision, and 1.779 and 0.735 ns
in the mitigation revision (run ``signoff-1.4``). Signals and the macro supply
use Metal1 to Metal5 inside the block, and the abstract obstructs those layers
where the block uses them (91 to 96% of the outline on Metal1 to Metal4, 31 to
32% on Metal5, in release 1.4's abstracts, run ``views-1.4b``). TopMetal1 holds
the supply straps and is obstructed between them, one spacing clear of the
pins. TopMetal2 is free for the SoC over the whole block.

Release 1.4's abstract was placed as a fixed macro in a scratch top level with
the place-and-route tool (``make abstract-trial``). Every signal pin stood on
its group's side and layer, a wire from the scratch die's edge was routed to
each of the 185 pins with no router or antenna violation, and TopMetal2 straps
of the top reached every TopMetal1 supply pin that they crossed. A second
session showed that every shape of the routed layout lies under an obstruction
or a pin of the abstract. The trial passed 33 items and the cover check 7 in
both revisions (run ``views-1.4b``). With one ``VDD`` strap taken out of the
abstract, the trial failed the strap count and no other item in both.

Every input pin carries its gate area and every output pin its diffusion area.
The partial antenna ratios that release 1.2's abstract gives on Metal5 reach
343 at an output (``map_data[29]`` in the base) and 106 at an input. They were
not read again from the abstracts of release 1.3 or 1.4. The
chip's antenna check must therefore count the block's own wire on its output
nets. No antenna rule was run on a chip-level GDS.

Clocks and resets
-----------------

``clk`` (100 MHz) and ``hclk`` (80 MHz) are asynchronous to each other. The bus
bridge relies on ``clk`` staying faster than ``hclk`` at all times, jitter and
drift included, so that every ``hclk`` period holds at least one rising ``clk``
edge. At 100 and 80 MHz the margin is 2.5 ns of the period. The events need
a bound the other way. Each event toggle holds every level for at least two
``clk`` periods, and those must exceed one ``hclk`` period plus the setup and
hold window of the synchronizer's first stage. The ``hclk`` period must
therefore stay below two ``clk`` periods less that window, and the interface
document (Register map) gives the margin at 100 and 80 MHz.

``rst_n`` must be low for at least 50 ns and reaches the ``clk`` domain
through a two-flop synchronizer. ``hresetn`` is taken as AMBA defines it,
asserted asynchronously and released synchronously to ``hclk``, and may be as
short as one ``hclk`` edge.

At power-up both clocks must run while both resets are low, for at least four
``hclk`` cycles before ``hresetn`` rises, because some synchronizers on the
``hclk`` side have no reset. The interface document gives what each reset alone
does at the ports. A receiver of the map that is not reset with the engine must
take a map that ends without ``map_last`` as lost.

Status and interrupts
---------------------

Firmware that polls for an idle engine must wait until ``STATUS.BUSY`` reads
0. From the cycle after a frame's last sample is accepted until the frame is
stored, ``BUSY`` reads 1 while ``INGEST``, ``PROCESSING`` and ``WAITING`` all
read 0, and a frame start in that time is an overrun. A test of the other
three bits alone can therefore take an engine that is about to store a frame
for an idle one.

Two events of one kind in adjacent ``clk`` cycles give one event. A short
frame followed by a chirp start error on the next sample, for example, sets
``IRQ_STATUS[2]`` once, and ``ERROR_INFO`` shows the chirp start error.

Scan
----

``scan_mode`` is static: low in the mission mode, high for scan. In scan mode
it bypasses the reset synchronizers and opens the clock gates' test pins, and
``scan_out`` is live (it is low whenever ``scan_mode`` is low). With every
gate open, a gated register loads in every capture cycle, so capture observes
none of the gates' enable logic. ``scan_en`` selects shift. Shift runs at 25
MHz on both clock pins, with ``scan_mode`` and ``scan_en`` high and both
resets held high. The test program asserts and releases ``rst_n`` with both
clocks stopped. Every SRAM's memory enable is held low while ``scan_en`` is
high, so the memories are not tested by the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops, base
     - flip-flops, mitigation
   * - ``scan_in[0]`` to ``scan_out[0]``, up to ``[3]``
     - ``clk``
     - 613 each
     - 658, then 657 each
   * - ``scan_in[4]`` to ``scan_out[4]``, up to ``[6]``
     - ``clk``
     - 612 each
     - 657 each
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``hclk``
     - 127
     - 127

The floorplan check finds these lengths on the final layouts of run
``layout-1.4``. The scan shift simulation (``make scan-sim``) shifts a pattern
through every chain of a final netlist. Clock gating left every chain length
as it was.

The 24 spare flops below are scan flops outside every chain, with ``SCE`` and
``SCD`` tied low.

Spare cells
-----------

Both revisions carry the same 24 groups of spare cells for changes in metal
alone, fixed in place before global placement: along channels S and N, in the
logic core, in the four gaps between the south and north banks (the bus-pin
gap among them) and beside the ADC and map port registers. Every logic cell
outside the pocket above the parameter memory lies within 250 um of a group.
Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1`` and ``sg13g2_buf_2``, one ``sg13g2_sdfrbpq_1`` and three
``sg13g2_tielo`` that tie its inputs. Outputs are open.

The cells are named ``spare_GROUP_KIND_INDEX`` (``spare_cs03_nand2_2``), and
the floorplan document lists the groups with their places. The flops are held
in reset by their ties, and their clock pins are sinks of the clock trees from
the start: ``hclk`` in the bus-pin gap, ``clk`` elsewhere, so a new state bit
needs no change of a tree. An ECO lifts dont_touch from the cells and tie nets
it uses, moves inputs from the ties to the nets of the change, connects
``RESET_B`` to its domain's reset, and routes only the changed nets. The
spares pass every sign-off check as they stand, without an entry of their
own, and count in the utilization figures.

In release 1.4 both revisions are laid out from the RTL and use none of them.
Every logic cell outside the pocket lies within 215.4 um (base) and 213.7 um
(mitigation) of a group (run ``layout-1.4``).

The synchronized core reset reaches the ``clk`` registers through a planned
tree of ``sg13g2_buf_4`` to ``sg13g2_buf_16`` cells, kept from later repairs,
rather than through the repair's chains (back-end document).

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its
TopMetal1 straps, vertical over the whole block, 3.2 um wide, ``VDD`` and
``VSS`` alternating 37.8 um apart, one pair every 75.6 um, 58 straps from x
24.8 um to x 2,179.4 um, each running from the die's south edge to its north
edge. The ``VSS`` pin also holds four shorter straps in the middle of the
south and north gaps between the banks (x 728.96 and 1,490.48 um), 409.5 um
long in the south gaps and 412.9 um in the north gaps, which the grid
generator adds because the rails there reach no full strap. The SoC must cross
the straps with TopMetal2 straps and join the two layers at every crossing.

The block's static IR drop is computed with feed points at assumed crossings:
horizontal TopMetal2 straps one pair every 200 um, ``VDD`` 100 um above the
block's south edge and ``VSS`` 100 um above that (``flow/power_sources.py``,
which writes ``signoff/power_sources.toml`` from the final DEF), one at every
crossing of such a strap with a TopMetal1 strap, the short ``VSS`` straps
included. In the outline of releases 1.3 and 1.4 these are 203 ``VDD`` and 211
``VSS`` feed points. A SoC grid with fewer crossings gives more drop than the
block's figure. The block's drop adds to the SoC grid's own drop up to the
crossings, so the SoC must keep its grid to the rest of the supply's 3%
allowance.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - mitigation
   * - power (typical corner, workload run)
     - 20.86 mW
     - 22.00 mW
   * - static IR drop, ``VDD``
     - 0.085% (1.02 mV)
     - 0.120% (1.44 mV)
   * - static IR drop, ``VSS``
     - 0.064% (0.77 mV)
     - 0.075% (0.89 mV)

The figures come from run ``signoff-1.4``. The worst points lie in the
bus-pin gap, where the AHB slave and the ``hclk`` tree are packed, except the
mitigation revision's ``VDD``, whose worst point is a clock buffer at the
north-west corner of the logic core (857.5, 937.9 um).

Fill and density
----------------

The block's GDS carries no fill on any layer. The kit's density rules were run
on release 1.3's GDS once per revision with ``make density``, outside
sign-off, with the die as the chip area (run ``views-1.3`` in the release 1.3
record in runs/). The SoC's fill must bring the layers that fail to their
minimum, and should lift Metal3, Metal4 and Activ, which stand within a point
of theirs. The density rules were not run on release 1.4's GDS, whose routing
differs from release 1.3's.

.. list-table::
   :header-rows: 1

   * - layer
     - minimum
     - base
     - mitigation
   * - Activ
     - 35%
     - 35.59%
     - 35.81%
   * - GatPoly
     - 15%
     - 17.97%
     - 17.68%
   * - Metal1
     - 35%
     - 32.51%, fails
     - 32.95%, fails
   * - Metal2
     - 35%
     - 31.08%, fails
     - 31.16%, fails
   * - Metal3
     - 35%
     - 35.56%
     - 35.73%
   * - Metal4
     - 35%
     - 35.39%
     - 35.55%
   * - Metal5
     - 35%
     - 8.58%, fails
     - 8.64%, fails
   * - TopMetal1
     - 25%
     - 8.52%, fails
     - 8.52%, fails
   * - TopMetal2
     - 25%
     - 0%, fails
     - 0%, fails

Every maximum passes. In the kit's windows of 800 by 800 um (25% minimum),
Metal2 fails in 3 windows in both revisions (lowest 17.1%), Metal3 in 1
(20.7%), Metal4 in 1 (20.4%) and Metal5 in 15 (6.8%). The
failing Metal2 to Metal4 windows lie over the middle strip and the channels
(y 400 to 1,200 um). The block's routing is dense there, so fill on Metal1 to
Metal5 must keep the kit's spacing to the block's wires, which the GDS
carries, and TopMetal1 fill must keep clear of the straps.

Timing models
-------------

Each Liberty model is written in a session of its own, with only that corner's
libraries and that corner's SPEF loaded, from the mission-mode SDC without its
driving cells, so an arc holds no cell of the SoC's. Its arcs include the
block's clock insertion delay and the 5% derate on the check arcs, and leave
out the clock uncertainty, the port drivers (the clock ports' included) and
the ``set_max_delay`` bounds of the clock-domain crossings, which the SoC
applies or constrains itself.

Every output pin of the models carries a ``max_capacitance`` of 0.1 pF, which
the SoC's load on each output must meet. In 69 of the 77 outputs (all but
``scan_out``) logic of the block reads the output net behind the port buffer,
for the AHB read data the register's own hold path, so the load on an output
also slows paths from the inputs to that register. A model cannot tie an input's
setup arc to an output's load, and the model writer takes the outputs' largest
allowed load for those arcs. Without the limit that was the buffer's 1.2 pF,
which made the setup requirement at ``haddr[2]`` 0.121 ns pessimistic at slow
(mitigation) and that at ``map_ready`` 0.083 ns. With the limit, the flat
netlist with 0.1 pF on every output lies within 0.011 ns of the models at the
slow corner (run ``views-1.4`` on release 1.3's layouts, not repeated on
release 1.4's).

``make model-compare`` times each model against the flat routed netlist on
the same corner's SPEF, in the same mission-mode SDC, at the slow, typical and
fast corners, one session each. It compares the setup and hold requirement at
every input and the clock-to-output time at every output of the ADC, map, AHB
and ``irq`` groups, with the requirements taken at the pin relative to the
clock edge at the clock port. Integration may rely on the models to within
0.060 ns on the pessimistic side and 0.020 ns on the optimistic side. Release
1.4's layouts with their own views stay well within both, in both revisions
and at all three corners (run ``views-1.4b``).

.. list-table::
   :header-rows: 1

   * - figure
     - largest difference, model less flat
   * - setup requirement at an input
     - -0.012 ns (``haddr[13]``, mitigation, slow) to +0.005 ns
       (``haddr[13]``, base, slow)
   * - hold requirement at an input
     - +0.004 to +0.007 ns
   * - clock-to-output, late
     - +0.005 to +0.011 ns
   * - clock-to-output, early
     - +0.003 to +0.008 ns

The shift mode, the scan ports, ``rst_n`` and the inputs bounded by
``set_max_delay`` were not compared (record in runs/). ``htrans[0]``, which
the design does not read, is untimed in both views.

SRAM models
-----------

The ten SRAMs are the kit's macros. Their Liberty models (NLDM tables at the
three corners) set the read path, the setup and hold of every macro input, and
the macros' share of the power figure, from their Liberty power tables
(1.84 mW of the base revision's 20.86 mW in run ``signoff-1.4``). Their
LEF gives the pins and obstructions, and their layout enters DRC and LVS as a
whole. The Verilog model used in every simulation is the kit's behavioural
one, which ignores ``A_DLY``, ``B_DLY`` and the BIST pins and gives no result
for a read and write of one address on both ports, so the design never does
that. The models hold no noise or crosstalk data, and the macros' internal
supply drop is not part of the IR figure, which stops at their supply pins.
Every macro has a view at each corner, so no figure of this block rests on a
typical-only model.

Known weaknesses
----------------

- The bridge relies on ``clk`` staying faster than ``hclk``, and its event
  crossing on two ``clk`` periods exceeding one ``hclk`` period plus the
  synchronizer's window.
- No ATPG was run. The chains are checked by shifting only, and the SRAMs are
  not tested by them.
- No sign-off check judges crosstalk. Only the router's own estimate says
  that no net ahead of a reset pin can be flipped.
- Density and fill are left to the chip, as above.
- Most output nets are also read inside the block, so an output load above
  the 10 fF of the sign-off constraints lengthens some input paths, which the
  models do not show. With 0.1 pF, the models' limit, on every output, the
  flat netlist's setup requirements at slow grow by up to 0.009 ns
  (``map_ready``, mitigation, run ``views-1.4`` on release 1.3's layouts).
- The cells in the pocket above the parameter memory lie up to 688.0 um (base) and 688.4 um (mitigation) from a
  spare group (run ``layout-1.4``).
- Scan capture observes none of the clock gates' enable logic, because every
  gate is open in scan mode. A stuck enable, for example one that never loads
  a map buffer entry, passes every scan pattern (design review, section Clock
  gating of release 1.3, row G12).
- The core-reset flag's synchronizer is held by the sign-off crossings check.
  A metastable flag cannot be shown in RTL simulation.
- The bridge's model leaves one ``hclk`` edge of margin on the ``rst_n``
  width, as the model-checking document describes.

Two-lane derivative
-------------------

The dual revisions (``rce-dual-base`` and ``rce-dual-mitigation``) share an
outline of their own, 2,298.24 x 1,557.36 um (core 2,288.64 x 1,549.80 um
from (4.80, 3.78) um), with the same ports, pin edges, layers, clocks and
modes as the one-lane revisions. Pins stand at the positions of
``flow/pin_positions-dual.tcl``, the same in both dual revisions. The ADC and
map pins keep to the middle 100 um of channel S, from y 437.5 to 537.5 um on the die.
``make handoff VARIANT=dual-base`` (or ``dual-mitigation``) writes the package
into ``build/rce-dual-base/handoff/`` with the same files as the one-lane
revisions. The static IR drop is computed with the feed points of
``signoff/power_sources-dual.toml``, at the same assumed TopMetal2 crossings
(240 ``VDD`` and 217 ``VSS`` points). In the dual revisions no logic reads an
output's port net, so the timing models carry no special output limit, only
the port buffer's own (``make model-compare``: every port within 0.060 ns of
the flat netlist at three corners). These figures come from
run ``dual-pass-c``, the derivative's first pass, which is not a release.
