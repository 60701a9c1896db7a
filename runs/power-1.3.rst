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

Release 1.2 by unit and by holding style
----------------------------------------

``make power-breakdown`` (``POWER_REPORT_DIR`` and ``POWER_NETLIST`` set to
release 1.2's sign-off folder and routed netlist) splits the same power by
unit and register. Cells without hierarchy count with the unit they drive,
and the clock tree is traced from the clock ports through buffers and gates.
Base revision, mW:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - flip-flops (mW)
     - other cells (mW)
     - total (mW)
   * - lane
     - 907
     - 4.888
     - 2.617
     - 7.505
   * - map
     - 1,143
     - 4.826
     - 0.050
     - 4.876
   * - address generators and scoreboard
     - 624
     - 2.632
     - 0.208
     - 2.840
   * - statistics
     - 690
     - 2.277
     - 0.079
     - 2.356
   * - crossbar and bank logic
     - 327
     - 0.692
     - 1.080
     - 1.772
   * - sequencer
     - 373
     - 1.559
     - 0.005
     - 1.564
   * - bridge and registers
     - 218
     - 0.818
     - 0.005
     - 0.823
   * - ingest
     - 133
     - 0.576
     - 0.016
     - 0.593
   * - SRAM macros
     -
     -
     - 1.848
     - 1.848
   * - clock tree and gates
     -
     -
     - 6.338
     - 6.338
   * - spares and unassigned cells
     - 24
     - 0.100
     - 0.040
     - 0.139

The mitigation revision adds 1.135 mW in its unit (255 flip-flops) and 0.8 mW
of clock tree. By holding style, the base revision's flip-flops were:

.. list-table::
   :header-rows: 1

   * - holding style
     - flip-flops
     - mW
     - uW each
   * - no enable (``clk`` / ``hclk``)
     - 664 / 35
     - 2.986 / 0.120
     - 4.50 / 3.43
   * - enable multiplexer (``clk`` / ``hclk``)
     - 1,771 / 92
     - 7.386 / 0.313
     - 4.17 / 3.40
   * - behind a clock gate
     - 1,279
     - 5.569
     - 4.35
   * - behind a gate and an enable multiplexer (statistics totals)
     - 574
     - 1.895
     - 3.30

The enable duty is the share of clock edges at which a register loads, from
an RTL simulation of the workload run with a probe on each enable (``make
power-duty``, 63,688 ``clk`` edges). The largest groups:

.. list-table::
   :header-rows: 1

   * - register group
     - flip-flops
     - mW
     - enable duty
   * - ``u_map.store[]``
     - 992
     - 4.182
     - 0.21% each entry (133 or 132 loads, exactly the 4,096 beats of the frame over 31 entries)
   * - ``g_lane[].u_lane.delay[]``
     - 416
     - 2.422
     - behind the lane gate, 77.2% of edges
   * - ``u_stats.histogram[]``
     - 512
     - 1.694
     - 6.43%, behind the statistics gate
   * - ``u_issue.entry_address[][]``
     - 221
     - 0.948
     - no enable (scoreboard shift register)
   * - ``u_seq.set_stride``, ``u_issue.u_agu.loop_stride[]``
     - 52 each
     - 0.216, 0.214
     - 0.01%
   * - ``g_mitigation.u_mitigation.limit[]`` (mitigation)
     - 80
     - 0.344
     - 3.22%

The duty of registers that the RTL holds in a packed or differently named
array (696 of 2,437 enable flip-flops in the base revision) is the mean over
that RTL register's bits. Every figure of the plan's list held: each planned
group loads at under 7% of the edges.

RTL and area at synthesis
-------------------------

The gates were added as planned (the specification, section Clock gating):
42 new instances of the clock-gate wrapper, 52 gates in the base revision
before 3,394 of its 4,415 flip-flops and 56 in the mitigation revision before
3,490 of 4,727. The first synthesis of the gated RTL (commit ``329f574``)
freed:

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.2 cells, area (um2, macros included)
     - gated RTL
     - freed
   * - base
     - 27,265, 2,641,088.9
     - 22,900, 2,604,811.9
     - 4,365 cells, 36,277 um2
   * - mitigation
     - 29,931, 2,678,258.9
     - 25,555, 2,641,962.9
     - 4,376 cells, 36,296 um2

That is 8.5% of the base revision's standard-cell area at synthesis. The
testbench passed unchanged on the gated RTL, and a side-by-side bench of the
gated and the ungated engine (``make gating-compare``) found every gate
pulsing at exactly the edges where the old multiplexer loaded.

The sign-off ``rtl`` check of the first full run stopped on the gated RTL:
elaboration made a memory of the map store, the loop fields and the
mitigation limits, whose elements now have clocks of their own, and left it
unmapped. These registers are now written as one register an element
(commit ``a315a77``), with the same behaviour.

Outline
-------

Laid out in the release 1.2 outline (run ``trial-1.3-a``), the gated base
revision came to 524,151 um2 routed, 49.1% of the core less the macros,
under its window of 51.0 to 52.0%. The outline was derived again as at the
first full pass. At 51.5%, 524,151 um2 needs 1,017,769 um2 of free core, and
with 2,213,316 um2 of macro footprints a core of about 3,231,000 um2, which at
the fixed width of three banks and two pin gaps is 1,459.5 um high, 386 or
387 rows. The trials below then showed the routed area moving by several
thousand um2 from run to run: at 386 rows the mitigation revision could end
over its cap (56.1% in ``trial-1.3-e2``), and at 387 rows with the old pin
gaps the base could end under 51.0% (50.95% in ``trial-1.3-c``). Both pin gaps
were narrowed by three sites (1.44 um), which puts the core about half a row
between the two. The floorplan document gives the derivation in full.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - die area (um2)
     - rows, channel setting, pin gaps
   * - release 1.2
     - 2,223.36 x 1,489.32
     - 2,213.76 x 1,481.76
     - 3,311,294
     - 392, 162.82 um, 38.64 um
   * - release 1.3
     - 2,220.48 x 1,470.42
     - 2,210.88 x 1,462.86
     - 3,265,038
     - 387, 153.37 um, 37.20 um

The aspect ratio is 1.510, the pin sides, the macro arrangement and the grid
are those of the floorplan scripts, and the die-area goal of the sign-off
limits (at most 3,311,300 um2) holds.

Placement and routing trials
----------------------------

Each trial is ``make final`` from synthesis. Figures are the flow's own at the
ECO stage (slow corner, the flow's scaled extraction), overflow is gcell
edges over capacity at the last global route. Runs a, b, c, d and the final
layout ran at six threads in the main build, the others at four or five in
scratch checkouts (``trial-1.3-e3`` and ``trial-1.3-f`` gave equal figures, so the figures do not follow the thread count).

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - slave placement and tree
     - overflow, base / mitigation
     - cell area (um2), base / mitigation
     - setup (ns), base / mitigation
   * - ``trial-1.3-a``
     - release 1.2
     - free, tree as 1.2
     - 154 / 0
     - 524,151 (49.1%) / 568,976 (53.3%)
     - +0.454 / +0.386
   * - ``trial-1.3-b``
     - 387 rows, 38.64 um gaps
     - free, tree as 1.2
     - 532 / 1
     - 527,413 (51.4%) / 561,894 (54.8%)
     - +0.053 / +0.107
   * - ``trial-1.3-c``
     - 387 rows, 38.64 um gaps
     - slave and every ``hclk`` register in the whole bus-pin gap, leaf clusters at most 100 um
     - 370 / 293
     - 522,324 (50.95%) / 563,063 (54.9%)
     - +0.535 / +0.585
   * - ``trial-1.3-d``
     - 386 rows, 38.64 um gaps
     - the same in the lower 80% of the gap
     - 494 / 355
     - 527,110 (51.8%) / 563,698 (55.4%)
     - +0.515 / +0.190
   * - ``trial-1.3-e1``
     - 386 rows, 38.64 um gaps
     - as d, tree as 1.2
     - 561 / 384
     - not kept
     - not kept
   * - ``trial-1.3-e2``
     - 386 rows, 38.64 um gaps
     - free, leaf clusters 100 um
     - 202 / 3
     - 528,154 (51.9%) / 570,005 (56.1%)
     - +0.682 / +0.193
   * - ``trial-1.3-e4``
     - 387 rows, 37.20 um gaps
     - free, leaf clusters 100 um
     - 459 / 3
     - 530,088 (51.9%) / 568,978 (55.7%)
     - +0.744 / +0.330
   * - ``trial-1.3-f``
     - 387 rows, 37.20 um gaps
     - the slave's 58 registers in the lower half of the gap, leaf clusters 100 um
     - 2 / 2
     - 521,386 (51.1%) / 565,460 (55.4%)
     - +0.276 / +0.074
   * - ``trial-1.3-e5``
     - as f, no power recovery
     -
     - 2 / 15
     - 524,547 (51.4%) / 570,859 (55.9%)
     - +1.273 / +0.084
   * - ``trial-1.3-e6``
     - as f, setup repair aiming at 0.25 ns
     -
     - 3 / 6
     - 521,932 (51.1%) / 564,852 (55.3%)
     - +0.435 / +0.296
   * - ``layout-1.3``
     - as e6, with the RTL of ``a315a77``
     - as f
     - 3 / 11
     - 521,800 (51.1%) / 569,466 (55.8%)
     - +0.332 / +0.433

The free placement carried the AHB slave and the bridge into the logic core
in the base revision (median of ``u_ahb`` at x 862 to 895 um, y 257 to 582 um
in b, e2 and e4), and the slave's port nets overflowed the mouth of the
bus-pin gap and the halo between bank 3 and the window memory. With every
``hclk`` register held in the gap (c, d, e1), the gap itself overflowed, on
vertical edges (369 of 494 in d). With the slave's registers in the lower half
(f), two edges are left in each revision, 1 to 2 tracks over, at y 223 to
237 um just above that half. The release 1.2 overflow at the parameter
memory's west end did not appear in any trial of the new outline.

The lane's twiddle path in the mitigation revision came out of the tree at
+0.066 ns, under the setup repair's aim of 0.05 ns, so no repair touched it
(f: +0.074 ns). With the aim at 0.25 ns (e6) it rose to +0.296 ns, and that
aim was kept.

Power recovery after the clock tree
-----------------------------------

Recovery gives up setup slack down to 0.6 ns on placement estimates for cell
area (back-end document). It was left out twice: in ``trial-1.3-e5`` against
``trial-1.3-f``, and in ``trial-1.3-norec`` against the final layout
(``layout-1.3``, commit ``18d86fa`` with the recovery line taken out of the
tree stage), whose workload power was measured by ``signoff run --only
power`` on its final layout. Setup is the flow's, power the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - revision, pair of runs
     - with recovery
     - without
     - recovery saves
     - recovery costs
   * - base, f / e5
     - 521,386 um2, +0.276 ns
     - 524,547 um2, +1.273 ns
     - 3,161 um2 (0.3 points)
     - 1.0 ns of setup
   * - mitigation, f / e5
     - 565,460 um2, +0.074 ns
     - 570,859 um2, +0.084 ns
     - 5,399 um2 (0.5 points)
     - 0.01 ns of setup
   * - base, layout-1.3 / norec
     - 521,800 um2, +0.332 ns, 20.740 mW
     - 524,748 um2, +1.547 ns, 20.892 mW
     - 2,948 um2, 0.152 mW (0.7%)
     - 1.2 ns of setup
   * - mitigation, layout-1.3 / norec
     - 569,466 um2, +0.433 ns, 22.011 mW
     - 568,350 um2, +1.254 ns, 21.977 mW
     - nothing: the run without it has 1,116 um2 and 0.034 mW less
     - 0.8 ns of setup

Recovery now saves little: 0.15 mW and about 3,000 um2 in the base revision,
and in the mitigation revision it saved 5,399 um2 in one placement and
nothing in another, which is within the run-to-run spread of the placement.
It costs 0.8 to 1.2 ns of setup slack. It was kept for release 1.3, because
both revisions meet every target with it and a change would have meant
laying out and signing off both revisions again for no change in a target.
Leaving it out is the first step of any later timing change. In release 1.1
it saved 3,743 um2 for 0.96 ns in the base revision (spare cells record).

Clock tree of release 1.1
-------------------------

The register skew of release 1.1 (0.122 to 0.225 ns base, 0.157 to 0.243 ns
mitigation, sign-off ``clocks``) was traced with ``make clock-arrivals`` on the
routed layouts of releases 1.0 and 1.1 and on the layouts of the runs between
them. In each revision one leaf cluster took in registers on both sides of a
bank: in the base, two lane registers that the spare groups' fixed cells had
pushed from channel N into the top row of channel S shared a level-four
buffer with eight lane registers in channel N, and the tree builder placed
that buffer in channel S, so a ``buf_8`` drove 450 um and 179 fF of wire
across bank 3 to the eight registers' ``buf_4`` leaf. Those eight pins were
the latest of the design. Without them the base figure would have been
0.152 ns, and the mitigation revision's 0.199 ns (its crossing leaf drives
``u_ingest.write_data``, which also set its port-register skew of
0.141 ns). No spare flop was at either end. Release 1.3 holds every leaf
cluster to 100 um across.

Results
-------

Run ``signoff-1.3`` is ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` at
commit ``de8f436``, whose layouts are those of ``layout-1.3``. Both revisions
end ``SIGNOFF PASS`` (29 passed, ``record`` written), and every project check
passes. The figures are the sign-off command's, the breakdown that of ``make
power-breakdown`` on its reports.

.. list-table:: workload power by kind (mW)
   :header-rows: 1

   * - kind
     - base 1.2
     - base 1.3
     - mitigation 1.2
     - mitigation 1.3
   * - flip-flops
     - 18.369
     - 10.383
     - 19.803
     - 11.302
   * - clock tree and gates
     - 6.338
     - 4.424
     - 7.146
     - 4.715
   * - combinational logic
     - 4.103
     - 4.090
     - 4.084
     - 4.148
   * - macros
     - 1.845
     - 1.843
     - 1.844
     - 1.846
   * - total
     - 30.655
     - 20.740 (-32.3%)
     - 32.889
     - 22.011 (-33.1%)
   * - target
     -
     - at most 26.06
     -
     - at most 27.96

.. list-table:: workload power by unit (mW)
   :header-rows: 1

   * - unit
     - base 1.2
     - base 1.3
     - mitigation 1.2
     - mitigation 1.3
   * - map
     - 4.876
     - 0.430
     - 4.891
     - 0.435
   * - statistics
     - 2.356
     - 0.555
     - 2.363
     - 0.567
   * - sequencer
     - 1.564
     - 0.733
     - 1.556
     - 0.729
   * - address generators and scoreboard
     - 2.840
     - 2.334
     - 2.856
     - 2.277
   * - bridge and registers
     - 0.823
     - 0.367
     - 0.863
     - 0.397
   * - mitigation
     -
     -
     - 1.135
     - 0.731
   * - lane
     - 7.505
     - 7.552
     - 7.603
     - 7.630
   * - crossbar and bank logic
     - 1.772
     - 1.756
     - 1.683
     - 1.733
   * - ingest
     - 0.593
     - 0.605
     - 0.797
     - 0.800
   * - SRAM macros
     - 1.848
     - 1.847
     - 1.845
     - 1.851
   * - clock tree and gates, ``clk``
     - 6.091
     - 4.180
     - 6.921
     - 4.576
   * - clock tree and gates, ``hclk``
     - 0.248
     - 0.243
     - 0.227
     - 0.139
   * - spares and unassigned cells
     - 0.139
     - 0.137
     - 0.148
     - 0.147

The saving is 9.9 mW (base) and 10.9 mW (mitigation), as the plan estimated:
8.0 mW in the flip-flops and 1.9 mW in the clock tree of the base revision.
The gated base flip-flops now draw 1.76 uW each on average, against 4.17 uW
behind a multiplexer. The lane, the crossbar and the ingest are unchanged,
and the lane is now 36% of the total.

.. list-table:: release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.3
     - mitigation 1.2
     - mitigation 1.3
   * - clock gates, flip-flops behind them
     - 10, 1,279
     - 52, 3,394
     - 10, 1,279
     - 56, 3,490
   * - cells at synthesis
     - 27,265
     - 22,890
     - 29,921
     - 25,545
   * - routed cell area (um2), utilization
     - 547,943, 51.4%
     - 521,800, 51.1%
     - 592,153, 55.5%
     - 569,466, 55.8%
   * - die (um)
     - 2,223.36 x 1,489.32
     - 2,220.48 x 1,470.42
     - the same
     - the same
   * - setup, slow corner (ns)
     - +0.630
     - +0.492
     - +0.851
     - +0.576
   * - hold, fast corner (ns)
     - +0.099
     - +0.086
     - +0.101
     - +0.102
   * - register clock skew, port-register skew (ns)
     - 0.225, 0.057
     - 0.220, 0.057
     - 0.118, 0.029
     - 0.303, 0.227
   * - static IR drop
     - 0.070%
     - 0.129%
     - 0.061%
     - 0.091%
   * - wire length (um)
     - 2,292,326
     - 2,319,772
     - 2,430,334
     - 2,391,572

The clock tree per clock at the slow corner, from ``make utilization-skew``
(the flow's nominal extraction, registers and macros apart):

.. list-table::
   :header-rows: 1

   * - clock, revision
     - release 1.2 insertion (ns), skew
     - release 1.3 insertion (ns), skew
   * - ``clk`` registers, base
     - 1.459 to 1.681, 0.222
     - 1.578 to 1.795, 0.217
   * - ``clk`` registers, mitigation
     - 1.428 to 1.533, 0.105
     - 1.588 to 1.888, 0.300
   * - ``clk`` memories, base / mitigation
     - 0.786 to 1.059 / 0.808 to 1.073
     - 0.772 to 1.040 / 0.773 to 1.050
   * - ``hclk`` registers, base
     - 0.482 to 0.495, 0.013
     - 0.690 to 0.751, 0.061
   * - ``hclk`` registers, mitigation
     - 0.513 to 0.526, 0.013
     - 0.671 to 0.745, 0.075

The leaf-cluster limit did not bring the register skew back to release 1.0's
0.12 ns. Each of the 42 new gates carries a subtree of its own, which the
tree builder balances against the free branches only coarsely, and the
mitigation revision's skew rose to 0.300 ns, its port-register skew to
0.227 ns. Both pass the sign-off ``clocks`` check. ``make clock-arrivals`` on
the final layouts (flow's nominal extraction) names the ends:

- mitigation: the latest pins are bank 3's output register (1.888 ns), in
  channel N. The branch to bank 3's output gate again crosses bank 3: a
  ``buf_16`` at (416.9, 516.0) um in channel S drives 245 fF of wire to a
  ``buf_8`` at (484.1, 958.2) um beside the gate, the defect of release 1.1
  one level above the leaves, where the cap on the leaf clusters does not
  reach. The earliest pin is a spare flop in the logic core (1.588 ns).
- base: the latest pins are the scoreboard's entries of lane 0 at the mouth
  of the bus-pin gap (1.795 ns), nine levels deep behind two ``buf_2``
  stages; the earliest are a spare flop and ``u_seq.param_data`` at the
  parameter memory (1.578 ns).

Holding the tree's upper links to a channel, as the leaves are, was not
tried. The ``hclk`` tree, which had no gate before, now runs from the pin
through ``u_held_gate`` and is 0.2 ns longer.

What was not done or not checked
--------------------------------

- Scan capture observes none of the gates' enable logic (review row G12).
  Fault coverage is not measured, since the project has no ATPG.
- Power recovery was measured in one pair of runs only, and it saves less
  than the spread between placements; it is kept (section Power recovery
  after the clock tree).
- The skew of release 1.3 was traced to its ends but not mended: a branch
  above the leaves still crosses bank 3 in the mitigation revision, whose
  port-register skew rose from 0.029 to 0.227 ns.
- The last global route leaves 3 (base) and 11 (mitigation) gcell edges over
  capacity, listed in ``signoff/pending``. Detailed routing is clean.
- Register groups below about 30 flip-flops, the bus slave's registers and
  the counters that step in most cycles keep their enable multiplexers
  (322 flip-flops in the base revision).
