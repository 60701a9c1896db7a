Sign-off record
===============

Run ``record`` repeated the full sign-off run after the two fixes of run
``full``, with ``--record`` (``signoff run signoff/rce.toml -j 12 --record`` at
commit ``7d77197``, on the layout of run ``full``, 35 min). It ended::

   SIGNOFF PASS rce-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote the 16 main figures to ``runs/signoff.csv``, against which later
runs are held. Its figures::

   bench_lanes=1 bench_cube_cycles=49182 synth_cells=27178 die_area_um2=3.528e+06
   core_area_um2=3.496e+06 cell_area_um2=5.4282e+05 wire_length_um=2.253e+06
   power_mw=30.357 period_ns=10 setup_slack_ns=1.5981 hold_slack_ns=0.075853
   timed_endpoints=20805 exceptions=17 excepted_endpoints=2614 cube_lane_cycles=49182

What the command noted as left out or estimated, in its own words where short:

- ``mode shift only shifts scan chains, and was not searched`` (crossings): the
  shift mode's reset entry is listed with its reason and not verified.
- ``not a full proof: 190 of 16214 compare points rest on 20000 random
  cycles`` (rtl): lane delay-line registers, which the random runs exercise.
- DRC: the SRAMs are black boxes, and density was not checked.
- IR drop in this run was fed over every TopMetal1 pin shape, which shows
  little. Fed only at the TopMetal2 crossings of the integration notes it is
  0.072% (run ``ir``), and the configuration now feeds it so.
- Power rests on activity from a run without cell delays, so glitch power is
  left out. Parasitics come from nominal rules scaled by 1.12 and 0.88 for the
  slow and fast corners.

The sign-off command passes, but the design is not signed off: the project's
own utilization check (``make utilization-skew``) misses its target, 42.3%
against 51.5%, until the outline is frozen.

Both revisions in the set outline
---------------------------------

Runs ``signoff-base`` and ``signoff-mitigation`` repeated the full sign-off
on the layouts of runs ``param-row`` and ``mitigation-row`` (``signoff run
signoff/rce.toml -j 7 --record`` and the same with ``-D variant=mitigation``,
at commit ``8dbe5de``, side by side, 41 and 43 min). They ended::

   SIGNOFF PASS rce-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rce-mitigation: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - mitigation
   * - synthesized cells
     - 27,229
     - 30,008
   * - standard-cell area (um2), utilization
     - 548,996, 51.5%
     - 593,831, 55.7%
   * - setup slack, both modes, all corners (ns)
     - +1.273
     - +0.829
   * - hold slack (ns)
     - +0.058
     - +0.088
   * - port-register skew, ``clk`` / ``hclk`` (ps)
     - 23 / 7
     - 40 / 4
   * - power, workload run, typical corner (mW)
     - 31.1
     - 32.7
   * - static IR drop, VDD / VSS
     - 0.051% / 0.065%
     - 0.057% / 0.047%
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - cube cycles at one lane
     - 49,182
     - 49,183

The command noted as before that DRC density was not checked and that the
SRAMs are black boxes, that shift mode was not searched for crossings, and
that 186 (base) and 221 (mitigation) of about 16,000 compare points of the
rtl check rest on random cycles, all of them lane delay-line registers. The
mutants that survived are the two that the testbench README describes as
equal to the design at the ports (the mitigation run drew only one of them).

The project's own checks passed on both final netlists (``make scan-sim
xprop-sim latency-bound utilization-skew check-floorplan``, with
``VARIANT=mitigation`` for the other): eight chains of 612 or 613 flops on
``clk`` and 127 on ``hclk`` (657 or 658 in the mitigation revision), no
unknown control output after reset, 17 cycles from read issue to write-back,
51.5% and 55.7% utilization, and the floorplan check with no miss.

ECO round on every layout
-------------------------

The router's timing repair warned on both layouts of the runs above that a
switching neighbour could flip nets ahead of set or reset pins, three in the
base, the worst ``net9540`` by 0.72 of the supply (quoted in the README of
tools/).

``net9540`` is a branch of the ``scan_mode`` buffer tree, which reaches the
reset pins through the reset synchronizers' scan bypass. No limit of the
sign-off command covers it. The ECO stage ran its repair round only when a
limit or a slack was missed, so it left these nets alone. A trial on the
routed base (``repair_design`` on the routing stage's extraction) mended all
three, with two cells resized and one buffer, so the ECO stage now runs its
round on every layout (commit ``a0ea662``). In that round the hold repair,
which aims at a margin of 0.1 ns, also added 166 hold buffers in the base and
176 in the mitigation revision, and 333 and 418 nets were routed again. In
the base the round found the three nets, resized two cells and inserted one
buffer besides the hold buffers.

Runs ``signoff-base-eco`` and ``signoff-mitigation-eco`` repeated the full
sign-off on the new layouts (``--record``, commit ``a0ea662``, 40 and 42 min
side by side), and both ended with ``SIGNOFF PASS ... 29 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, before
     - base, after
     - mitigation, before
     - mitigation, after
   * - setup slack (ns)
     - +1.273
     - +1.272
     - +0.829
     - +0.813
   * - hold slack (ns)
     - +0.058
     - +0.128
     - +0.088
     - +0.125
   * - standard-cell area (um2)
     - 548,996
     - 550,255
     - 593,831
     - 595,130
   * - utilization
     - 51.5%
     - 51.6%
     - 55.7%
     - 55.8%
   * - power (mW)
     - 31.1
     - 31.1
     - 32.7
     - 32.7
   * - static IR drop, worst rail
     - 0.065%
     - 0.065%
     - 0.057%
     - 0.057%

The mitigation revision keeps 2,360 um2 under its cap. The project's own
checks passed again on both final netlists, with the same chains, latency and
floorplan figures as above.
