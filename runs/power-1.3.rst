Power recovery of release 1.3
=============================

Release 1.2 (run ``release-1.2``) signed off both revisions at a workload
power of 30.655 mW (base) and 32.889 mW (mitigation). The figures below are
the sign-off command's own, from its workload run (``+test=workload``, one
frame of ingest, processing and map output in 636,875 ns) on the routed
netlists with extracted parasitics.

Breakdown of release 1.2
------------------------

By kind, from the sign-off report of run ``release-1.2``:

.. list-table::
   :header-rows: 1

   * - kind
     - base (mW)
     - share
     - mitigation (mW)
     - share
   * - flip-flops (clock pin and internal)
     - 18.369
     - 59.9%
     - 19.803
     - 60.2%
   * - clock tree (buffers and their wires)
     - 6.338
     - 20.7%
     - 7.146
     - 21.7%
   * - combinational logic
     - 4.103
     - 13.4%
     - 4.084
     - 12.4%
   * - macros
     - 1.845
     - 6.0%
     - 1.844
     - 5.6%

Flip-flops take three fifths of the power, and most of it is their clock
pin. A flip-flop that holds its value through an enable multiplexer draws
about 4.2 uW at 100 MHz, nearly as much as one that loads every cycle. The
design had 10 clock gates (the lane, the statistics and the eight bank output
registers) in front of 1,279 of its 4,415 flip-flops, and 2,437 flip-flops
held their state through an enable multiplexer.

Plan
----

Every register group with an enable multiplexer of more than about 30
flip-flops and a low enable duty gets a clock gate whose enable is the
multiplexer's select, taken from the logic that exists. The multiplexer is
removed, so the register loads exactly when it did. Groups whose enable is
true in most cycles of a frame (the address generator's counters, the cycle
counter), the port registers at ``map_ready`` and the bus slave's registers
are left as they are. The enable duties below are those expected from the
workload (4,096 beats in a frame of about 63,700 cycles, one parameter set
a pass, a few bus transfers) and the power is release 1.2's, so the savings
are estimates.

.. list-table::
   :header-rows: 1

   * - register group
     - gate enable
     - flip-flops
     - 1.2 power (mW), base
     - expected duty
     - estimated saving (mW)
   * - map buffer entries (31 gates)
     - ``beat_valid`` and write pointer = entry
     - 992
     - 4.182
     - 0.2% each
     - 4.1
   * - statistics totals (peak, sum, histogram)
     - ``processing`` and (``clear`` or ``pair_valid``)
     - 574
     - 1.895
     - 6%
     - 1.8
   * - fetched parameter set fields (3 gates)
     - fetch stage valid and word
     - 155
     - 0.641
     - under 0.1%
     - 0.6
   * - pass and loop settings
     - ``set_load``
     - 141
     - 0.558
     - under 0.1%
     - 0.55
   * - map beat and half-beat registers (2 gates)
     - ``beat_next``, first magnitude of a pair
     - 87
     - 0.377
     - 6%
     - 0.35
   * - frame count and cycles
     - end of a good frame
     - 48
     - 0.209
     - under 0.1%
     - 0.2
   * - bridge: held fields (``hclk``), request copy, response (3 gates)
     - ``raise``, ``start``, ``serving`` and ``response_valid``
     - 119
     - 0.467
     - under 1%
     - 0.45
   * - mitigation limits and distances (4 gates, mitigation only)
     - ``measure_valid`` and channel
     - 96
     - 0.411 (mitigation)
     - 3% each
     - 0.4

In the flip-flops alone this is about 8.0 mW (base) and 8.4 mW (mitigation).
The clock tree loses the leaf buffers behind the new gates, about a half of
its leaf load, which may bring another 1.5 to 2 mW. The 42 new gates cost
about 3 uW each. The estimate is therefore 9 to 10 mW, about 30% of the base
revision's power, against the 15% asked for (26.06 mW base, 27.96 mW
mitigation).

The removed multiplexers free about 2,115 cells of two-input multiplexer
size (18.1 um2 each), about 38,000 um2 less 42 gates of 31 um2, some 7% of
the base revision's routed cell area. At the present outline that would
take the base revision's utilization from 51.4% to about 48%, under its
window of 51.0 to 52.0%, so the outline is expected to be derived again from
the base revision's routed area.
