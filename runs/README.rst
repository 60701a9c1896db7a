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
