Integration notes
=================

The radar cube engine is delivered as a hard block with its GDS, a LEF
abstract, Liberty timing models at the slow, typical and fast corners, the
routed netlist, SPEF and the SDC of each mode (``make views``), in two
revisions, ``base`` (``build/rce-base/views``) and ``mitigation``
(``make views VARIANT=mitigation``, ``build/rce-mitigation/views``). The
revisions share the outline, pins, macro placement and power grid, so either
drops into the same place in the SoC, and ``ID[4]`` tells them apart. This
note lists what the SoC must provide and what it can rely on.

Placement and pins
------------------

The block is a rectangle of about 3:2 with the ADC stream on the west edge
(the west end of channel S), the map on the east edge (the east end of
channel S), and the AHB-Lite slave, ``irq``, ``clk`` and ``rst_n`` in the gap
between banks 5 and 6 on the south edge, with the scan ports in the gap between
banks 6 and 7. The front end of the ADC abuts the west edge, and the DMA that
takes the map sits across the die, as the port budgets assume (ADC 4.5 ns and
map 5.0 ns, AHB 5.5 ns in and 6.0 ns out, each from the mean clock arrival at
the port registers). Signals use Metal1 to Metal5 inside the block. TopMetal2
is free for the SoC over the whole block.

Power
-----

The block's supply pins are its TopMetal1 straps, vertical over the whole
block (``VDD`` and ``VSS`` alternating, one pair every 75.6 um). The SoC must
cross them with TopMetal2 straps and join the two layers at every crossing. The
block's static IR drop is computed with feed points at such crossings: one
``VDD`` and one ``VSS`` strap every 200 um, ``VDD`` 100 um above the block's
south edge and ``VSS`` 100 um above that (``flow/power_sources.py``). A SoC
grid with fewer crossings gives more drop than the block's figure. The block's
drop adds to the SoC grid's own drop up to those crossings, so the SoC must
budget its grid for the rest of the supply's allowance. The block's own share
is under 0.08% of the supply in both revisions (runs ``signoff-base-closure``
and ``signoff-mitigation-closure`` in runs/), against its limit of 3%. Feed points are
placed only where a TopMetal1 strap runs, since the window memory's grid cuts
a few straps.

Clocks and resets
-----------------

``clk`` (100 MHz) and ``hclk`` (80 MHz) are asynchronous to each other, but
the bus bridge relies on ``clk`` staying faster than ``hclk`` at all times,
jitter and drift included. ``rst_n`` must be low for at least 50 ns and reaches
the ``clk`` domain through a two-flop synchronizer. ``hresetn`` is taken as
AMBA defines it, asserted asynchronously and released synchronously to
``hclk``, and may be as short as one ``hclk`` edge. At power-up both clocks
must run while the resets are low, for at least four ``hclk`` cycles before
``hresetn`` rises, because some synchronizers on the ``hclk`` side have no
reset. The interface document gives what each reset alone does at the
ports. A receiver of the map that is not reset with the engine must take a map
that ends without ``map_last`` as lost.

Test
----

``scan_mode`` is static: low in the mission mode, high for scan. In scan mode
it bypasses the reset synchronizers, opens the clock gates' test pins and holds
``scan_out`` live (``scan_out`` is low whenever ``scan_mode`` is low). The
eight chains are ``scan_in[0..6]`` to ``scan_out[0..6]`` on ``clk`` (612 or
613 flip-flops each in the base, 657 or 658 in the mitigation revision) and
``scan_in[7]`` to ``scan_out[7]`` on ``hclk`` (127 flip-flops). Shift runs at 25 MHz with both resets held high, and the
test program asserts and releases ``rst_n`` with both clocks stopped. Every
SRAM's memory enable is held low while ``scan_en`` is high, so the memories
are not tested by the chains.

Timing views
------------

The Liberty models are written one corner to a session from the mission-mode
SDC without its driving cells, so a port's arc holds no cell of the SoC's. The
SoC must time the ports against the models at each corner and keep its own
clock insertion to the block's ports within the budgets above.
