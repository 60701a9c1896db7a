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

Issue unit test
---------------

Mutant 105 survived the sign-off draw because, in every stall of the locked
testbench that its missing term would end, another entry of the same
butterfly still matched. The testbench is locked, so the case of the Design
review (section Verification of the two-lane derivative, row V4) was run in a
unit test of the issue unit instead. ``make issue-test`` runs
``tests/issue/issue_tb.sv``, which drives ``rce_issue`` at two lanes as the
sequencer presents sets and checks each cycle against its own model of the
pass and of both lanes' pending writes. It fails when a read meets a write of
either lane that has not landed, when issue comes earlier or later than the
masked compare allows, and when a write-back is not exactly ``LATENCY`` cycles
after its issue. Among its 71 chains are the V4 and V2 cases and two loops of
32 base offsets, in which each of the 56 scoreboard terms (2 lanes, 14
entries, 2 leg-0 addresses) holds a stall alone in some cycle. The test
counts these terms and fails unless all 56 are reached. No RTL changed.

The runs were made on commit ``6c85976`` with ``THREADS=2``. Runs
``issue-test-mutant105`` and ``issue-test-damage`` are ``make
issue-test-damage VARIANT=dual-base`` with ``ISSUE_DAMAGES=mutant105`` and
``ISSUE_DAMAGES="lane0-out unmasked"``, which write the damaged copies of
``rce_issue.sv`` into the build folder.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
     - wall time
   * - ``issue-test-1``
     - ``dual-base``
     - pass; 71 chains, 1,272 issues, 2,528 samples written back 14 cycles
       after issue, 56 of 56 terms reached; in ``v4``, B issues in cycle 22
       and in ``v2`` in cycle 16
     - 0.5 s
   * - ``issue-test-2``
     - ``dual-mitigation``
     - the same
     - 0.5 s
   * - ``issue-test-mutant105``
     - lane 1's entry 6 left out of the compare with lane 0's leg-0 address
     - fails, 16 faults in ``v4`` and ``offset-lane0-25`` to ``-31``
     - 1.1 s
   * - ``issue-test-damage``
     - lane 0's entries left out of both compares
     - fails, 61 faults in ``radix4-legs`` and 28 offset chains
     - 1.8 s for both
   * - ``issue-test-damage``
     - leg bits not masked in either compare
     - fails, 21 faults in ``v2``, ``radix4-legs`` and ``range``
     -

The passing run and the mutant printed::

    chain v4: 2 sets, first issues 0 22, last issues 7 23, 14 stall cycles, 0 faults
    issue-test: PASS in 1 s, 71 chains, every read clear of pending writes, 2528 samples written back 14 cycles after issue, 56 of 56 terms held a stall alone

    issue-test-damage, mutant105: fails as it must, ISSUE FAIL: 16 faults in 71 chains at 2 lanes
    issue: v4, cycle 14: lanes issue 15 and 47 while the model stalls: lane 0's leg-0 address 15 meets lane 1's write of 15 in entry 6
    issue: v4, cycle 14: lane 0 reads 15 while lane 1's write of it, issued in cycle 7, lands in cycle 21

.. list-table::
   :header-rows: 1

   * - mutant 105
     - before
     - after
   * - locked testbench, sign-off mutant check
     - survives (``bench-dual-1``, ``bench-dual-2``)
     - survives; the check runs only the locked testbench and was not run again
   * - project's own checks
     - none ran the V4 case
     - killed by ``make issue-test`` (``issue-test-mutant105``)

In the unmasked copy, ``v2`` fails only on the model's stall check: B issues
in cycle 15, in the cycle in which A's write of 5 lands, and its read of 5
comes one cycle later. ``make issue-test VARIANT=base`` fails at once with
``it needs two lanes and VARIANT=base builds 1``, so ``make ci`` runs the
test on the two-lane levels only (commit ``34c9eab``, where ``make ci-revision
VARIANT=dual-base CI_STEPS=issue-test`` passed in 1 s). The whole ``make ci``
was not run.

Not checked
-----------

- The damaged copies reach the monitor only through the locked testbench's
  stimulus. The chained case of mutant 105 was run only in the issue unit
  test, with the unit alone, and a frame start during a pass was not run.
- Of the 56 scoreboard terms, only mutant 105's was left out of a copy and
  run. That a copy without any other one fails rests on the test's count of
  the terms that hold a stall alone.
- The issue unit test does not check the tags, the window reads or the slot,
  does not drop ``issue_enable`` during a pass, and does not reset the unit
  with writes pending. It was run in the simulator only, not in Verilator.
- The monitor takes the issue event from the issue unit's own decision
  (``issue``, ``sample_write``, ``issued_address``) and checks the rest at the
  crossbar and the bank pins. It does not check the data written.
- ``make bench-lanes2`` was not run again, since the sign-off bench now runs
  every test at two lanes.
- No two-lane netlist was built, so gate-level simulation, equivalence, the
  layout and the sign-off checks beyond the sources were not run for either
  level.
