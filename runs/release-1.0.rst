Release 1.0
===========

Release 1.0 of both revisions is commit ``d735632``. It was built from a
fresh clone of that commit, with an empty build folder and an empty home
folder, by one command:

.. code-block:: text

   make release THREADS=6

``make release`` runs ``make signoff`` for both revisions side by side (every
stage from synthesis to GDS and the views, the full sign-off run, and the
project's own checks), then, for each revision, the sign-off command's release
run (``signoff run signoff/rce.toml -D variant=VARIANT -j 6 --release``), the
own checks again and ``make handoff``. The run started at 07:53:38 UTC on
2026-12-20 and ended at 08:25:39 UTC, 1,921 s in all. Nothing failed and
nothing was skipped by the project. The run is ``release-1.0`` in the run
table.

Before it, the release run was tried on a rebuild of ``7f5262f`` (run
``release-trial``, 15 and 16 minutes at ``-j 5``). It showed that the release
bars pass with the project's own row in ``signoff/pending``, and that the
rebuild on this machine gave every figure of the closure sign-off again.

Verdicts
--------

.. code-block:: text

   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | make signoff, base: every check passed
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | make signoff, mitigation: every check passed
   make signoff: every check passed in both revisions
   base | SIGNOFF PASS rce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base | handoff: 16 files in build/rce-base/handoff, SIGNOFF PASS rce-base: 30 passed; ...
   mitigation | SIGNOFF PASS rce-mitigation: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mitigation | handoff: 16 files in build/rce-mitigation/handoff, SIGNOFF PASS rce-mitigation: 30 passed; ...
   make release: every check passed in both revisions

The second pair of verdicts is of the release runs, whose reports record
``"release": true`` and no check left out. Both runs include the ``record``
check, which holds the main figures to runs/signoff.csv. The four checks that
were not applicable have nothing to judge in this configuration: no frozen
design, no committed views to rebuild, no hardened block below the top and no
planted fault.

The project's own checks passed in both revisions and both rounds:

.. code-block:: text

   scan-sim: PASS, chain lengths 613 613 613 613 612 612 612 127 (base)
   scan-sim: PASS, chain lengths 658 657 657 657 657 657 657 127 (mitigation)
   xprop-sim: PASS, netlist and RTL with no unknown control output after reset
   TARGET PASS: read issue to write-back takes 17 cycles at 1 lane(s), bound 20
   utilization 51.2% (546318 um2 ...), allowed 51.0 to 52.0%: PASS
   utilization 55.5% (591917 um2 ...), allowed 51.0 to 56.0%: PASS
   check_floorplan: PASS (0 misses)

Figures
-------

Every figure that runs/signoff.csv holds came out equal to it in both
revisions, to the file's six significant digits. They are the figures of the
``closure`` layouts at ``22d195f``, whose flow the release rebuilt unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - mitigation
   * - setup slack, slow corner
     - +1.430 ns
     - +1.519 ns
   * - hold slack, fast corner
     - +0.107 ns (shift mode; +0.114 ns in func)
     - +0.114 ns
   * - cells at synthesis, placed cells
     - 27,229, 33,697
     - 30,008, 36,815
   * - cell area, utilization of the core less the macros
     - 546,318 um2, 51.2%
     - 591,917 um2, 55.5%
   * - die
     - 2,223.36 x 1,489.32 um, 3,311,295 um2
     - the same
   * - wire length
     - 2,293,169 um
     - 2,410,801 um
   * - power, workload run
     - 30.76 mW
     - 32.66 mW
   * - static IR drop, worst rail
     - 0.052% (0.62 mV)
     - 0.072% (0.86 mV)
   * - port-register skew, clock skew
     - 0.038 ns, 0.122 ns
     - 0.061 ns, 0.157 ns
   * - DRC, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - bench cube cycles at one lane
     - 49,182
     - 49,183
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants killed
     - 93.3% (28 of 30), control 100%
     - 96.7% (29 of 30), control 100%

Hand-off packages
-----------------

Each package holds 16 files and two manifests. The manifests name commit
``d735632`` with no local changes, the release run's verdict, and the own
checks, all PASS.

.. list-table::
   :header-rows: 1

   * - file
     - base (bytes)
     - mitigation (bytes)
   * - ``rce.gds``
     - 41,496,372
     - 44,786,302
   * - ``rce.v``
     - 4,165,215
     - 4,568,329
   * - ``rce.lef``
     - 414,647
     - 406,845
   * - ``rce_slow.lib``, ``rce_typ.lib``, ``rce_fast.lib``
     - 576,265, 576,647, 571,857
     - 572,011, 576,642, 575,546
   * - ``rce.spef``
     - 54,703,929
     - 59,647,388
   * - ``rce_func.sdc``, ``rce_shift.sdc``
     - 80,204, 85,144
     - 77,316, 82,044

The GDS carries the time it was written, so its SHA-256 changes from one build
to the next although the layout does not. ``flow/handoff.py`` was shown once to
refuse a package whose report judged another layout: given a copy of the base
report with another SHA-256 for the GDS, it stopped with ``build/rce-base/final/
rce.gds differs from the one that ... judged``.

What the command left out or estimated
--------------------------------------

The release runs printed these notes, which stand as written:

- The kit's extra DRC rules were not run, because the command leaves them out
  of a release over 10,000 cells. Density was not checked (the density rules
  were run apart, below).
- The extraction rules are nominal only. The command takes the maximum and
  minimum RC as the capacitance times 1.12 and 0.88.
- The equivalence of RTL and netlist is not a full proof for 148 of 16,229
  compare points (base) and 221 of 17,165 (mitigation), the lanes' delay
  registers, which rest on 20,000 random cycles. The SRAMs are black boxes,
  and the scan outputs are compared with ``scan_en`` at 0 only.
- The crossings check judges structure only. ``rst_n`` is listed with a reason
  and not verified, and is timed by ``set_max_delay`` alone.
- Power activity comes from a run without cell delays, so glitch power is left
  out. The IR drop is static, with ideal supplies at the assumed feed points.
- The surviving mutants are the two described in the record of the second
  review's cases:
  the inverted third stage of an event synchronizer, and the loop counter
  without reset. Both are equivalent to the design at the ports.

Open item
---------

``signoff/pending`` holds one row of the project's own, not a check of the
command: the base revision's last global route leaves one gcell edge one track
over the router's adjusted capacity at the die's west edge, and detailed
routing leaves no violation. The release bars passed with the row in place.

Two lanes
---------

The release is built at one lane. ``make bench-lanes2`` ran the twelve
testbench runs on the two-lane RTL of each revision in the same clone (run
``lanes2-1.0``), and all passed. The workload took 24,603 cycles (base) and
24,604 (mitigation), against the 26,000 that the specification allows at two
lanes.

View trials on the release build
--------------------------------

The hand-off views of the release build were tried as integration uses them,
in the same clone after the release, at four threads (records of the hand-off
views and of the model comparison in runs/).

.. list-table::
   :header-rows: 1

   * - target
     - base
     - mitigation
   * - ``make abstract-trial``
     - 33 and 7 items passed
     - 33 and 7 items passed
   * - ``make abstract-trial-bad``
     - failed as required
     - failed as required
   * - ``make model-compare``
     - PASS, 652 figures, most pessimistic +0.043 ns
     - PASS, 652 figures, most pessimistic +0.097 ns
   * - ``make model-compare-damaged``
     - failed as required (+0.499 ns at ``adc_data[0]``)
     - failed as required
   * - ``make density``
     - 10 rules fail, the figures of the record of the hand-off views
     - 9 rules fail, the same figures

Every figure of the trials equalled those of the earlier trials on the same
layouts. The density rules fail as the unfilled GDS makes them fail, which is
information for the chip's fill, and the target passes when every layer's
figure is read.
