Second review: cases run on the design
======================================

The five cases of the second review (S1 to S5 in the design review) were
written as bench checks and run on two versions of the RTL, the one of run
``record`` (commit ``7d77197``) and the one with the fixes (commit
``f2f08a4``), each at one and two lanes. The crossings of the sign-off
command were also run on the layout of run ``record`` with the new stage
counts.

.. list-table::
   :header-rows: 1

   * - case
     - bench run
     - RTL of run ``record``
     - fixed RTL
   * - S1, frame stored before set-up
     - ``ingest``, ``irq``
     - fails
     - passes
   * - S2, core-reset flag
     - ``core_reset``; sign-off crossings
     - fails (flag at the second ``hclk`` edge, one stage after the
       asynchronous clear)
     - passes
   * - S3, no event from a reset of one domain
     - ``irq``
     - passes
     - passes
   * - S4, short bus reset in a parameter read
     - ``bus_reset``
     - passes
     - passes
   * - S5, ``BASE`` on the leg bits
     - ``params``
     - passes
     - passes

The earlier RTL failed S1 at the first memory write after a frame had been
stored with ``RUN`` clear::

   BENCH FAIL ingest: write to 2000 got ERROR (at 82772 ns)
   BENCH FAIL irq: read of 1008 got ERROR (at 1982807 ns)

The memories were refused while the engine was busy, and a stored frame
counts as busy. ``rce_regs`` now refuses them only during processing.

For S2 the crossings check of the sign-off command, given four stages for the
flag's synchronizer and three for the event synchronizers, failed on the
earlier layout::

   fail synchroniser/u_bridge.core_running: ... stage 3 of 4 (u_bridge.core_ready)
        must feed one flip-flop of its own clock and nothing else, and feeds
        u_ahb.hrdata[0], u_ahb.hrdata[10], u_ahb.hrdata[11] and 82 more
   fail synchroniser/u_bridge.event_toggle: ... stage 2 of 3
        (u_bridge.g_event[0].u_event_sync.stage2) must feed one flip-flop of its
        own clock and nothing else, and feeds u_ahb.hrdata[0], u_ahb.irq, ...

The flag now passes two stages without reset (``rce_level_sync``) after the
flop that ``rst_n`` clears, and the events three. The bench checks the flag's
timing at the ports (ERROR from the third or fourth ``hclk`` edge after
``rst_n`` falls), which the earlier RTL failed with ERROR at the second edge.
A metastable flag that two flops resolve differently cannot be shown in RTL
simulation, so the structure is what the crossings check holds.

S3, S4 and S5 held for the plan but not for the RTL, which already masked
events under the core-reset flag and for three cycles after a bus reset,
raised no request in the first three cycles after a bus reset, and refused
``BASE`` bits and overlapping loops, the leg loop included. Mutated copies of
the RTL showed that each new check fails when its safeguard is removed:

- events not masked by the flag: ``irq rose 0 hclk cycles after rst_n for 50 ns``
- event history cleared by ``hresetn``: ``irq rose 3 hclk cycles after hresetn
  across one edge``
- no settle window after a bus reset: ``read of word 23 after a read of word
  12 ... gave a5a50c0c ... expected a5a51717``
- the ``BASE`` check or the overlap check removed: map beats where none were
  expected

With the fixed RTL the sign-off bench passed (``--only lock,design,bench,
coverage,mutants``, run ``bench-s2``, 2 min 52 s on eight threads): bench 14
of 14, coverage 29 of 29 with 52 points excluded, mutants 2 of 2 items with
two survivors, both equivalent to the design at the ports:

- ``u_bridge.g_event[2].u_event_sync.stage[2]`` inverted. The history flop
  takes the inverted value too, so the change that marks an event is the
  same. With no reset on either flop nothing at the ports can tell them
  apart.
- ``u_issue.u_agu.remaining`` never reset. The counters are loaded with every
  parameter set before the first step, so their value after a reset is never
  used.

The core-reset sweep of a ``CTRL`` read had to start one ``hclk`` cycle
earlier (80 points in place of 64), because with the later flag an
acknowledge already in the synchronizer completes with OKAY and the old
window never saw ERROR.
