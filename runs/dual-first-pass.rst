First full pass of the two-lane derivative
==========================================

Both two-lane revisions were taken from synthesis through scan insertion,
placement, the clock tree, routing, the ECO round and GDS, and signed off in
both modes. Three passes ran, each ``make final`` from synthesis for both
revisions side by side (six and five or six threads).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - outline (core, um)
     - change
   * - ``dual-pass-a``
     - ``259fd6c``
     - 2,319.84 x 1,549.80, estimated from synthesis
     - the plan with the corrections of the placement trials
   * - ``dual-pass-b``
     - ``edb8ac8``
     - 2,288.64 x 1,549.80, derived from ``dual-pass-a``
     - outline derived at 51.5% (floorplan document, Outline of the
       two-lane derivative)
   * - ``dual-pass-c``
     - ``d46b21d``
     - 2,288.64 x 1,549.80
     - the ADC registers kept out of the ingest region, ADC and map pins in
       the middle 100 um of channel S

The placement of ``dual-pass-c``'s base revision left one gcell edge one
track over in its global route. Its congestion map, drawn by ``make
congestion-picture`` from the placed DEF, is ``dual-base-placement-congestion.png``
here, and the routed layout's picture is the derivative's picture in doc/.

.. image:: dual-base-placement-congestion.png
   :width: 600

``dual-pass-b`` was not signed off. Its floorplan check failed on the dual
mitigation revision's placement: the ingest region had taken five ADC
registers from their strip, and they stood 408 to 568 um from their pins.
With that fixed, one register still stood 156 um from its pin, because the
strip ran the whole 157 um of the taller channel against the check's reach
of 150 um, so the pins and strips of ``dual-pass-c`` keep to the middle 100 um.

.. list-table:: Layout stages, slow corner setup and fast corner hold from the flow's own reports
   :header-rows: 1

   * - run, revision
     - cell area (um2), utilization
     - setup, route (ns)
     - hold, after the ECO round (ns)
     - global route overflow (edges)
     - router violations
   * - ``dual-pass-a``, dual-base
     - 686,687, 49.7%
     - +1.679
     - +0.121
     - 0
     - 0
   * - ``dual-pass-a``, dual-mitigation
     - 728,418, 52.7%
     - +1.324
     - +0.114
     - 3
     - 0
   * - ``dual-pass-b``, dual-base
     - 682,292, 51.2%
     - +1.236
     - +0.118
     - 0
     - 0
   * - ``dual-pass-b``, dual-mitigation
     - 728,922, 54.7%
     - +1.300
     - +0.118
     - 0
     - 0
   * - ``dual-pass-c``, dual-base
     - 684,310, 51.3%
     - +1.105
     - +0.120
     - 8
     - 0
   * - ``dual-pass-c``, dual-mitigation
     - 728,545, 54.6%
     - +1.262
     - +0.121
     - 0
     - 0

Sign-off
--------

``make signoff REVISIONS="dual-base dual-mitigation" THREADS=6`` on the
layouts of ``dual-pass-c`` passed every check but ``record``, since
runs/signoff.csv had no row for the two-lane levels yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rce-dual-base: run once with --record, and commit it

The same command with ``SIGNOFF_FLAGS=--record`` (run ``dual-pass-c``, the
figures below) ended::

    dual-mitigation | SIGNOFF PASS rce-dual-mitigation: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    dual-base | SIGNOFF PASS rce-dual-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on both final netlists and layouts: scan shift
through all eight chains (701 x 6 + 700 and 127 flops in the base, 746 x 3 +
745 x 4 and 127 in the mitigation revision), the four-state reset, the
latency bound (14 cycles for every sample at two lanes, bound 20), the
utilization and skew target, the floorplan check and the clock crossing
check. ``make handoff`` wrote 19 files for each revision. The figures are
recorded in runs/signoff.csv.

.. list-table:: Sign-off figures, run ``dual-pass-c``
   :header-rows: 1

   * - figure
     - dual-base
     - dual-mitigation
   * - cells at synthesis, registers
     - 34,446, 5,033
     - 37,087, 5,345
   * - placed cells, cell area
     - 43,540, 684,310 um2
     - 46,079, 728,545 um2
   * - utilization of the core less the macros
     - 51.3% (target 51.5%, window 51.0 to 52.0%)
     - 54.6% (cap 56%, 18,300 um2 under it)
   * - die
     - 2,298.24 x 1,557.36 um, 3,579,187 um2
     - the same
   * - setup, worst of all modes and corners
     - +1.215 ns (func, slow)
     - +1.384 ns (func, slow)
   * - hold, worst of all modes and corners
     - +0.121 ns (func and shift, fast)
     - +0.120 ns (func and shift, fast)
   * - wire length, wire capacitance at slow
     - 3,007,865 um, 546.3 pF
     - 2,852,007 um, 516.9 pF
   * - DRC, LVS, antennas
     - 0 markers, clean, 0
     - 0 markers, clean, 0
   * - workload power (of it clock, macros)
     - 28.010 mW (5.088, 3.211)
     - 29.283 mW (5.590, 3.213)
   * - static IR drop
     - 0.373% (4.47 mV)
     - 0.303% (3.63 mV)
   * - ``clk`` skew, port-register skew (sign-off)
     - 0.314 ns, 0.130 ns
     - 0.281 ns, 0.174 ns
   * - cube cycles at two lanes, lanes
     - 24,603, 2
     - 24,604, 2
   * - coverage, mutants
     - 100% lines and branches, 93.3% (28 of 30)
     - 100%, 96.7% (29 of 30)

Clock tree
----------

``make utilization-skew`` (slow corner, max RC, run ``dual-pass-c``):

.. list-table::
   :header-rows: 1

   * - clock pins
     - dual-base, insertion (mean), skew
     - dual-mitigation, insertion (mean), skew
   * - ``clk`` registers
     - 1.850 to 2.180 ns (2.006), 0.329 ns
     - 1.887 to 2.182 ns (2.025), 0.295 ns
   * - ``clk`` memories
     - 0.963 to 1.264 ns (1.227), 0.301 ns
     - 1.008 to 1.314 ns (1.277), 0.306 ns
   * - ``hclk`` registers
     - 0.770 to 1.007 ns (0.871), 0.237 ns
     - 0.836 to 1.116 ns (0.933), 0.280 ns

The read-data gain of the early memory clocks is 0.611 to 0.845 ns for the
banks in the base revision and 0.675 to 0.874 ns in the mitigation revision,
0.679 and 0.675 ns for the parameter memory and 1.014 and 0.967 ns for the
window memory. 17 (base) and 30 (mitigation) clock gates on trunk nets got a
buffer of their own. In ``dual-pass-c`` no ``clk`` net
above the leaves has wire on Metal5, against 6 in release 1.4's mitigation
revision, and one ``hclk`` net of the dual base does (``make
clock-crossings``). All 128 ``hclk`` registers stand in the bus-pin gap's
region.

The register skew is 0.31 and 0.28 ns at sign-off, against 0.18 ns in
release 1.4, and the port-register skew 0.13 and 0.17 ns against 0.06 ns.
The tree was built as in release 1.4 and not yet tuned for the larger die.

Path groups
-----------

``make path-groups`` on the final DEFs, worst slack in ns with the number of
endpoints, mission mode:

.. list-table::
   :header-rows: 1

   * - group
     - base, setup slow
     - base, hold fast
     - mitigation, setup slow
     - mitigation, hold fast
   * - register to register
     - +1.215 (10,517)
     - +0.121
     - +1.384 (11,188)
     - +0.120
   * - memory read
     - +1.422 (352)
     - +1.312
     - +1.491 (352)
     - +1.355
   * - memory write
     - +1.622 (628)
     - +0.248
     - +2.068 (636)
     - +0.213
   * - input
     - +1.580 (207)
     - +0.128
     - +1.661 (207)
     - +0.151
   * - output
     - +3.869 (69)
     - +0.134
     - +3.912 (69)
     - +0.149
   * - clock gate
     - +3.693 (52)
     - +0.329
     - +3.593 (56)
     - +0.365
   * - bus
     - +8.091 (215)
     - +0.122
     - +6.292 (215)
     - +0.128

The limiting setup paths are logic depth: in the base revision lane 1's
window multiply (``g_lane[1].u_lane.window_high[1]`` to
``g_lane[1].u_lane.delay[0][27]``, 43 stages), in the mitigation revision the
running mean's multiply (``u_ingest.sample_data[1]`` to
``g_mitigation.u_mitigation.measure_product[19]``, 56 stages). The worst
memory read is bank 2's (base) and bank 3's (mitigation) read-data register,
with the macro's 7.90 and 7.82 ns of clock-to-output. The tables for all
modes and corners are written by the target to
``build/rce-<revision>/path_groups/path_groups.txt``.

Views and output ports
----------------------

The dual revisions move every internal load of an output's port net to the
register side of its port buffer (139 loads in each revision), and their
timing models carry no special output limit. ``make model-compare`` then
found every port of both models within the bound of 0.060 ns of the flat
netlist at slow, typical and fast (978 figures a revision, no failure).
The floorplan check now fails a routed layout of a level with this setting
when any cell but the port buffer stays on an output's port net. It passes
on both final DEFs of ``dual-pass-c``, and on release 1.4's base layout under
the dual settings it reports ``outputs read inside the block on their port
net: 69`` (a pytest case holds the same on the placed base layout).

Rebuild
-------

``make final VARIANT=dual-base`` and ``VARIANT=dual-mitigation`` (six threads
each) in a fresh clone of ``ad5d383``, with an empty build folder and home,
gave the final DEFs of ``dual-pass-c`` byte for byte (SHA-256 ``86ae518a...``
and ``088cbe33...``), so the committed pin positions and settings rebuild the
signed-off layouts.

One-lane revisions
------------------

The flow changes of the derivative are switched by the level, and their
shared parts (the clock trace moved to its own file, the unit regions'
code) leave the one-lane layouts as they were. ``make final VARIANT=base``
and ``VARIANT=mitigation`` (three threads each, flow of ``d46b21d``) gave
final DEFs with the SHA-256 sums of run ``signoff-1.4`` (``5dec0218...``
and ``731e36f9...``), so release 1.4's sign-off stands for them and they were
not signed off again.

Open after the first pass
-------------------------

- The last global route of ``dual-pass-c``'s base revision leaves 8 gcell
  edges one track over, at the window memory's south-west and south-east
  corners and beside the parameter memory's west end. Detailed routing
  ends with no violation, and sign-off's routing check passes.
- Register skew and port-register skew, as above.
- Mutant 105 survives the locked testbench at two lanes, so the sign-off
  mutant check reports it; the issue unit test kills it (run record
  verify-dual).
- The placement region of the plan for each lane was dropped (runs
  dual-placement). The lanes are placed by the timing-driven placer.
- No fill. ``make density`` (four threads each, on the GDS of
  ``dual-pass-c``) fails 11 of the kit's 37 density rules in both revisions,
  all of them minimum densities as on release 1.3's GDS, where Metal3 and
  Metal4 passed, though. Metal1 to Metal4 stand at 29 to 34%
  against a minimum of 35%, Metal5 at 8.7 / 8.5%, TopMetal1 at 8.5% and
  TopMetal2 at 0%, and Activ just over its minimum (35.6 / 35.8%). The fill is
  left to the chip, as for the one-lane revisions.
- Not run on the dual layouts: the path-group comparison with sign-off's
  report.

``make abstract-trial`` passed on both dual revisions' views of
``dual-pass-c`` (33 items and the cover check's 7 in each). ``make
power-breakdown`` gives the ``clk`` tree and its gates 4.896 mW (base, 1,088
buffers and inverters, 51 gates) and 5.382 mW (mitigation, 1,216 and 55), and
the ``hclk`` tree 0.192 and 0.208 mW, against 4.172 and 4.542 mW for ``clk``
in release 1.4.
