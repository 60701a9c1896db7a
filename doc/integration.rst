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
``layout-1.4`` unless another run is named. The two-lane derivative has an
outline and pins of its own (see Two-lane derivative).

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
   * - ``rce_func.sdc``, ``rce_shift.sdc``, ``rce_capture.sdc``
     - the constraints of the mission mode, of scan shift and of scan capture
       for the flat netlist, written after the clock tree from the project's
       SDC. Each port budget names, as its reference pin, the clock pin of the
       register whose arrival at the slow corner is nearest the mean arrival
       of its clock's registers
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

``scan_mode`` is static: low in the mission mode, high for test. It bypasses
the reset synchronizers and does nothing else. ``scan_en`` switches between
shift and capture. It drives the ``SCE`` pin of every scan flop and every
clock gate, holds every SRAM's memory enable low, and gates ``scan_out``, which
is low whenever ``scan_en`` is low. In release 2.0 and earlier the clock
gates' test pins and the ``scan_out`` gating were on ``scan_mode``, so every
gate was open in capture and capture observed none of the enable logic.

A pattern is applied as follows, with ``scan_mode`` high throughout and both
resets held high:

1. Shift, with ``scan_en`` high, at 25 MHz on both clock pins. The last
   response comes out on ``scan_out`` while the next pattern goes in.
2. ``scan_en`` falls within 10 ns (a quarter of the 40 ns test period)
   of the last shift edge, and the capture edge comes one period after that
   shift edge. The fall then reaches every ``SE`` and ``SCE`` pin in time
   (timing mode ``capture``).
3. One clock gives one capture pulse, and the other stays stopped. Patterns
   capture on ``clk`` and on ``hclk`` in turn, so that each domain's gates
   are exercised with the other domain's registers holding their loaded
   values.
4. ``scan_en`` rises before the first unload strobe. ``scan_out`` shows the
   first response bit only after that rise, since it is low while ``scan_en``
   is low.

In capture each clock gate follows its functional enable. The test program
must mask the response bits that scan does not control: every register that
loads SRAM read data, since no chain loads the memories, and every register
that captures from the other clock's domain, such as a synchronizer's first
stage. The eight bank output gates clock only registers that load SRAM read
data, so a fault on their enables cannot be observed in capture, and neither
can one on the bus bridge's request gate, whose registers all load data from
the ``hclk`` half. The test program asserts and releases ``rst_n`` with both
clocks stopped.

``make capture-faults`` simulates stuck-at faults on every gate's enable pin
and on every cell output that reaches only gate enables, with 4,096 random
loads, one capture each and the masks above. On every release 2.3 level it
detects every such fault outside those nine gates (194 of 194 in the base
revision, 204 of 204 in the mitigation revision, 194 of 194 and 208 of 208 at
two lanes, run ``record-2.3b``), and on release 2.0's netlists none (run
``capture-faults-2.1``).
The figure shows that capture now observes the gate enables. It is no
test-pattern-generation coverage: no ATPG was run, faults elsewhere in the
logic and transition faults were not simulated, and the patterns that the
SoC's tester applies are its own.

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
     - 21.01 mW
     - 22.17 mW
   * - static IR drop, ``VDD``
     - 0.089% (1.07 mV)
     - 0.108% (1.29 mV)
   * - static IR drop, ``VSS``
     - 0.092% (1.11 mV)
     - 0.078% (0.94 mV)

The figures come from run ``record-2.3b``. The worst points lie at the foot of the bus-pin gap, where the
AHB slave, the ``hclk`` tree and the ``clk`` root buffer are packed.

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
- Scan capture cannot observe the enables of the eight bank output gates and
  of the bus bridge's request gate (see Scan).
- The core-reset flag's synchronizer is held by the sign-off crossings check.
  A metastable flag cannot be shown in RTL simulation.
- The bridge's model leaves one ``hclk`` edge of margin on the ``rst_n``
  width, as the model-checking document describes.

Two-lane derivative
-------------------

The two-lane derivative (levels ``rce-dual-base`` and ``rce-dual-mitigation``)
has the ports, clocks, modes and register map of the one-lane block, and
``ID[1:0]`` gives the lane count. Both two-lane revisions share one outline,
one set of pin positions and one power grid, so either drops into the same
place in the SoC. The outline and the pin positions differ from the one-lane
block's, so a SoC floorplan made for one lane must be adjusted.

The die is 2,298.24 x 1,557.36 um (3,579,187 um2) and the core 2,288.64 x
1,549.80 um from (4.80, 3.78) um, as the floorplan document derives them
(sections Two-lane derivative and Outline of the two-lane derivative). The
macros keep the one-lane arrangement and orientations, with taller channels
and wider gaps. Seen from the die's lower-left corner, the bank columns start
at x 4.80, 805.92 and 1,607.52 um and the strips at y 3.78, 585.90 and
1,168.02 um, and channel S runs from y 389.15 to 585.90 um. The parameter memory lies
on bank 4's north face at (1,508.64, 975.24) um, and the window memory is
turned against bank 3's east side at (710.40, 585.90) um. Its south end is
level with bank 3's south face, so it reaches 31.27 um into channel N and
none into channel S (run record Global-route overflow of the two-lane base).

Layout figures come from run ``record-2.3b``.

.. list-table:: Layout figures of release 2.3
   :header-rows: 1

   * - figure
     - dual base
     - dual mitigation
   * - power, workload run (of it clock, macros)
     - 28.110 mW (5.286, 3.204)
     - 29.608 mW (5.935, 3.218)
   * - static IR drop, worst rail
     - 0.133% (1.59 mV), ``VDD``
     - 0.125% (1.50 mV), both rails
   * - ``clk`` register skew, port-register skew in the mission mode (sign-off)
     - 0.189 ns, 0.060 ns
     - 0.362 ns, 0.116 ns
   * - mean insertion at slow, ``clk`` registers, ``clk`` memories, ``hclk``
       registers (``make utilization-skew``)
     - 1.967, 1.186, 0.893 ns
     - 1.991, 1.259, 0.922 ns
   * - model figures compared, outside the bounds, largest pessimism
       (``make model-compare``, on the same layouts, run ``handoff-checks-2.3``)
     - 978, 0, +0.011 ns
     - 978, 0, +0.011 ns
   * - wire capacitance at slow (sign-off)
     - 529.5 pF
     - 539.6 pF

Views
~~~~~

``make handoff VARIANT=dual-base`` (or ``dual-mitigation``) writes the package
into ``build/rce-dual-base/handoff/`` (or ``build/rce-dual-mitigation/``),
with the files, corners and SPEF scaling of the one-lane Views section, 20
files for each revision in run ``release-2.3``. The two-lane levels are
constrained by the same project SDC as the one-lane revisions, with the same
clock periods and port budgets.

Pins and layers
~~~~~~~~~~~~~~~

The block is placed in R0. Pins stand at the positions of
``flow/pin_positions-dual.tcl``, written from the dual base revision's
floorplan and the same in both two-lane revisions. Each pin is 0.20 um wide
and reaches 0.72 um in from the die edge. The bus and scan spans run from
bank edge to bank edge, halos included.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - span on the die (um)
     - pin centres (um)
     - layers (pins)
   * - ADC
     - ``adc_*``
     - west, middle 100 um of channel S
     - y 437.5 to 537.5
     - y 506.94 to 537.18
     - Metal3 (37)
   * - map
     - ``map_*``
     - east, middle 100 um of channel S
     - y 437.5 to 537.5
     - y 453.18 to 537.18
     - Metal3 (35)
   * - bus
     - ``h*``, ``irq``, ``clk``, ``rst_n``
     - south, between banks 5 and 6
     - x 690.29 to 805.92
     - x 690.72 to 796.32
     - Metal2 (57), Metal4 (38)
   * - scan
     - ``scan_*``
     - south, between banks 6 and 7
     - x 1,491.41 to 1,607.52
     - x 1,492.32 to 1,545.12
     - Metal2 (11), Metal4 (7)

``clk`` is at x 731.04 um, ``rst_n`` at x 721.44 um, ``hclk`` at x 760.80 um
and ``hresetn`` at x 761.76 um, all on Metal2. Signals use Metal1 to Metal5
inside the block, and the abstract is written as for one lane, with TopMetal1
obstructed between the supply straps and TopMetal2 free for the SoC over the
whole block. ``make abstract-trial`` passed 33 items and the cover check 7 on
both revisions' views of the release layouts. The obstructed share of each
layer and the pins' antenna ratios were not read from the two-lane abstracts,
and the chip's antenna check must count the block's own wire on its output
nets, as for one lane.

Clocks and resets
~~~~~~~~~~~~~~~~~

The clock, reset and scan ports work as in the one-lane revisions, and every
requirement of the one-lane Clocks and resets section holds unchanged. The ``clk`` tree's root buffer
stands at the die's centre, in the logic core. The memories take their clock
from an early tap beside the root, through one buffer in each channel and one
at each macro's pins, so that read data keep their useful skew. Every
register whose clock pin traces back to ``hclk`` stands with the AHB slave in
the lower half of the bus-pin gap (128 registers in the dual base). A clock
gate that shares a trunk net gets a buffer of its own, fed from the net one
stage up, and no ``clk`` net above the leaf buffers has wire on Metal5
(floorplan document, section Clock tree of the two-lane die). Clock arrivals
at the port registers lie within 0.098 ns of each clock's mean in both modes. The ``clk`` scan chains
hold 700 or 701 flops in the dual base and 745 or 746 in the dual mitigation
revision, and the ``hclk`` chain 127 in both.

Power
~~~~~

The grid follows the one-lane rules. The supply pins are TopMetal1 straps 3.2
um wide, ``VDD`` and ``VSS`` alternating 37.8 um apart, one pair every 75.6
um, the first centred 20.0 um from the core's west edge. Over the two-lane
core that gives 61 straps, 31 ``VSS`` from x 24.8 to 2,292.8 um and 30 ``VDD``
from x 62.6 to 2,255.0 um, each from the die's south edge to its north edge.
Every gap between banks holds a full ``VSS`` strap over its rows, so the
two-lane grid has none of the one-lane grid's short ``VSS`` straps.

The static IR drop is computed with the feed points of
``signoff/power_sources-dual.toml``, at the same assumed TopMetal2 crossings
as for one lane (horizontal straps one pair every 200 um, ``VDD`` at y 100 um
and ``VSS`` 100 um above it). These are 240 ``VDD`` points (8 crossings on
each of 30 straps) and 217 ``VSS`` points (7 on each of 31 straps). The SoC
must cross the straps at this pitch or denser and join the two layers at
every crossing, and keep its own grid to what the block's drop leaves of the
supply's 3% allowance. The worst points lie at the ``clk`` and ``hclk`` tree
buffers next to the bus pins (x 718 to 783 um, y 200 to 204 um), on ``VDD``
0.139% / 0.159% and on ``VSS`` 0.102% / 0.123% (dual base / dual mitigation).

Fill and density
~~~~~~~~~~~~~~~~

The GDS carries no fill on any layer. ``make density`` ran on the GDS of the
release layouts outside sign-off, with the die as the chip area. 11 of the
kit's 37 density rules fail in both revisions, all of them minimum densities.
Metal3 and Metal4, which passed narrowly on release 1.3's one-lane GDS, lie
under their minimum here. The SoC's fill must bring every failing layer to its
minimum, keeping the kit's spacing to the block's wires on Metal1 to Metal5
and clear of the TopMetal1 straps, and should lift Activ, which stands within
a point of its minimum. Every maximum passes.

.. list-table:: Density of the release layouts, without fill
   :header-rows: 1

   * - layer
     - minimum
     - dual base
     - dual mitigation
   * - Activ
     - 35%
     - 35.65%
     - 35.81%
   * - GatPoly
     - 15%
     - 18.57%
     - 18.31%
   * - Metal1
     - 35%
     - 32.00%, fails
     - 32.35%, fails
   * - Metal2
     - 35%
     - 29.04%, fails
     - 28.88%, fails
   * - Metal3
     - 35%
     - 33.30%, fails
     - 33.71%, fails
   * - Metal4
     - 35%
     - 33.28%, fails
     - 33.34%, fails
   * - Metal5
     - 35%
     - 8.54%, fails
     - 8.67%, fails
   * - TopMetal1
     - 25%
     - 8.49%, fails
     - 8.49%, fails
   * - TopMetal2
     - 25%
     - 0%, fails
     - 0%, fails

In the kit's windows of 800 by 800 um (25% minimum), the dual base fails on
Metal2 in 6 windows (lowest 12.68%), Metal3 in 3 (16.48%), Metal4 in 3
(17.02%) and Metal5 in 15 (6.96%), and the dual mitigation revision on
Metal2 in 7 (12.42%), Metal3 in 3 (18.15%), Metal4 in 3 (17.54%) and Metal5
in 15 (6.46%).

Timing models
~~~~~~~~~~~~~

The models are written as for one lane, with one difference at the outputs.
In the two-lane levels no logic reads an output's port net. Every load of a
port net was moved to the register side of its port buffer (139 loads in each
revision), and the floorplan check fails a routed
two-lane layout on which any cell but the port buffer stays on an output's
port net. The load on an output therefore changes only that output's
clock-to-output time, which the models show, so they carry no special output
limit, only the port buffer's own. ``make model-compare`` applies the
one-lane bounds (0.060 ns pessimistic, 0.020 ns optimistic), and every port
lies within them on the release layouts (most pessimistic port +0.011 /
+0.012 ns, most optimistic +0.009 ns, dual base / dual mitigation). The SPEF totals of each corner against sign-off were not
compared for the two-lane levels.

Known weaknesses of the two-lane levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ``clk`` tree and gate power is 1.4% / 4.8% above the first pass's,
  and the dual mitigation revision's last global route leaves 1 gcell edge
  one track over, with no router violation after detailed routing (README,
  State).
- Figures not recorded for the two-lane levels are named in their sections.
- Mutant 105 survives the locked testbench at two lanes, and only the issue
  unit test kills it.
- The one-lane weaknesses hold as well, except the one on output loads.
