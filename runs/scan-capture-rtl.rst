RTL of release 2.1: scan capture through the clock gates
========================================================

Release 2.1 moves the test enable of every clock gate from ``scan_mode`` to
``scan_en`` (specification, Scan test). The RTL and scripts of release 2.0
stay as they are. ``eco/scan-capture.patch`` holds the change, and ``make
eco-rtl`` applies it to a copy of ``rtl/`` in ``build/rce-<level>/eco_rtl/``
with a design file of its own, which both sign-off configurations now read.
Run ``eco-rtl-2.1`` took the copy through the source sign-off, synthesis and
the equivalence check, with the make files, patch and configurations of
``917cd5c`` and ``THREADS=3``.

The patch changes 14 instances of ``rce_clock_gate`` in eight files (52 gates
in the base revisions, 56 in the mitigation revisions). The ``scan_mode``
ports of ``rce_issue``, ``rce_mitigation``, ``rce_seq``, ``rce_map``,
``rce_stats`` and ``rce_bridge`` become ``scan_en``, and ``rce_bank`` loses
its ``scan_mode`` port, since it already had ``scan_en``. ``scan_mode`` is
left with the reset synchronizer's bypass alone. No gate or register is added.

Source sign-off
---------------

``make bench`` (``--only lock,design,bench,coverage,mutants``) passed at both
levels that were run. Release 2.0's RTL was run the same way at the base level
for comparison (run ``bench-2.0-base``, a configuration with the unpatched
design file and nothing else changed).

.. code-block:: text

   base, 224 s:
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     29 of 29 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 222 s
   SIGNOFF PARTIAL rce-base (not signed off): 5 passed

   dual-base, 301 s:
   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     29 of 29 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 299 s
   SIGNOFF PARTIAL rce-dual-base (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 2.0's RTL
     - base, patched
     - dual-base, patched
   * - bench runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - cycles a cube
     - 49,182
     - 49,182
     - 24,603
   * - lines, branches
     - 881 of 881, 378 of 378
     - 881 of 881, 378 of 378
     - 868 of 868, 373 of 373
   * - mutants caught, all
     - 28 of 30 (2 proved equivalent)
     - 29 of 30 (2 proved equivalent, 1 set aside)
     - 28 of 30 (2 proved equivalent)
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 19 of 20 (1 proved equivalent)

The survivors are the known ones of the Testbench document: the inverted
last stage of an event synchronizer (mutant 21) at both levels, the address
generator's counters without reset (mutant 23) at dual-base, and mutant 105 of
the control draw at dual-base, as in run ``bench-dual-1``. At the base level
the command set mutant 23 aside by rule, without proof, and drew another,
which was caught. Its note reads ``set aside by rule, without proof, and
redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of
words, or scan mode``. On release 2.0's RTL the same mutant survived, so the
base level's 29 of 30 against 28 comes from this rule and not from a better
test. ``mitigation`` and ``dual-mitigation`` were not run.

Synthesis
---------

``make eco-synth`` synthesized the patched copy of each level with the
project's script in 6 to 12 s. Registers, clock gates and gated flip-flops are
those of release 2.0's ``synth/rce.v`` at every level (``flow/synth_counts.py``
on both folders). Cells include the ten macros, and the area leaves them out.

.. list-table::
   :header-rows: 1

   * - level
     - cells, 2.0
     - cells, patched
     - area (um2), 2.0
     - area (um2), patched
     - registers, gates, gated
   * - ``base``
     - 22,900
     - 22,823 (-77)
     - 391,496.0
     - 390,572.7 (-923.3)
     - 4,415, 52, 3,394
   * - ``mitigation``
     - 25,555
     - 25,599 (+44)
     - 428,647.0
     - 429,315.6 (+668.6)
     - 4,727, 56, 3,490
   * - ``dual-base``
     - 34,456
     - 34,473 (+17)
     - 526,654.8
     - 526,840.4 (+185.6)
     - 5,033, 52, 3,816
   * - ``dual-mitigation``
     - 37,097
     - 37,051 (-46)
     - 564,490.2
     - 565,020.3 (+530.1)
     - 5,345, 56, 3,912

The patch adds no logic. In the patched base netlist the gates' ``SCE`` pins
hang on one ``sg13g2_buf_4`` from ``scan_en``, where release 2.0's hang on the
``scan_mode`` port. The other cell differences of up to 0.24% of the area were
not traced. Synthesis re-optimizes the whole netlist. The layouts of release
2.1 are changed in metal only, so none of these cells reach them, and the
netlists serve as ``files.synth`` of sign-off. Synthesis's own estimate of the
``clk`` margin is 0.009 / 0.16 / 0.05 / 0.30 ns against release 2.0's 0.05 /
0.21 / 0.03 / 0.32 ns (estimates from its layout model, not timing of a
layout).

Equivalence
-----------

``make equivalence`` with ``EQUIVALENCE_DESIGN`` and ``EQUIVALENCE_SYNTH_DIR``
set to the patched copy proved each level's ``eco_synth`` netlist equal to the
patched RTL. Release 2.0's final base netlist (``build/rce-base/final/rce.v``
of the release build) failed against it, as it must,
because ``scan_mode`` is free in the proof and opens its gates. The default
proof, release 2.0's placed base netlist against ``rtl/``, still passes, and
the default synthesis of ``rtl/`` is byte-identical to release 2.0's with the
same input sums.

.. list-table::
   :header-rows: 1

   * - netlist, against
     - verdict
     - time
   * - ``eco_synth``, patched RTL, each level (base, mitigation, dual-base,
       dual-mitigation)
     - EQUIVALENT (exit 0)
     - 19, 15, 22, 20 s
   * - release 2.0's final base netlist, patched RTL
     - NOT-EQUIVALENT (exit 1), the target fails
     - 33 s
   * - release 2.0's placed base netlist, ``rtl/``
     - EQUIVALENT (exit 0)
     - 17 s

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (52): g_lane[0].u_lane_gate.u_cell:input, u_seq.u_result_gate.u_cell:input, u_seq.g_word[0].u_gate.u_cell:input, u_seq.g_word[1].u_gate.u_cell:input and 48 more
   Verdict: NOT-EQUIVALENT (exit 1)

Checks of the make rules
------------------------

- The patch is applied with no fuzz. A copy whose first hunk needs fuzz 1
  (``patch`` alone takes it) fails ``make eco-rtl`` with ``Hunk #1 FAILED at
  107``, and no design file is written.
- ``flow/eco_design.py`` fails on a copy that lacks ``rce_bank.sv`` and on a
  design file that names no file under ``rtl/``.
- A touched file leaves the copy as it is. A changed one rebuilds it, and
  restoring the content rebuilds it again.
- ``make xprop-sim`` with ``XPROP_DESIGN`` on the patched copy and the base
  ``eco_synth`` netlist passed (131 ``clk`` and 104 ``hclk`` samples after
  reset, no unknown control output).
- ``signoff run --early`` with the new configuration passed on release 2.0's
  placed base DEF (4 passed). Without the patched design file it ended in
  ERROR, so ``make early`` now builds the file first.
- ``make issue-test`` on the patched ``rce_issue`` (dual-base) failed to
  elaborate (``nothing named scan_en is declared for this implicit
  connection``) until the testbench also declared ``scan_en``. It then passed
  on both copies (71 chains).

Not run
-------

The full sign-off (``gatesim``, ``rtl``, ``equiv`` and the layout and timing
checks) needs the patched layouts and was not run here. Neither was ``make
bench`` at the two mitigation levels, nor the scan shift simulation, which
needs a stitched netlist. No capture pattern was simulated, so nothing here
shows that capture observes the enables.
