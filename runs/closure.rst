Closure in the locked outline
=============================

The runs below took both revisions from the sign-off layouts of commit
``a0ea662`` to layouts whose routing stage reports no net ahead of a reset
pin that a switching neighbour could flip, and whose last global route is
within one track of the router's adjusted capacity. The outline, pins, macro
placement, power grid and layer adjustments are those of the locked outline.
The RTL did not change.

Global-route overflow
---------------------

The last global route of the sign-off layouts ended over the adjusted
capacity by 61 tracks on 59 gcell edges (base) and 174 tracks on 80 edges
(mitigation), all with free tracks. The router's lines are quoted in the
README of tools/, section "Router messages quoted by the run records".

The report of the mitigation revision put 132 of the 174 tracks at the mouth
of the north gap between banks 0 and 1 and 40 at the mouth of the north gap
between banks 1 and 2, next to the pocket above the parameter memory
(picture ``congestion-before.png``, window x 520 to 900 um, y 850 to 1250 um).
Both north gaps are dead ends. They hold no pins and end at the die's north
edge, yet the placer filled them like the channels (base: 66.7% and 51.9% of
their rows). Of the cells in the gap between banks 0 and 1, 585 of 863 belong
to the processing lane and 262 could not be assigned to a unit within four
levels of logic. In the gap between banks 1 and 2, 225 of 379 belong to the
issue unit's scoreboard and 88 to bank 2's wrapper. Every wire of these cells
leaves through the gap's 78 um mouth on Metal2 and Metal4.

Each run below is ``make route`` from the same synthesized netlist in a build
folder of its own, on four threads (``window-metal5`` and ``gap-cap-50``:
three), with the flow scripts of the working tree between
commits ``10d3f9a`` and ``1de926c``. Overflow is that of the stage's last
global route, after the repair on global-route parasitics. Setup and hold are
the routing stage's own figures on its extraction, before the ECO stage.
Noise is the number of the routing stage's warnings that switching
neighbours could flip nets ahead of set or reset pins.

.. list-table::
   :header-rows: 1

   * - run
     - change against the line above
     - overflow, base (edges / tracks)
     - overflow, mitigation
     - channel N west, mitigation
     - setup, base / mitigation (ns)
     - noise
   * - ``gap-empty``
     - north gaps blocked at 40% density (the placer's legalization took the
       cap for a full blockage); ``scan_mode`` branch
     - 4 / 4
     - 23 / 23
     - 82.5%
     - +1.439 / +1.443
     - 0 / 0
   * - ``gap-cap-40``
     - cap on the north gaps lifted after global placement
     - 2 / 2
     - 16 / 18
     - 79.3%
     - +1.147 / +0.662
     - 0 / 0
   * - ``placer-capacity``
     - the placer judges routes against the router's layer adjustments
     - 1 / 1
     - 8 / 8
     - 79.7%
     - +1.421 / +0.711
     - 0 / 0
   * - ``ingest-region``
     - ingest's write registers in a region at the west end of the logic core
     - 6 / 6
     - 5 / 5
     - 81.0%
     - +1.679 / +1.312
     - 0 / 0
   * - ``window-metal5``
     - as ``placer-capacity``, with Metal5 kept off the window memory
     - 0 / 0
     - 6 / 6
     - 79.8%
     - +1.509 / +0.594
     - 0 / 1
   * - ``gap-cap-50``
     - north gaps capped at 50% instead of 40%
     - 0 / 0
     - 0 / 0
     - 79.1%
     - +1.298 / +1.559
     - 0 / 0
   * - ``reset-buffers``
     - every buffer ahead of a reset pin at least ``buf_4``
     - 2 / 2
     - 7 / 9
     - 79.1%
     - +0.790 / +1.448
     - 0 / 0
   * - ``reset-branches``
     - as ``gap-cap-50``, with ``rst_n`` on branches of its own too
     - 0 / 0
     - 3 / 3
     - 79.1%
     - +1.213 / +1.517
     - 0 / 0
   * - ``routing-target``
     - the placer aims its routes at 0.9 of capacity
     - 1 / 1
     - 22 / 28
     - 79.0%
     - +0.706 / +1.480
     - 0 / 0
   * - ``closure``
     - as ``reset-branches``, with a clearance around the TopMetal1 straps
       in the Metal5 keep-out (commit ``22d195f``)
     - 1 / 1
     - 0 / 0
     - 79.1%
     - +1.514 / +1.531
     - 0 / 0

Emptying the gaps (``gap-empty``) cleared their mouths but pushed the
mitigation revision's channel N west to 82.5%, over the floorplan check's
80%, and moved the crowding into that channel. The gaps are now held to half
the placement density during global placement only, which leaves them at
31% and 20% (base) and the channel at 79.1% (``gap-cap-50``). No overflow is
left at either gap's mouth.

The next hot spot was the 20 um slot between bank 3 and the window memory,
which carries the ingest unit's writes from channel S to banks 0 and 3. In the
mitigation revision of ``placer-capacity`` it held 44 wires at mid-height, but
58 to 62 at its ends. Twenty wires passed its north end without reaching
mid-height; the five of them that were read came from the logic core across
the window memory on Metal5 and climbed through the slot's north end into
channel N. Metal5 over the window memory now carries only its supply (commit
``41bf988``), and those wires climb in the logic core instead. The first
keep-out also covered the landings of the TopMetal1 straps' vias, and the
router's own check counted 108 shorts against it in the runs from
``window-metal5`` to ``routing-target``. A clearance of 1 um around the straps
removed them (commit ``22d195f``, 0 in ``closure``). A region that moved
ingest's 47 write registers towards the logic core (``ingest-region``) did not
shorten the slot's traffic at its ends and took channel N west over 80%, so it
was dropped. The placer's aim (``routing-target``) and 100 rounds of the
global router in place of its own early end (both revisions on the clock trees
of ``reset-branches``: 0 and 3 edges, no change) gave nothing either.

The last runs differ by one to three edges from one small change to the next,
each time at a different place with free tracks. The committed flow
(``closure``) leaves one edge in the base revision, at the die's west edge
beside the north-west corner of bank 3, where a column of the global route's
grid is mostly the 4.8 um core margin (capacity 13, usage 14). It carries part
of ingest's write data from channel S to channel N round the west side of
bank 3.

The mitigation revision's last global route has no overflow. The base
revision's edge is listed in ``signoff/pending`` under
``global_route_overflow``. Detailed routing of both revisions ends with no
violation.

The global router keeps the markers of an earlier route in the database, and a
route that stores none writes the old ones into its report, with a warning.
The routing stage now removes them before each route, writes an empty report
when there is no overflow, and puts the count into its figures
(``global_route_overflow_edges``).

Noise on reset pins
-------------------

The routing stage of the sign-off layouts warned that switching neighbours
could flip three nets ahead of set or reset pins in the base, the worst
``net9540`` by 0.72 of the supply, and two in the mitigation revision, the
worst ``net9681`` by 0.65.

``scan_mode`` enters at the scan pins between banks 6 and 7 and selects the
core reset in the bypass multiplexer of the reset synchronizer, about 1 mm
away beside the synchronizer in channel S. It also drives the clock gates'
test inputs and the scan-out gates. The constraints hold it at a constant in
both modes, so the clock-tree stage lifts that case analysis for the repair of
limits, and the repair buffered it for slew alone: the port buffer, then a
chain of six ``sg13g2_buf_1`` cells with wires of 275, 194, 118, 114, 116 and
17 um to the multiplexer's select, one branch of which runs 1,311 um up the
north gap between banks 1 and 2 (``net9541``). ``net9540`` is the 275 um link
up the gap between banks 6 and 7. ``rst_n`` reached the multiplexer's other
input through a chain of the repair as well. In one trial run
(``window-metal5``) the multiplexer's output was flagged instead, with
``rst_n``'s chain holding a ``sg13g2_buf_1`` on a 102 um wire.

The clock-tree stage now takes every load of ``rst_n`` and ``scan_mode``
behind which a reset pin lies off the repair's chain, removes the buffers left
without loads, and drives those loads through branches of ``sg13g2_buf_4``
from the port buffer, at most 150 um apart, one branch for loads within
60 um of one another. The branches are kept from later repairs. The other
loads of ``scan_mode`` keep the repair's tree::

   base:       reset branch from rst_n: 2 loads, 150 um, 1 buffers
               reset branch from rst_n: 3 loads, 570 um, 3 buffers
               reset branch from scan_mode: 1 loads, 955 um, 6 buffers
   mitigation: reset branch from rst_n: 5 loads, 383 um, 2 buffers
               reset branch from scan_mode: 1 loads, 1248 um, 8 buffers

No routing stage from ``gap-empty`` on warned, but for ``window-metal5``
(before ``rst_n`` had its branches), and neither does the committed flow. A
trial that gave every buffer ahead of a reset pin at least ``buf_4``
(``reset-buffers``) resized 819 (base) and 991 buffers, which would take the
mitigation revision over its area cap, and was dropped. The ECO stage still
runs its repair round on every layout.

No sign-off check judges crosstalk, so the warning of the router's own
estimate is the only evidence that no such net is left.

Hold buffers
------------

Each stage's hold repair aims at 0.1 ns. On the layouts of the committed
flow the clock-tree, routing and ECO stages inserted 55, 37 and 226 hold
buffers in the base and 64, 62 and 143 in the mitigation revision. Each
buffer was classified by the endpoints it serves, with the state that its
repair saw rebuilt from the stage's database (placement estimates, the routing
stage's global-route parasitics, the ECO stage's extraction with the
constraints read again); the rebuilt worst hold slack matched each stage's
log. "Padding" counts the ECO buffers whose endpoints all met 0.1 ns before.

.. list-table::
   :header-rows: 1

   * - endpoints served, base / mitigation
     - clock tree
     - routing
     - ECO, under 0.1 ns
     - ECO, padding
   * - scan chain hops (Q to ``SCD``)
     - 5 / 0
     - 12 / 44
     - 0 / 0
     - 177 / 74
   * - scan chain heads (``scan_in`` to the first flop)
     - 1 / 2
     - 2 / 1
     - 2 / 0
     - 5 / 5
   * - clock-domain crossings
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - input ports (ADC stream, ``map_ready``)
     - 38 / 37
     - 0 / 0
     - 1 / 0
     - 20 / 23
   * - output ports (``map_*``)
     - 11 / 25
     - 21 / 13
     - 0 / 0
     - 0 / 27
   * - SRAM input pins
     - 0 / 0
     - 0 / 1
     - 0 / 4
     - 7 / 3
   * - register to register, ``clk``
     - 0 / 0
     - 2 / 3
     - 0 / 0
     - 14 / 7

Every buffer serves a miss at the fast corner; no slow-corner scene needed
one. Scan hops, output ports and register paths miss in both modes at once,
with the same slack, because the kit's flops check hold at ``SCD`` in mission
mode too. Chain heads miss in shift mode only, and SRAM inputs in mission
mode only. No hold check crosses between ``clk`` and ``hclk``.

The clock structure causes two of these buffers, and no group:

- The routing stage's buffers on scan hops and register paths (14 in the
  base, 47 in the mitigation revision) come from its global-route estimate,
  which makes some branches of the tree late by 0.04 to 0.09 ns (the gated
  branch in the base, one half of the tree and the lane's gate in the
  mitigation revision). Extracted, the same pairs are skewed by -0.005 to
  +0.06 ns, and all but two of those ends would meet 0.1 ns without their
  buffers (an estimate). The two are mitigation hops between ``u_map.store``
  registers from one half of the tree into the other, which is about 0.04 ns
  behind it extracted.
- The 13 output-port buffers of the mitigation revision's routing stage all
  count from the budget's reference register, which lies behind the lane's
  clock gate and comes out late in the estimate. The other port buffers and
  the chain heads come from the port budgets, and would miss even at zero
  skew.
- The SRAM inputs miss by the macros' own hold time of about 0.32 ns. The
  memory clock pins arrive 0.15 to 0.24 ns before the registers' median at
  the fast corner (the memory tree is shallower), which gives these inputs
  slack rather than taking it.

The ECO round's buffers are nearly all padding (223 of 226, and 139 of 143):
its repair aims past the margin, and its worst padded ends went from 0.103 to
0.158 ns before to 0.15 to 0.22 ns after, spread over all groups. A trial of
the same repair that pads only ends under the margin added 2 buffers in each
revision and left hold at 0.103 and 0.108 ns. It was not adopted here: the
option belongs to the router alone, and a change of the hold aim needs a
sign-off run of its own. On the sign-off layouts of commit ``a0ea662`` the
same classification gave the same picture (155 of 166 and 175 of 176 ECO
buffers padding, no tree-caused group).

Sign-off
--------

Runs ``signoff-base-closure`` and ``signoff-mitigation-closure`` took the
layouts of ``closure`` through the full sign-off, side by side on six threads
each (``signoff run signoff/rce.toml -j 6 --record``, and ``-D
variant=mitigation``, 43 and 46 min). Both ended::

   SIGNOFF PASS rce-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rce-mitigation: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, before / after
     - mitigation, before / after
   * - setup slack (ns)
     - +1.272 / +1.430
     - +0.813 / +1.519
   * - hold slack (ns)
     - +0.128 / +0.107
     - +0.125 / +0.114
   * - cell area (um2)
     - 550,255 / 546,318
     - 595,130 / 591,917
   * - power (mW)
     - 31.1 / 30.8
     - 32.7 / 32.7
   * - IR drop, worse rail
     - 0.065% / 0.052%
     - 0.057% / 0.072%
   * - global-route overflow (tracks)
     - 61 / 1
     - 174 / 0

The project's own checks pass on both final netlists: scan shift through all
eight chains, the four-state reset, the latency bound (17 cycles), utilization
(51.2% and 55.5%) and the floorplan check. Utilization fell by 0.4 and 0.3
points with fewer buffers, and stays within the base target's band of 51.0 to
52.0%; the mitigation revision is 5,572 um2 under its cap.

What was not checked
--------------------

- The overflow figures are the router's own, at its adjusted capacity.
- Clock arrivals for the hold classification were read at the fast corner in
  mission mode only, and the clock-tree stage's state was rebuilt with its
  setup repair kept.
- The trial runs were not taken through sign-off.
