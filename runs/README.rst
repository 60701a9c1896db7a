Runs
====

Each row is a run that decided something. Slack is setup at the slow corner
(1.08 V, 125 C) with 5% derate and the locked uncertainty, from the stage's own
timing report (placement estimates, or global-route parasitics where marked).
Hold is not judged before the clock tree. Area is the standard-cell area,
including scan, buffers and tie cells, and utilization is that area over the
core less the macro footprints. Records of the runs are in the files named in
the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - synthesis, two lanes
     - ``6959fec`` + tree
     - synthesis
     -
     -
     -
     -
     -
     - 38,799 cells
     - trial-synthesis.rst
   * - synthesis, one lane
     - ``6959fec`` + tree
     - synthesis
     -
     -
     -
     -
     -
     - 27,172 cells
     - trial-synthesis.rst
   * - placement, two lanes, no blockage
     - tree after ``0e95fd9``
     - global route
     - +0.86
     -
     -
     - 927
     -
     - 38,643 cells
     - first-placement.rst
   * - placement, two lanes, 30% cap on the pocket
     - tree after ``0e95fd9``
     - global route
     - -3.19
     -
     -
     - 6,461
     -
     - 38,643 cells
     - first-placement.rst
   * - placement, two lanes, soft blockage
     - tree after ``c179718``
     - global route
     - +0.36
     -
     -
     - 0
     -
     - 38,889 cells, 682,831
     - first-placement.rst
   * - ``rec``: placement, one lane
     - ``cb39c65``
     - detailed placement, global route
     - +0.65 (+0.95 GR)
     - 0
     -
     - 0
     -
     - 27,188 cells, 528,816 (41.2%)
     - first-placement.rst
   * - ``full``: first full pass, one lane
     - ``5884a89`` (flow), ``43cd9ac`` (sign-off)
     - GDS, full sign-off (27 passed, 3 failed)
     - +1.598
     - 0
     - +0.076 (fast)
     - 0
     - 0
     - 33,249 placed cells, 542,821 (42.3%)
     - full-pass.rst
   * - ``fix``: structure and rtl after the two fixes
     - ``7d77197``
     - sign-off ``--only structure,rtl``, both pass
     -
     -
     -
     -
     -
     -
     - full-pass.rst
   * - ``ir``: IR drop at the TopMetal2 crossings
     - tree after ``7d77197``
     - sign-off ``--only power,ir``: 0.072% at 30.4 mW
     -
     -
     -
     -
     -
     -
     - full-pass.rst
   * - ``outline``: proposed outline, scratch settings
     - ``7d77197`` + settings
     - GDS (flow only)
     - +1.541
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 545,942 (51.6%)
     - full-pass.rst
   * - ``record``: full sign-off with ``--record``
     - ``7d77197``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +1.598
     - 0
     - +0.076 (fast)
     -
     - 0
     - 542,821 (42.3%)
     - record.rst
   * - ``bench-s2``: sign-off of the sources after the second review's fixes
     - ``e7c0733``
     - sign-off ``--only lock,design,bench,coverage,mutants``, all pass
     -
     -
     -
     -
     -
     -
     - second-review.rst
   * - ``rows-391``: outline of 391 rows
     - ``f2f08a4`` + 391 rows
     - GDS (flow only)
     - +1.320
     - 0
     - +0.072 (fast)
     - not kept
     - 0
     - 548,128 (51.8%)
     - outline.rst
   * - ``rows-392``: outline of 392 rows
     - ``c5ed612``
     - GDS (flow only)
     - +1.374
     - 0
     - +0.061 (fast)
     - 724
     - 0
     - 546,802 (51.2%)
     - outline.rst
   * - ``mitigation-halo``: mitigation revision, 392 rows
     - ``321cf56``
     - GDS (flow only)
     - +1.288
     - 0
     - +0.099 (fast)
     - 468
     - 0
     - 595,372 (55.8%)
     - outline.rst
   * - ``param-row``: parameter memory one row above bank 4
     - ``8dbe5de``
     - GDS (flow only)
     - +1.329
     - 0
     - +0.074 (fast)
     - 61
     - 0
     - 548,996 (51.5%)
     - outline.rst
   * - ``mitigation-row``: mitigation revision, as ``param-row``
     - ``8dbe5de``
     - GDS (flow only)
     - +0.876
     - 0
     - +0.106 (fast)
     - 174
     - 0
     - 593,831 (55.7%)
     - outline.rst
   * - ``signoff-base``: full sign-off with ``--record``
     - ``8dbe5de``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +1.273
     - 0
     - +0.058 (fast)
     - 61
     - 0
     - 548,996 (51.5%)
     - record.rst
   * - ``signoff-mitigation``: full sign-off with ``--record``
     - ``8dbe5de``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +0.829
     - 0
     - +0.088 (fast)
     - 174
     - 0
     - 593,831 (55.7%)
     - record.rst
   * - ``signoff-base-eco``: ECO round on every layout, full sign-off with ``--record``
     - ``a0ea662``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +1.272
     - 0
     - +0.128 (fast)
     - 61
     - 0
     - 550,255 (51.6%)
     - record.rst
   * - ``signoff-mitigation-eco``: the same, mitigation revision
     - ``a0ea662``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +0.813
     - 0
     - +0.125 (fast)
     - 174
     - 0
     - 595,130 (55.8%)
     - record.rst
   * - ``gap-empty``: north gaps emptied, scan_mode branch, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.439 / +1.443
     - 0
     - +0.089 / +0.085 (fast)
     - 4 / 23
     - 0 / 0
     - 546,280 (51.2%) / 589,216 (55.2%)
     - closure.rst
   * - ``gap-cap-40``: north gaps at 40% in global placement, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.147 / +0.662
     - 0
     - +0.114 / +0.090 (fast)
     - 2 / 18
     - 0 / 0
     - 548,470 (51.4%) / 593,153 (55.6%)
     - closure.rst
   * - ``placer-capacity``: the placer sees the router's adjustments, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.421 / +0.711
     - 0
     - +0.096 / +0.098 (fast)
     - 1 / 8
     - 0 / 0
     - 550,520 (51.6%) / 593,603 (55.6%)
     - closure.rst
   * - ``ingest-region``: ingest's write registers in a region, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.679 / +1.312
     - 0
     - +0.085 / +0.101 (fast)
     - 6 / 5
     - 0 / 0
     - 549,780 (51.5%) / 593,156 (55.6%)
     - closure.rst
   * - ``window-metal5``: Metal5 kept off the window memory, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.509 / +0.594
     - 0
     - +0.111 / +0.082 (fast)
     - 0 / 6
     - 108 / 108
     - 546,290 (51.2%) / 593,594 (55.6%)
     - closure.rst
   * - ``gap-cap-50``: north gaps at 50%, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.298 / +1.559
     - 0
     - +0.092 / +0.076 (fast)
     - 0 / 0
     - 108 / 108
     - 549,589 (51.5%) / 590,760 (55.4%)
     - closure.rst
   * - ``reset-buffers``: every buffer ahead of a reset pin at least buf_4, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +0.790 / +1.448
     - 0
     - +0.110 / +0.094 (fast)
     - 2 / 9
     - 108 / 108
     - 554,063 (51.9%) / 602,003 (56.4%)
     - closure.rst
   * - ``reset-branches``: rst_n and scan_mode on branches of their own, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +1.213 / +1.517
     - 0
     - +0.108 / +0.089 (fast)
     - 0 / 3
     - 108 / 108
     - 549,400 (51.5%) / 589,809 (55.3%)
     - closure.rst
   * - ``routing-target``: the placer aims at 0.9 of capacity, base / mitigation
     - ``10d3f9a`` + tree
     - routing (flow only)
     - +0.706 / +1.480
     - 0
     - +0.110 / +0.100 (fast)
     - 1 / 28
     - 108 / 108
     - 550,745 (51.6%) / 589,656 (55.3%)
     - closure.rst
   * - ``closure``: the committed flow, base / mitigation
     - ``22d195f``
     - GDS (flow only)
     - +1.514 / +1.531
     - 0
     - +0.120 / +0.133 (fast)
     - 1 / 0
     - 0 / 0
     - 546,318 (51.2%) / 591,917 (55.5%)
     - closure.rst
   * - ``signoff-base-closure``: full sign-off with ``--record`` on the layout of ``closure``
     - ``22d195f``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +1.430
     - 0
     - +0.107 (fast)
     - 1
     - 0
     - 546,318 (51.2%)
     - closure.rst
   * - ``signoff-mitigation-closure``: the same, mitigation revision
     - ``22d195f``
     - full sign-off, ``SIGNOFF PASS`` (29 passed)
     - +1.519
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 591,917 (55.5%)
     - closure.rst
   * - ``release-trial``: the release run on a rebuild of ``7f5262f`` on a new machine, base / mitigation
     - ``7f5262f``
     - release run, ``SIGNOFF PASS`` (30 passed) with the pending row in place
     - +1.430 / +1.519
     - 0
     - +0.107 / +0.114 (fast)
     - 1 / 0
     - 0 / 0
     - 546,318 (51.2%) / 591,917 (55.5%)
     - release-1.0.rst
   * - ``views``: abstract trial, model comparison and density on the views of ``release-trial``
     - ``8239f84``, ``1c4afd1``, ``ccb6fa9``
     - view trials (abstract obstruction redrawn)
     -
     -
     -
     -
     -
     -
     - views-abstract-density.rst, views-model-compare.rst
   * - ``release-1.0``: ``make release THREADS=6`` in a fresh clone, base / mitigation
     - ``d735632``
     - GDS, full sign-off and release run, ``SIGNOFF PASS`` (30 passed), hand-off packages
     - +1.430 / +1.519
     - 0
     - +0.107 / +0.114 (fast)
     - 1 / 0
     - 0 / 0
     - 546,318 (51.2%) / 591,917 (55.5%)
     - release-1.0.rst
   * - ``spares``: spare cells, 24 groups in the base and 13 in the mitigation revision, base / mitigation
     - ``25cf659``
     - GDS, full sign-off with ``--record``, ``SIGNOFF PASS`` (28 passed)
     - +1.403 / +0.673
     - 0
     - +0.119 / +0.121 (fast)
     - 1 / 2
     - 0 / 0
     - 552,741 (51.8%) / 597,264 (55.98%)
     - spares.rst
   * - ``lanes2-1.0``: the testbench at two lanes in the release clone, base / mitigation
     - ``d735632``
     - RTL simulation, 12 of 12 runs pass
     -
     -
     -
     -
     -
     - 24,603 / 24,604 cube cycles
     - release-1.0.rst
   * - ``hold-1.0``: release 1.0's flow with each stage's hold buffers counted, base / mitigation
     - ``0d22372`` and the counts
     - GDS (flow only)
     - +1.514 / +1.531
     - 0
     - +0.120 / +0.133 (fast, flow)
     - 1 / 0
     - 0 / 0
     - 546,318 (51.2%) / 591,917 (55.5%); 318 / 269 hold buffers
     - hold-repair.rst
   * - ``hold-no-route``: hold repair pads only ends under the margin, none at global route
     - ``1d1fba9``
     - GDS, sign-off of slack and electrical
     - +1.422 / +1.520
     - 0
     - +0.092 / +0.083 (fast)
     - 1 / 0
     - 0 / 0
     - 544,532 / 590,498; 74 / 75 hold buffers
     - hold-repair.rst
   * - ``hold-rc-corners``: the technology LEF's cut resistances and sign-off's RC corners in the flow
     - ``7f82cdb``
     - GDS, sign-off of slack and electrical
     - +1.422 / +1.520
     - 0
     - +0.0997 / +0.0982 (fast)
     - 1 / 0
     - 0 / 0
     - 544,454 / 590,618; 61 / 91 hold buffers
     - hold-repair.rst
   * - ``integration-1``: hold, reset tree and spares merged, 24 / 13 groups
     - ``82181ea``
     - GDS (flow only)
     - +1.441 / +0.554 (flow)
     - 0
     - +0.104 / +0.102 (fast, flow)
     - 1 / 12
     - 0 / 0
     - 551,686 (51.7%) / 596,671 (55.9%)
     - spares.rst
   * - ``recovery-0.6-24``: power recovery after the tree to 0.6 ns, 24 groups in both revisions
     - ``75be190``
     - GDS, full sign-off (``record`` failed on the old figures of the base), own checks pass
     - +0.630 / +0.720
     - 0
     - +0.099 / +0.098 (fast)
     - 1 / 2
     - 0 / 0
     - 547,943 (51.4%) / 592,801 (55.6%)
     - spares.rst, release-1.1.rst
   * - ``record-1.1``: full sign-off with ``--record`` on the same layouts
     - ``75be190``
     - full sign-off, ``SIGNOFF PASS`` (29 passed), runs/signoff.csv written
     - +0.630 / +0.720
     - 0
     - +0.099 / +0.098 (fast)
     - 1 / 2
     - 0 / 0
     - 547,943 (51.4%) / 592,801 (55.6%)
     - release-1.1.rst
   * - ``reset-tree``: the core reset on a planned tree, base / mitigation
     - ``2315e24``
     - GDS (flow only), sign-off of timing and electrical, ``SIGNOFF PARTIAL`` (8 passed)
     - +1.571 / +1.402
     - 0
     - +0.106 / +0.124 (fast)
     - 0 / 0
     - 0 / 0
     - 548,255 (51.4%) / 595,521 (55.8%)
     - reset-tree.rst
   * - ``release-1.1``: ``make release THREADS=6`` in a fresh clone, base / mitigation
     - ``e7c63a2``
     - GDS, full sign-off and release run, ``SIGNOFF PASS`` (30 passed), hand-off packages
     - +0.630 / +0.720
     - 0
     - +0.099 / +0.098 (fast)
     - 1 / 2
     - 0 / 0
     - 547,943 (51.4%) / 592,801 (55.6%)
     - release-1.1.rst
   * - ``views-1.1``: abstract trial, model comparison and density on the views of ``release-1.1``
     - ``e7c63a2``
     - view trials in the release clone
     -
     -
     -
     -
     -
     -
     - release-1.1.rst
   * - ``patch-min-spacing``: base revision, the patch on release 1.1's layout routed at the minimum spacing
     - ``e65fcba``
     - GDS, full sign-off ``SIGNOFF PASS`` (31 passed, ``frozen`` among them); the coupling screen failed on one neighbour
     - +0.630
     - 0
     - +0.099 (fast)
     - 0 (patch stage)
     - 0
     - 547,943 (51.4%)
     - eco-1.2.rst
   * - ``mitigation-1.2-t4``: mitigation revision from the new RTL, four threads
     - ``11dd3a1``
     - GDS, full sign-off ``SIGNOFF PASS`` (30 passed)
     - +0.851
     - 0
     - +0.101 (fast)
     - 2
     - 0
     - 592,153 (55.5%)
     - release-1.2.rst
   * - ``eco-1.2``: base revision, the patch at twice the minimum spacing, ``--record``
     - ``adc4e68``
     - GDS, full sign-off ``SIGNOFF PASS`` (30 passed, ``record`` written)
     - +0.630
     - 0
     - +0.099 (fast)
     - 0 (patch stage)
     - 0
     - 547,943 (51.4%)
     - eco-1.2.rst
   * - ``mitigation-1.2``: mitigation revision from the new RTL, six threads, ``--record``
     - ``f4112cb``
     - GDS, full sign-off ``SIGNOFF PASS`` (29 passed, ``record`` written); the same DEF as ``mitigation-1.2-t4``
     - +0.851
     - 0
     - +0.101 (fast)
     - 2
     - 0
     - 592,153 (55.5%)
     - release-1.2.rst
   * - ``lanes2-1.2``: ``make bench-lanes2``, both revisions
     - ``518cfee``
     - testbench on the two-lane build, 12 of 12 runs pass in each revision
     -
     -
     -
     -
     -
     - 24,603 / 24,604 cycles a cube
     - release-1.2.rst
   * - ``release-1.2``: ``make release THREADS=6`` in a fresh clone, base / mitigation
     - ``518cfee``
     - GDS, full sign-off and release run, ``SIGNOFF PASS`` (31 / 30 passed), hand-off packages
     - +0.630 / +0.851
     - 0
     - +0.099 / +0.101 (fast)
     - 0 (patch stage) / 2
     - 0 / 0
     - 547,943 (51.4%) / 592,153 (55.5%)
     - release-1.2.rst
   * - ``views-1.2``: abstract trial, model comparison and density on the views of ``release-1.2``
     - ``518cfee``
     - view trials in the release clone
     -
     -
     -
     -
     -
     -
     - release-1.2.rst
   * - ``trial-1.3-a``: gated RTL in release 1.2's outline, both revisions
     - ``329f574`` + outline unchanged
     - GDS (flow only)
     - +0.454 / +0.386
     - 0
     - +0.089 / +0.102 (fast)
     - 154 / 0
     - 0
     - 524,151 (49.1%) / 568,976 (53.3%)
     - power-1.3.rst
   * - ``trial-1.3-b`` to ``trial-1.3-e6``: outline, bus-slave region, tree leaf span, power recovery and repair aim
     - ``96300d7`` to ``de8f436`` and scratch checkouts
     - GDS (flow only)
     - +0.053 to +1.273
     - 0
     - +0.097 to +0.101 (fast)
     - 2 to 561
     - 0
     - 521,386 to 530,088 / 561,894 to 570,859
     - power-1.3.rst
   * - ``signoff-1.3``: ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``, base / mitigation (layouts of ``layout-1.3``)
     - ``de8f436``
     - GDS, full sign-off ``SIGNOFF PASS`` (29 / 29 passed, ``record`` written), every own check passes
     - +0.492 / +0.576
     - 0
     - +0.086 / +0.102 (fast)
     - 3 / 11
     - 0 / 0
     - 521,800 (51.1%) / 569,466 (55.8%)
     - power-1.3.rst
   * - ``release-1.3``: ``make release THREADS=6`` in a fresh clone, base / mitigation
     - ``8f8ec51``
     - GDS, full sign-off and release run, ``SIGNOFF PASS`` (30 / 30 passed), hand-off packages
     - +0.492 / +0.576
     - 0
     - +0.086 / +0.102 (fast)
     - 3 / 11
     - 0 / 0
     - 521,800 (51.1%) / 569,466 (55.8%)
     - release-1.3.rst
   * - ``lanes2-1.3``: ``make bench-lanes2``, both revisions
     - ``8f8ec51``
     - testbench on the two-lane build, 12 of 12 runs pass in each revision
     -
     -
     -
     -
     -
     - 24,603 / 24,604 cycles a cube
     - release-1.3.rst
   * - ``views-1.3``: abstract trial, model comparison and density on the views of ``release-1.3``
     - ``853db94``
     - view trials in the working checkout, on layouts equal to the release's
     -
     -
     -
     -
     -
     -
     - release-1.3.rst
   * - ``trial-1.3-norec``: the final layout without power recovery, both revisions, ``signoff run --only power``
     - ``18d86fa`` + recovery left out
     - GDS (flow), sign-off power only
     - +1.547 / +1.254
     - 0
     -
     -
     -
     - 524,748 / 568,350; 20.892 / 21.977 mW
     - power-1.3.rst
   * - ``clock-crossings``: the clock crossing check on release 1.3's final layouts
     - ``1f2bd8e``
     - check fails as it must, 3 (base) and 2 (mitigation) trunk nets on Metal5 over a bank's edge
     -
     -
     -
     -
     -
     -
     - clock-crossings.rst
   * - ``path-groups-1.3``: setup and hold of each path group on release 1.3's layouts and sign-off's SPEFs
     - ``18e95ad``
     - worst of the groups equal to sign-off's in 24 of 24 cases
     - +0.492 / +0.576
     -
     - +0.086 / +0.102 (fast)
     -
     -
     -
     - path-groups-1.3.rst
   * - ``views-1.4``: a SPEF and a model for each RC corner, the trace at ``haddr[2]``, the strap trial, on release 1.3's layouts
     - ``60f1043`` to ``8dbb2af``
     - view trials in a scratch checkout, models within +0.011 / -0.008 ns
     -
     -
     -
     -
     -
     -
     - views-1.4.rst
   * - ``trial-1.4-a`` to ``trial-1.4-f``: a clock tree with upper levels placed by script, taps in nine or three zones, both revisions where judged
     - ``af2d06d`` + scratch scripts
     - GDS (flow only)
     - +0.445 to +1.840
     - 0
     - +0.079 to +0.120 (fast)
     -
     - 0
     - 51.6% to 53.1% / 55.6% to 56.7%; register skew 0.204 to 0.673 / 0.311
     - clock-tree-1.4.rst
   * - ``trial-1.4-g`` to ``trial-1.4-k``: the builder's tree with a skew bound, trunks on Metal3 and Metal4, nine taps with the builder below them
     - ``af2d06d`` to ``13cee9e`` + scratch settings
     - GDS (flow only)
     - +1.237 to +1.437
     - 0
     - +0.097 to +0.120 (fast)
     - 2 to 8
     - 0
     - 51.5% to 51.8% / 55.6% to 56.4%; register skew 0.151 to 0.271
     - clock-tree-1.4.rst
   * - ``trial-1.4-l`` to ``trial-1.4-p``: skew bound of 0.08 / 0.15 ns with full or partial sign-off, power recovery at 1.0 ns, another placement seed, no bound
     - ``13cee9e`` to ``4fb6a97`` + scratch settings
     - GDS; full sign-off ``SIGNOFF PASS`` for l, ``signoff run --only power,clocks`` for m and o
     - +0.280 to +1.462
     - 0
     - +0.116 to +0.121 (fast)
     - 0 to 7
     - 0
     - 51.5% to 52.7% / 55.5% to 55.9%; 20.860 to 21.157 / 21.893 to 22.156 mW
     - clock-tree-1.4.rst
   * - ``signoff-1.4a``: ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``, base / mitigation, before the pins of the two revisions were made the same
     - ``4fa5b4b``
     - GDS, full sign-off ``SIGNOFF PASS`` (29 / 29 passed, ``record`` written), every own check passes
     - +1.209 / +1.399
     - 0
     - +0.121 / +0.120 (fast)
     - 0 / 7
     - 0 / 0
     - 525,690 (51.5%) / 570,442 (55.9%)
     - release-1.4.rst
   * - ``signoff-1.4``: ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``, base / mitigation, the pins of both revisions the same (layouts of ``layout-1.4``)
     - ``f7283e6``
     - GDS, full sign-off ``SIGNOFF PASS`` (29 / 29 passed, ``record`` written), every own check passes
     - +1.209 / +1.342
     - 0
     - +0.121 / +0.120 (fast)
     - 0 / 4
     - 0 / 0
     - 525,690 (51.5%) / 571,556 (56.0%)
     - release-1.4.rst
   * - ``views-1.4b``: model comparison at three corners, abstract and strap trials, bad abstract and damaged model, capacitance, path groups and power breakdown on the views of ``signoff-1.4``
     - ``0af4bb6``
     - view trials in the working checkout, every target passes
     -
     -
     -
     -
     -
     -
     - release-1.4.rst
   * - ``release-1.4``: ``make release THREADS=6`` in a fresh clone, base / mitigation
     - ``878be67``
     - GDS, full sign-off and release run, ``SIGNOFF PASS`` (30 / 30 passed), hand-off packages of 19 files
     - +1.209 / +1.342
     - 0
     - +0.121 / +0.120 (fast)
     - 0 / 4
     - 0 / 0
     - 525,690 (51.5%) / 571,556 (56.0%)
     - release-1.4.rst
   * - ``synth-counts``: ``make synth-counts THREADS=2``, the four levels at release 1.4's synthesis settings, base / mitigation / dual-base / dual-mitigation
     - ``4c028f7``
     - synthesis
     -
     -
     -
     -
     -
     - 22,900 / 25,555 / 34,456 / 37,097 cells; 391,496 / 428,647 / 526,655 / 564,490
     - synth-counts.rst
   * - ``frozen-1.4``: ``make frozen-netlists`` and ``frozen-netlists-bad``, the one-lane netlists against release 1.4's, base / mitigation
     - ``4c028f7``
     - synthesis, both byte-identical and proved equal; the netlist with one gate changed fails
     -
     -
     -
     -
     -
     - 22,900 / 25,555 cells
     - synth-counts.rst
   * - ``bench-dual-1`` / ``bench-dual-2``: ``make bench THREADS=4``, ``VARIANT=dual-base`` / ``dual-mitigation``
     - ``3f4c94e``
     - sign-off ``--only lock,design,bench,coverage,mutants``, all pass; mutant 105 survives
     -
     -
     -
     -
     -
     - 24,603 / 24,604 cycles a cube
     - verify-dual.rst
   * - ``goals-dual-1`` / ``goals-dual-2``: sign-off ``--only bench,goals``, both two-lane levels
     - ``3f4c94e``
     - both goals pass
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``latency-dual-1`` / ``latency-dual-2``: ``make latency-bound``, both two-lane levels
     - ``44adaf0``
     - 12 of 12 tests, every sample written back 14 cycles after issue
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``latency-one-lane``: ``make latency-bound``, base / mitigation
     - ``44adaf0``
     - 12 of 12 tests, every sample written back 17 cycles after issue
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``latency-damage``: ``make latency-bound`` on a bound of 13 and on four damaged copies of the RTL, two lanes
     - ``44adaf0`` + damaged copies
     - fails on every input, as it must
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``issue-test-1`` / ``issue-test-2``: ``make issue-test THREADS=2``, dual-base / dual-mitigation
     - ``6c85976``
     - pass, 71 chains, every write-back 14 cycles after issue, 56 of 56 scoreboard terms alone in a stall
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``issue-test-mutant105``, ``issue-test-damage``: ``make issue-test-damage``, mutant 105, lane 0's entries left out, leg bits unmasked, dual-base
     - ``6c85976`` + damaged copies
     - fails on every copy, as it must; mutant 105 in chain ``v4``, as the design review has it
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``gating-dual-1`` / ``gating-dual-2``: ``make gating-compare THREADS=4``, both two-lane levels
     - ``3f4c94e``
     - 12 of 12 tests, no mismatch
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``model-dual-1``: ``make -C model/murphi check-issue`` and the five issue variants
     - ``b9f9e8b``
     - no error in ``issue``, each variant its expected error
     -
     -
     -
     -
     -
     -
     - verify-dual.rst
   * - ``dual-placement``: ``make place`` with ``UNIT_REGIONS`` / ``UNIT_REGIONS_KEEP`` in folders of their own, trials v1 to v4, f0, i0, i1, dual-base / dual-mitigation
     - ``3280924``
     - placement and its global route
     - +0.66 / +0.69 (i0, global route)
     -
     -
     - 1 / 3 edges (i0); 33 to 9,712 with lane regions
     -
     - about 656,000 / 700,000 placed
     - dual-placement.rst
   * - ``dual-pass-a``: ``make final``, estimated outline, dual-base / dual-mitigation
     - ``259fd6c``
     - final
     - +1.679 / +1.324 (route)
     - 0 / 0
     - +0.121 / +0.114 (fast)
     - 0 / 3
     - 0 / 0
     - 686,687 (49.7%) / 728,418 (52.7%)
     - dual-first-pass.rst
   * - ``dual-pass-b``: ``make final``, derived outline, dual-base / dual-mitigation
     - ``edb8ac8``
     - final; floorplan check failed (ADC registers)
     - +1.236 / +1.300 (route)
     - 0 / 0
     - +0.118 / +0.118 (fast)
     - 0 / 0
     - 0 / 0
     - 682,292 (51.2%) / 728,922 (54.7%)
     - dual-first-pass.rst
   * - ``dual-pass-c``: ``make signoff REVISIONS="dual-base dual-mitigation" THREADS=6 SIGNOFF_FLAGS=--record``, dual-base / dual-mitigation
     - ``d46b21d``
     - sign-off, SIGNOFF PASS (29 passed) in both, every own check passing
     - +1.215 / +1.384
     - 0 / 0
     - +0.121 / +0.120 (fast)
     - 8 / 0
     - 0 / 0
     - 684,310 (51.3%) / 728,545 (54.6%)
     - dual-first-pass.rst
   * - ``trial-1.4-rebuild-j``, ``-k``: forms j and k of the planned tree from the committed scripts on the released flow (``make clock-plan-trial``), base
     - ``f57c3ad``
     - GDS and views (flow only); register skew 0.333 / 0.189 ns on the ECO extraction, the crossing check fails on j; ``signoff run --only power``
     - +1.322 / +1.574
     - 0
     - +0.119 / +0.119 (fast)
     - 4 / 3
     - 0 / 0
     - 526,174 (51.5%) / 528,625 (51.8%); clock 4.602 / 5.244 mW, workload 20.938 / 21.638 mW
     - clock-tree-1.4.rst
   * - ``trial-1.4-rebuild-j-bound``, ``-k-bound``: the same with the tree builder bounded at 0.08 ns, as when j and k ran, base
     - ``f57c3ad``
     - GDS and views (flow only); register skew 0.233 / 0.181 ns on the ECO extraction, equal to the record
     - +1.415 / +1.437
     - 0
     - +0.119 / +0.119 (fast)
     - 2 / 7
     - 0 / 0
     - 528,658 (51.8%) / 528,085 (51.7%)
     - clock-tree-1.4.rst
   * - ``trial-1.4-rebuild-c`` to ``-f``: forms c to f from the committed scripts on the released flow, which is not the flow they were recorded on, base
     - ``f57c3ad``
     - GDS and views (flow only); register skew 0.198 to 0.342 ns on the ECO extraction; e and f over the utilization window, the crossing check unjudged on c, e and f
     - +1.199 to +1.831
     - 0
     - +0.102 to +0.118 (fast)
     - 3 to 29
     - 0
     - 527,412 (51.7%) to 544,712 (53.4%)
     - clock-tree-1.4.rst
   * - ``clock-crossings-trace``: the clock crossing check, tracing through delay cells, on dual-base's final layout and two damaged copies of it
     - ``21f77b0`` to ``9786b12``
     - check passes on the layout (no delay cell on a clock net); fails on the copies with ``clknet_0__00647_`` on Metal5 over bank 2, behind a buffer and behind a delay cell, where the previous check stops unjudged
     -
     -
     -
     -
     -
     -
     - clock-crossings-trace.rst
   * - ``overflow-window``, ``overflow-gap``, ``overflow-both``: the window memory level with bank 3's south face, the north-east gap at 30%, and both, dual base
     - ``af1c797`` + change
     - global route after repair (six threads); both also dual mitigation and ECO round
     - +1.355 / +1.646 / +1.470
     - 0
     - +0.071 / +0.060 / +0.084 (fast, before the ECO round)
     - 1 / 4 / 0
     -
     - 51.0% / 51.4% / 51.5%
     - dual-overflow.rst
   * - ``clock-c1`` to ``clock-c6``: two-lane clock tree trials, dual base / dual mitigation
     - ``ff428ee`` + patch
     - GDS and views (flow only); ``clk`` skew 0.149 to 0.475 ns on the flow's extraction; c1 and c2 also ``signoff run --only power,clocks``
     - +1.134 to +1.663 (ECO round)
     - 0
     - +0.119 / +0.120 (fast)
     - 0, c1 base 1
     - 0
     - 51.2% to 51.5% / 54.4% to 54.7%
     - dual-clock-tree.rst
   * - ``dual-pass-d``: both two-lane revisions with the overflow fix and the clock tree of ``clock-c9``, full sign-off (``make signoff REVISIONS="dual-base dual-mitigation" THREADS=6 SIGNOFF_FLAGS=--record``)
     - ``edd0a68`` (flow as in ``04bbbbf``)
     - SIGNOFF PASS, 29 items each; ``clk`` skew 0.192 / 0.194 ns, port-register skew 0.098 / 0.084 ns
     - +1.453 / +1.302
     - 0
     - +0.120 / +0.121 (fast)
     - 0 / 1
     - 0 / 0
     - 683,577 (51.3%) / 727,164 (54.5%); workload 27.933 / 29.477 mW
     - release-2.0.rst
   * - ``path-groups-dual``: setup and hold by path group on ``dual-pass-d``'s layouts, against sign-off's report
     - ``04bbbbf``
     - every session's worst slack equal to sign-off's within 0.05 ps
     - +1.453 / +1.302
     - 0
     - +0.120 / +0.121 (fast)
     -
     -
     -
     - path-groups-dual.rst
   * - ``release-2.0``: release 2.0, all four levels (``make release THREADS=6`` in a fresh clone)
     - ``04bbbbf``
     - SIGNOFF PASS at every level, full and release runs, every project check passing; one-lane DEFs equal release 1.4's, two-lane DEFs equal ``dual-pass-d``'s
     - +1.453 / +1.302 (two lanes), +1.209 / +1.342 (one lane)
     - 0
     - +0.120 / +0.121, +0.121 / +0.120 (fast)
     - 0 / 1, 0 / 4
     - 0
     - 683,577 (51.3%) / 727,164 (54.5%); 525,690 (51.5%) / 571,556 (56.0%)
     - release-2.0.rst
   * - ``eco-rtl-2.1``: release 2.1's patched RTL, ``make bench`` at base and dual-base, ``make eco-synth`` and the equivalence checks at all four levels, ``THREADS=3``
     - ``917cd5c``
     - synthesis; source sign-off 5 passed at both levels; ``eco_synth`` EQUIVALENT to the patched RTL at every level, release 2.0's final base netlist NOT-EQUIVALENT
     -
     -
     -
     -
     -
     - 22,823 / 25,599 / 34,473 / 37,051 cells; 390,572.7 / 429,315.6 / 526,840.4 / 565,020.3
     - scan-capture-rtl.rst
   * - ``bench-2.0-base``: ``make bench``'s checks on release 2.0's RTL at the base level, for comparison with ``eco-rtl-2.1``
     - ``917cd5c``
     - source sign-off 5 passed; mutants 28 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     - scan-capture-rtl.rst
   * - ``capture-timing``: the scan capture mode on release 2.0's base and dual base layouts (``signoff run ... --only timing,crossings``)
     - ``0e4a5c3``
     - SIGNOFF PARTIAL, 9 checks passed at each level; ``func`` and ``shift`` figures equal release 2.0's; worst ``scan_en`` setup +20.716 / +18.411 (slow), hold +0.409 / +0.189 (fast); gates' ``SCE`` not timed (still on ``scan_mode``)
     - +1.209 / +1.453
     - 0
     - +0.121 / +0.120 (fast)
     -
     -
     -
     - capture-timing.rst
   * - ``patch-trial-2.1``: first form of release 2.1's patch lists, one gate test pin at a time, on release 2.0's four layouts
     - ``bea2bcd`` + working tree
     - patch: routing stopped on 4 pins without access (base), then 1 antenna violation each in base and dual base (Metal4, 266.5 and 321.6)
     - +1.115 / +1.247 / +1.311 / +1.155 (patch stage)
     - 0
     - +0.119 / +0.104 / +0.120 / +0.121 (fast, patch stage)
     - 0
     -
     - 525,690 / 571,556 / 683,577 / 727,164
     - patch-2.1.rst
   * - ``record-2.1``: ``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the four patched levels (one pin moved a level), three modes
     - ``c559731``
     - full sign-off, ``SIGNOFF PASS`` (30 passed) at every level, every project check passing, runs/signoff.csv written
     - +1.209 / +1.342 / +1.453 / +1.302
     - 0
     - +0.121 / +0.120 / +0.120 / +0.121
     - 0 (patch stage's global route)
     - 0
     - 525,690 / 571,556 / 683,577 / 727,164
     - patch-2.1.rst
   * - ``capture-faults-2.1``: ``make capture-faults THREADS=3`` on the four patched final netlists and on release 2.0's base and dual base netlists
     - ``3e2c652``
     - 192 / 208 / 188 / 200 faults of the figure, all detected; release 2.0: 0 of 192 and 0 of 188
     -
     -
     -
     -
     -
     -
     - tests/gate/README.rst
   * - ``capture-39ns``: sign-off ``--only timing`` of the patched base with a 39 ns ``scan_en`` budget in a copy of the checkout
     - ``c559731`` + changed SDC
     - ``slack`` fails in capture: -8.440 ns at a gate's ``SCE``, -19.055 ns at ``scan_out[7]`` (slow)
     - -19.055 (capture)
     -
     - +0.121
     -
     -
     -
     - patch-2.1.rst
   * - ``path-groups-2.1``: ``make path-groups`` with ``PATH_GROUPS_SIGNOFF`` on the four layouts of ``record-2.1``, three modes and three corners
     - ``9eb4107``
     - every group's worst equal to sign-off's within 0.05 ps (18 figures a level); ``scan_en`` to a gate's ``SCE``: setup +20.560 / +23.974 / +19.770 / +21.210 (slow), hold +1.566 / +0.540 / +1.555 / +1.352 (fast)
     - +8.871 (dual base, ``scan_en`` to ``scan_out[5]``, capture)
     -
     - +0.189 (dual base, ``scan_en`` to an ``SE`` pin, capture)
     -
     -
     -
     - release-2.1.rst
   * - ``release-2.1``: ``make release THREADS=3`` in a fresh clone with an empty build folder and home (layouts at six threads, two at a time; sign-off four at a time)
     - ``4a30e39``
     - full and ``--release`` sign-off, ``SIGNOFF PASS`` (31 passed) at every level, every project check passing, 20-file packages; final DEFs equal ``record-2.1``'s, 6,979 s
     - +1.209 / +1.342 / +1.453 / +1.302
     - 0
     - +0.121 / +0.120 / +0.120 / +0.121
     - 0 / 4 / 0 / 1 (release 2.0's route stage); 0 at the patch stage
     - 0
     - 525,690 / 571,556 / 683,577 / 727,164
     - release-2.1.rst
   * - ``memory-reset-cases``: ``make memory-reset-rtl`` at each level, ``make memory-reset`` on the synthesized base netlist and ``make memory-reset-unfixed``
     - ``c4f9d57``
     - 920 resets a level with no pin change off a ``clk`` edge and no other word changed; the RTL before the change fails with pin changes in every swept reset from 0.1 to 9.9 ns after the write edge
     -
     -
     -
     -
     -
     -
     - tests/gate/README.rst
   * - ``layout-2.2a``: ``make layouts THREADS=6``, first form of the reset change, scan-out gates on ``scan_mode``
     - ``d5b5400``
     - final and views at every level
     - +1.567 / +0.428 / +1.549 / +1.597
     - 0
     - +0.120 / +0.119 / +0.122 / +0.119
     - 1 / 22 / 3 / 1
     - 0
     - utilization 51.6 / 55.9 / 51.5 / 54.9%
     - layout-2.2.rst
   * - ``layout-2.2b``: the synchronous clear, scan-out gates on ``scan_en``
     - ``2a9464c``
     - final and views; base utilization 52.1%, over its band
     - +1.384 / +1.194 / +1.543 / +1.257
     - 0
     - +0.119 / +0.119 / +0.118 / +0.118
     - 106 / 4 / 0 / 0
     - 0
     - 531,899 (base, routing stage)
     - layout-2.2.rst
   * - ``layout-2.2``: the bus-pin gap above the slave's region at half density (one lane), then ``signoff-2.2a`` on it
     - ``b46b135``
     - sign-off stopped after its electrical results: fanout limit broken at a clock buffer in both two-lane levels (9 loads)
     - +1.448 / +1.309 / +1.543 / +1.257
     - 0
     - +0.121 / +0.120 / +0.118 / +0.118
     - 59 / 0 / 0 / 0
     - 0
     - utilization 51.7 / 55.8 / 51.0 / 54.8%
     - layout-2.2.rst
   * - ``layout-2.2c``: a gate buffer fed one stage up takes the nearest net of that depth with room, then ``signoff-2.2b`` on it
     - ``e800a68``
     - sign-off stopped: slew at one data pin of the dual base's bank 3 (0.6345 against 0.5952 ns); ``size``, ``gatesim``, ``equiv`` failed with no synthesized netlist named
     - +1.448 / +1.309 / +1.613 / +1.310
     - 0
     - +0.121 / +0.120 / +0.119 / +0.119
     - 59 / 0 / 0 / 0
     - 0
     - utilization 51.7 / 55.8 / 50.9 / 55.0%
     - layout-2.2.rst
   * - ``record-2.2``: ``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the layouts of ``layout-2.2d`` (a buffer at a macro input left over its slew limit)
     - ``4206472``
     - full sign-off, ``SIGNOFF PASS`` (29 passed) at every level; every project check passing but the dual base's utilization band (open in signoff/pending); runs/signoff.csv written
     - +1.559 / +1.410 / +1.681 / +1.416
     - 0
     - +0.121 / +0.120 / +0.120 / +0.119
     - 59 / 0 / 0 / 0
     - 0
     - 527,629 / 569,889 / 679,317 / 734,019
     - layout-2.2.rst
   * - ``synth-counts-2.2``: ``make synth-counts`` on release 2.2's RTL
     - ``4206472``
     - synthesis of all four levels: 23,077 / 25,597 / 34,388 / 37,134 cells, 4,417 / 4,729 / 5,035 / 5,347 registers
     -
     -
     -
     -
     -
     - 393,106 / 428,867 / 526,233 / 565,206 (synthesis)
     - layout-2.2.rst
   * - ``release-2.2``: ``make release THREADS=3`` in a fresh clone with an empty build folder and home (layouts at six threads, two at a time; sign-off four at a time)
     - ``fdd3ae6``
     - full and ``--release`` sign-off, ``SIGNOFF PASS`` (30 passed) at every level; every project check passing but the dual base's utilization band (open in signoff/pending); 20-file packages; final DEFs equal ``record-2.2``'s, 5,197 s
     - +1.559 / +1.410 / +1.681 / +1.416
     - 0
     - +0.121 / +0.120 / +0.120 / +0.119
     - 59 / 0 / 0 / 0
     - 0
     - 527,629 / 569,889 / 679,317 / 734,019
     - release-2.2.rst
   * - ``layout-2.3a``: ``make layouts THREADS=6``, the bridge's ``clk``-half reset on release 2.2's flow
     - ``c001702``
     - final and views at every level; dual mitigation ``clk`` register skew 0.639 ns (``make utilization-skew``)
     - +1.130 / +1.297 / +1.649 / +0.943
     - 0
     - +0.121 / +0.121 (two lanes not read)
     - 132 / 1 / 6 / 3
     - 0
     - utilization 51.9 / 55.4 / 51.3 / 54.7%
     - layout-2.3.rst
   * - ``reset-skew-cases``: ``make reset-skew`` and ``make reset-skew-unfixed`` at each level
     - ``7d981ad``
     - 144 resets a level with no word changed; the RTL of release 2.2 fails at every level with 12 refused words written
     -
     -
     -
     -
     -
     -
     - tests/gate/README.rst
   * - ``memory-reset-2.3``: ``make memory-reset-rtl`` at each level
     - ``7d981ad``
     - 920 resets a level with no pin change off a ``clk`` edge and no other word changed; every write under reset reaches its own word
     -
     -
     -
     -
     -
     -
     - tests/gate/README.rst
   * - ``layout-2.3b``: a tree buffer that takes moved-up gate buffers is made ``sg13g2_buf_16``, two-lane levels, then ``signoff-2.3b`` on them
     - ``0570cdc``
     - sign-off of both two-lane levels: every item but the record passed, every project check passed; ``clk`` register skew 0.199 / 0.377 ns (``make utilization-skew``)
     - +1.819 / +0.954 (two lanes)
     - 0
     - +0.121 / +0.120
     - 2 / 2
     - 0
     - utilization 51.2 / 54.6%
     - layout-2.3.rst
   * - ``gap-a`` to ``gap-d``: one-lane floorplan trials at the bus-pin gap, ``THREADS=4``, judged at the routing stage
     - ``7d981ad`` + trial
     - routing; ``gap-b`` reached 0 / 1 edges with the mitigation revision at 56.3%, over its cap
     - +1.429 / +1.213 (``gap-d``)
     - 0
     -
     - 3 / 0 (``gap-d``)
     - 0
     - utilization 51.7 / 55.7% (``gap-d``)
     - layout-2.3.rst
   * - ``layout-2.3c``: the one-lane window memory level with bank 3's south face, the slave's feeding logic in its region
     - ``c05f054``
     - final and views at every level; two-lane DEFs equal ``layout-2.3b``'s
     - +1.429 / +1.213 / +1.819 / +0.954
     - 0
     - +0.120 / +0.118 / +0.121 / +0.120
     - 3 / 0 / 2 / 2
     - 0
     - utilization 51.8 / 55.8 / 51.2 / 54.6%
     - layout-2.3.rst
   * - ``record-2.3``: ``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the layouts of ``layout-2.3c``
     - ``be00e81``
     - ``SIGNOFF PASS`` at every level, but the base failed the crossing check (a clock net over bank 7 on Metal5) and capture hold was +0.006 / +0.001 ns at one lane; its runs/signoff.csv was not kept
     - +1.538 / +1.335 / +1.913 / +1.044
     - 0
     - +0.006 / +0.001 / +0.120 / +0.121
     - 3 / 0 / 2 / 2
     - 0
     - 528,682 / 569,190 / 682,906 / 728,019
     - layout-2.3.rst
   * - ``layout-2.3d``: clock gate nets on Metal3 and Metal4 at every level, capture hold repaired in the ECO stage; scratch checkout, build copied into the main build
     - ``53bf66a``
     - final and views at every level; dual base DEF unchanged
     - +1.349 / +1.171 / +1.819 / +0.827
     - 0
     - +0.120 / +0.118 / +0.121 / +0.120
     - 0 / 1 / 2 / 1
     - 0
     - utilization 51.8 / 55.8 / 51.2 / 54.6%
     - layout-2.3.rst
   * - ``record-2.3b``: ``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the layouts of ``layout-2.3d``
     - ``fc2362a``
     - full sign-off, ``SIGNOFF PASS`` (29 passed) at every level; every project check passing; runs/signoff.csv written
     - +1.487 / +1.281 / +1.913 / +0.918
     - 0
     - +0.121 / +0.116 / +0.120 / +0.120
     - 0 / 1 / 2 / 1
     - 0
     - 528,836 / 569,154 / 682,906 / 728,126
     - layout-2.3.rst
   * - ``handoff-checks-2.3``: ``make model-compare`` and ``make abstract-trial`` at each level, ``THREADS=2``, on the layouts of ``record-2.3b``
     - ``fc2362a``
     - 978 figures with no failure at every level, most pessimistic port +0.0111 ns; every abstract-trial item passed
     -
     -
     -
     -
     -
     -
     - layout-2.3.rst
   * - ``release-2.3``: ``make release THREADS=3`` in a fresh clone with an empty build folder and home (layouts at six threads, two at a time; sign-off four at a time)
     - ``8186f0d``
     - full and ``--release`` sign-off, ``SIGNOFF PASS`` (30 passed) at every level; every project check passing; 20-file packages; final DEFs equal ``record-2.3b``'s, 5,058 s
     - +1.487 / +1.281 / +1.913 / +0.918
     - 0
     - +0.121 / +0.116 / +0.120 / +0.120
     - 0 / 1 / 2 / 1
     - 0
     - 528,836 / 569,154 / 682,906 / 728,126
     - release-2.3.rst
   * - ``status-set-cases``: ``make status-set status-set-fault THREADS=3`` at each level
     - ``0f9c4cd``
     - ``STATUS[7:4]`` as specified in 2,232 to 2,344 reads a level; the copy with ``STATUS[7]`` dropped fails at every level with 705 or 706 faults
     -
     -
     -
     -
     -
     -
     - tests/registers/README.rst
