Verification of the two-lane derivative
=======================================

The levels ``dual-base`` and ``dual-mitigation`` build the engine of the two
revisions with the define ``RCE_LANES=2`` and the sign-off configuration
``signoff/rce-dual.toml``. Before these runs, the RTL had been simulated at two
lanes only by ``make bench-lanes2`` (run ``lanes2-1.3``), and the latency
bound was checked by reading ``LATENCY`` from the package. No RTL changed for
the runs below.

Sign-off of the sources
-----------------------

``make bench VARIANT=dual-base THREADS=4`` (run ``bench-dual-1``) and then
``make bench VARIANT=dual-mitigation THREADS=4`` (run ``bench-dual-2``) ran
the sign-off command with ``--only lock,design,bench,coverage,mutants`` on the
sources of commit ``3f4c94e``. Both end ``SIGNOFF PARTIAL`` with every judged
check passing::

    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     29 of 29 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 233 s
            note: survivor 105 (control): rtl/rce_issue.sv:135: u_issue.entry_write[6] stuck at 0 in
            'entry_write[l][k] && (((entry_address[l][k] ^ address0) & keep_mask) == '0)', in the logic of u_issue.hazard
    figures: bench_lanes=2 bench_cube_cycles=24603
    SIGNOFF PARTIAL rce-dual-base (not signed off): 5 passed

The ``--only`` list of ``make bench`` leaves out ``goals``, so the two goals of
the derivative were judged in a further run of each level with ``--only
bench,goals`` (runs ``goals-dual-1`` and ``goals-dual-2``). Both goals pass in
both levels (``bench_lanes`` 2, at least 2; ``bench_cube_cycles`` 24,603 and
24,604, at most 26,000).

.. list-table::
   :header-rows: 1

   * - figure
     - before (``lanes2-1.3``)
     - ``dual-base``
     - ``dual-mitigation``
   * - bench runs passed at two lanes
     - 12 of 12, simulator only
     - 12 of 12 (16 of 16 items)
     - 12 of 12 (16 of 16 items)
   * - cycles a cube
     - 24,603 / 24,604
     - 24,603
     - 24,604
   * - lines, branches
     - not measured
     - 868 of 868, 373 of 373
     - 977 of 977, 440 of 440
   * - mutants caught, all
     - not measured
     - 28 of 30 (2 proved equivalent)
     - 29 of 30 (3 proved equivalent)
   * - mutants caught, control
     - not measured
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)
   * - read issue to write-back
     - ``LATENCY`` read from the package
     - 14 cycles for every one of 254,018 samples
     - 14 cycles for every one of 254,016 samples
   * - gated engine against the ungated RTL
     - not run at this level
     - 12 of 12, no mismatch
     - 12 of 12, no mismatch

The survivors of the ``all`` draw are the two that the Testbench document
lists for the one-lane runs: the inverted last stage of an event synchronizer, and
the address generator's counters without reset, which the proof found
equivalent in ``bench-dual-2``. Mutant 105 of the control draw is new at two
lanes. It leaves lane 1's scoreboard entry 6 out of the compare with lane 0's
leg-0 address. By reasoning, wherever it would end a stall in the bench, an
entry of another leg of the same butterfly still matches, so no run sees it.
The testbench is locked, so no better test was added, and the mutant stays a
listed miss. The design review (section Verification of the two-lane derivative, row V4) gives
a chained case that would catch it. The control bar is met all the same.

The lock check passed with the note ``this configuration includes no locked
*.limits.toml, so its limits are its own``. The locked files that this run
compared hold no ``signoff/rce-dual.limits.toml``, so the goals and limits of
the derivative were read from the project's copy and not compared with a
locked one. Both coverage exclusions hold at two lanes. Each matched its 2
points in both runs. The unreachable twiddle exponents follow from the field
values alone, because the span index comes from lane 0's address at either
lane count, and ``scan_mode`` is held low in every run.

Latency bound and the issue monitor
-----------------------------------

``make latency-bound`` now runs the package check and then
``tests/targets/issue_monitor_tb.sv``, which wraps the locked testbench, for
each of the twelve tests. The monitor takes each issue of the issue unit and
each write at the bank pins, and matches every write-back to its lane's
sample by address. It fails on a write-back later than the bound, when both
lanes read one bank in one cycle, when a read meets a write of either lane
still in flight, and when an ingest or zero write comes while a frame is
stored, processed or in flight. At two lanes some run must issue both lanes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
   * - ``latency-dual-1``
     - ``dual-base``
     - 12 of 12, 14 cycles for 254,018 samples, 127,023 issues of both lanes, 24 s
   * - ``latency-dual-2``
     - ``dual-mitigation``
     - 12 of 12, 14 cycles for 254,016 samples, 127,022 issues of both lanes, 1,268 zero writes, 30 s
   * - ``latency-one-lane``
     - ``base``, ``mitigation``
     - 12 of 12 each, 17 cycles for 251,038 and 251,037 samples

The check was then run on bad inputs (runs ``latency-damage``, at two lanes).
Each failed, as below. The damaged copies were made in the build folder and
are not kept.

.. list-table::
   :header-rows: 1

   * - input
     - test
     - monitor
     - locked testbench
   * - ``LATENCY_BOUND=13``
     - ``hazard``
     - the package check and 1,988 samples not written within 13 cycles
     - passes
   * - ``rce_issue`` comparing lane 0's entries only
     - ``hazard``
     - lane 0 reads 79, 95, 111 and 127 while lane 1's writes of them are in flight
     - fails at map beat 94
   * - ``rce_seq`` without the check of a lane bit above 12
     - ``params``
     - 16 reads of both lanes in one bank (addresses 0 and 0, 1 and 1, and on)
     - fails, no parameter error; the crossbar's one-writer assertion fails at the write-backs
   * - ``rce_ingest`` taking a frame start whatever ``busy_view``
     - ``ingest``, ``irq``
     - 1 and 17 ingest writes into a stored frame
     - fails in ``ingest`` at map beat 0, passes ``irq``
   * - ``mitigation`` ingest storing the frame before its zero writes end
     - ``mitigation``, ``mitigation_edges``
     - 27 and 12 zero writes while the frame is processed
     - prints ``BENCH PASS`` in ``mitigation``, where only the crossbar's port B assertion fails once, and fails ``mitigation_edges`` on the store delay

A copy of ``rce_seq`` without rule 3 at all was stopped by the testbench at
the first broken set (lane bit 6 in ``BASE`` 64), whose lanes read different
banks, so the monitor passed it. Copies that let the ingest write while a frame
is processed failed the testbench's ``STATUS`` checks in ``ingest`` before any
frame start met processing (row V5 of the same section).

Clock gating and the issue model
--------------------------------

``make gating-compare`` passed all twelve tests with no mismatch at both
levels (runs ``gating-dual-1``, 37 s, and ``gating-dual-2``, 55 s, at four
threads). The define ``RCE_LANES=2`` of the design file reaches both engines'
builds, and the workload logs print ``FIGURE lanes 2``, so the make files
needed no change. All 31 map entries loaded in ``workload``.

``make -C model/murphi check-issue`` and the five issue variants (run
``model-dual-1``) gave ``issue`` 33,283 states with no error, as before, and
the new variant ``issue_without_lane_rule`` its expected error in 819 states.

Not checked
-----------

- The damaged copies reach the monitor only through the locked testbench's
  stimulus. The chained case of mutant 105 and a frame start during a pass
  were not run.
- The monitor takes the issue event from the issue unit's own decision
  (``issue``, ``sample_write``, ``issued_address``) and checks the rest at the
  crossbar and the bank pins. It does not check the data written.
- ``make bench-lanes2`` was not run again, since the sign-off bench now runs
  every test at two lanes.
- No two-lane netlist was built, so gate-level simulation, equivalence, the
  layout and the sign-off checks beyond the sources were not run for either
  level.
