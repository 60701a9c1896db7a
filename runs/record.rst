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
