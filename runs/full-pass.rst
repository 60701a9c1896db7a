First full pass
===============

Run ``full`` took the one-lane base netlist through every stage to GDS and the
hand-off views (``make final views`` at commit ``5884a89``, 2 min 29 s on six
threads) and ran the sign-off command in full on it (``signoff run
signoff/rce.toml`` at commit ``43cd9ac``, 36 min on twelve cores, most of it
in the DRC deck's extra rules).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - router violations
     - cell area (um2), utilization
   * - clock tree (placement estimates)
     - +1.500 / +3.439
     - +0.329 / +0.101
     -
     -
     - 542,564, 42.3%
   * - route (extracted)
     - +1.602 / +3.524
     - +0.230 / +0.093
     - 0
     - 0
     - 542,821, 42.3%
   * - ECO (nothing left to repair)
     - +1.602 / +3.521
     - +0.230 / +0.093
     - 0
     - 0
     - 542,821, 42.3%
   * - sign-off, both modes
     - +1.598 / +3.537
     - +0.317 / +0.076
     -
     - 0
     - 542,821

The sign-off run passed 27 checks, among them slack, clocks, electrical,
crossings, equivalence, gate-level simulation, coverage, mutants, power, IR
drop, DRC (no marker, density not checked by the command) and LVS, and failed
three::

   FAIL  structure    fail unread_input: htrans[0]
   FAIL  rtl          fail sync/hresetn: the design's JSON says "sync": true, but
                      hresetn resets registers only asynchronously
   ERROR record       runs/signoff.csv has no row for rce-base

The slave takes ``NONSEQ`` and ``SEQ`` alike and ``IDLE`` and ``BUSY`` alike,
so ``htrans[0]`` is unread by design and is now listed under ``[[allow]]``
(commit ``d3b74d0``). ``hresetn`` resets the bus-side registers asynchronously
(the bus releases it in step with ``hclk``), so design.json now says
``"sync": false``. Both checks then passed (``--only structure,rtl``, run
``fix``). The record is written by run ``record``.

The IR drop of run ``full`` was fed over every TopMetal1 strap, which shows
little. With feed points only at the crossings with the SoC's TopMetal2
straps that the integration notes assume (one per net every 200 um), the drop
is 0.061% on ``VDD`` and 0.072% on ``VSS`` at 30.4 mW, against 3% (run ``ir``,
``--only power,ir``).

Clocks at the slow corner (``make utilization-skew``): ``clk`` registers
1.307 to 1.415 ns (skew 0.107 ns), the memories' clock pins 0.750 to 1.002 ns
on their early tap, ``hclk`` registers 0.425 to 0.430 ns. The read issue to
write-back bound is 17 cycles against 20 (``make latency-bound``). The scan
shift through all eight chains and the four-state reset simulation pass on
the placed netlist (``make scan-sim xprop-sim``).

Utilization is 42.3% of the core less the macros, against 51.5%, because the
core is still the plan's. It stays open until the outline is frozen.

Proposed outline
----------------

Run ``outline`` tried the proposed outline of the floorplan document (channels of
160.9 um, south gaps of 78.65 um between macros, pins across the whole gap)
on a scratch copy of the settings at commit ``7d77197``, through ``make
final``. It routed with no violation at 51.6% utilization, setup +1.541 ns and
hold +0.049 ns (flow figures, fast corner). The floorplan check failed it on
two points, both expected from the settings: three channel regions reached
70.4% to 72.4% against the check's 70% bound, and the bus pins lie outside the
span between the halos that the check holds them to. At 51.5% of the core
less the macros the rows, which the halos cut, are about 66% full on average,
so regions of about 65% each cannot all be kept. Both bounds have to move with
the outline when it is frozen. The sign-off command was not run on it.
