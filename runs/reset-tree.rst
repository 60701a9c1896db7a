Core reset tree
===============

The synchronized core reset leaves ``u_reset_sync`` through its bypass
multiplexer and reaches the ``RESET_B`` pins of 1,126 ``clk`` registers in the
base revision and 1,173 in the mitigation revision. In the release 1.0 layouts
the repair of limits had buffered it for slew alone. The worst recovery path of
the base revision's release sign-off (slow corner, mission mode) runs from
``u_reset_sync.stage2`` through the multiplexer and 20 buffers, most of them
``sg13g2_buf_1`` and ``sg13g2_buf_2``, to ``u_map.map_data[16]``::

   Fanout       Cap      Slew     Delay      Time   Description
        2   12.0114    0.0655    0.2061    2.1773 ^ _24552_/X (sg13g2_mux2_2)
   ...
        8   48.4414    0.3134    0.4065    6.4713 ^ rebuffer4400/X (sg13g2_buf_1)
                       0.3136    0.0041    6.4755 ^ u_map.map_data[16]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           4.4627   slack (MET)

The mitigation revision's worst was ``u_map.map_data[2]`` at 3.2925 ns, behind
a ``sg13g2_buf_1`` with a slew of 0.256 ns.

The ``cts`` stage now takes these buffers off the net and builds a tree in
their place, as the backend document describes under its core reset tree
(commit ``2315e24``). It was built by ``make final VARIANT=base THREADS=4``
and the same for the mitigation revision, one after the other, in the build
folder of the worktree, which held the release 1.0 layouts before. This is
run ``reset-tree``.

Figures
-------

The figures after the change come from ``make reset-tree-report`` (commit
``96a64bb``) on each revision's ECO database with the ECO stage's own
extraction. The figures before come from the same queries in a probe script
kept outside the repository, run on the release 1.0 databases before they
were rebuilt. On the new layouts the probe and the target gave the same
figures. The target ended with an error on a scratch copy of the settings
that named ``u_reset_sync.stage3``, a register that does not exist. Area, utilization, slack and violations are the stages' own figures
(``eco/figures.txt``, and the overflow from ``route/figures.txt``). Times are
in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.0
     - base, ``reset-tree``
     - mitigation, release 1.0
     - mitigation, ``reset-tree``
   * - buffers behind the multiplexer
     - 202: 176 ``buf_1``, 18 ``buf_2``, 7 ``buf_4``, 1 ``buf_8``
     - 195: 158 ``buf_4``, 31 ``buf_8``, 6 ``buf_16``
     - 210: 184 ``buf_1``, 19 ``buf_2``, 6 ``buf_4``, 1 ``buf_8``
     - 201: 161 ``buf_4``, 34 ``buf_8``, 6 ``buf_16``
   * - their area (um2)
     - 1,566
     - 3,297
     - 1,618
     - 3,411
   * - buffers on the deepest path to a reset pin
     - 20
     - 6 (4 levels, 2 repeaters)
     - 26
     - 7 (4 levels, 3 repeaters)
   * - slew at the reset pins, slow, worst / mean
     - 0.381 / 0.302
     - 0.117 / 0.095
     - 0.397 / 0.303
     - 0.110 / 0.095
   * - multiplexer to reset pins, slow, longest / mean / shortest
     - 4.187 / 2.094 / 0.409
     - 1.102 / 0.837 / 0.701
     - 5.144 / 2.696 / 0.265
     - 1.226 / 0.860 / 0.696
   * - multiplexer to reset pins, fast, longest / shortest
     - 1.562 / 0.153
     - 0.431 / 0.270
     - 1.922 / 0.101
     - 0.486 / 0.266
   * - worst recovery slack at these pins, slow
     - +4.592
     - +7.734
     - +3.452
     - +7.381
   * - worst removal slack at these pins, fast
     - +0.310
     - +0.432
     - +0.357
     - +0.536
   * - standard-cell area (um2), utilization
     - 546,318, 51.2%
     - 548,255, 51.4%
     - 591,917, 55.5%
     - 595,521, 55.8%
   * - setup WNS, slow
     - +1.514
     - +1.571
     - +1.531
     - +1.402
   * - hold WNS, fast, mission / shift mode
     - +0.120 / +0.116
     - +0.106 / +0.106
     - +0.133 / +0.133
     - +0.124 / +0.124
   * - load, slew and fanout violations
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - global-route overflow (gcell edges)
     - 1
     - 0
     - 0
     - 0

The tree's buffers take 1,731 um2 more than the repair's chains in the base
revision and 1,793 um2 more in the mitigation revision. The chains met the
kit's slew limit with ``sg13g2_buf_1`` cells driving up to eight pins at
0.3 ns and more. Holding every pin under 0.15 ns with at most seven loads a
driver needs at least 161 and 168 leaf buffers, and 158 and 161 of them are
``sg13g2_buf_4``. The whole cell area rose by 1,937 um2 and 3,604 um2, so the
base stays inside 51.0 to 52.0% and the mitigation revision is 1,968 um2 under
its cap of 56% (597,489 um2).

The final netlist of each revision holds the tree exactly as the ``cts`` stage
built it: the same instances, cells and connections, all of them and their
nets kept from repairs (compared by a probe between ``cts/rce.odb`` and
``final/rce.odb``). The routing stage's noise estimate flagged no net ahead of
a set or reset pin in either revision. The routed netlists were proved equal
to the RTL (``make equivalence`` with ``EQUIVALENCE_NETLIST`` set to
``final/rce.v``, with ``scan_en`` held low), and ``make xprop-sim`` and ``make
scan-sim`` on them passed (chains of 613 and 658 cells at most).

Sign-off
--------

Each revision's new layout was judged with::

   signoff run signoff/rce.toml -D variant=VARIANT -j 4 --only timing,electrical \
     --out build/so-reset-tree-VARIANT

Both ended with every check that was run passing::

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL rce-base (not signed off): 8 passed
   SIGNOFF PARTIAL rce-mitigation (not signed off): 8 passed

Setup slack is +1.549 ns in the base revision (release 1.0: +1.430) and
+1.268 ns in the mitigation revision (+1.519), and hold slack +0.103 ns
(+0.107) and +0.125 ns (+0.114). The worst recovery and removal paths of the
sign-off reports are now those of ``hresetn`` into the AHB slave (+5.120 and
+0.103 ns in the base revision), so the reports list no path through the tree.
The probe, run on the final databases with the sign-off's own extractions,
gave a worst slew at the tree's pins of 0.124 ns (base) and 0.116 ns
(mitigation) at the slow corner, recovery slack there of +7.628 and
+7.231 ns, and removal slack at the fast corner of +0.428 and +0.541 ns. For
``hresetn`` the same probe came within 4 ps of the sign-off reports.

Trials
------

Each trial below ran the ``cts`` and ``routing`` stages in a scratch folder,
or the whole flow where marked, from the release 1.0 placement. Overflow is
that of the last global route.

.. list-table::
   :header-rows: 1

   * - trial
     - base
     - mitigation
   * - fanout 8, ``buf_16`` at every level above the leaves (whole flow)
     - 553,123 um2 at ECO (51.8%), 1 edge
     - 597,602 um2 (113 um2 over the cap), 3 edges
   * - fanout 8, cells above the leaves chosen by load (whole flow)
     - 552,565 um2 (51.8%), 1 edge
     - 595,660 um2 (55.8%), 1 edge
   * - as above, repeaters every 450 um
     -
     - 2 edges
   * - as above, repeaters every 550 um
     -
     - 3 edges
   * - fanout 7, cells above the leaves chosen by load (committed)
     - 0 edges
     - 0 edges

In a first version, which split no cluster, two leaf clusters spread over
about 720 um of wire drove 0.161 ns into their pins on placement estimates.
Such clusters are now split in two. The overflow moved by one to three edges
from one setting to the next, as in the closure record. No over-capacity edge
in the reports that were read (all but that of the first row) carried a net of
the tree. The fanout of seven was kept because it left none in either
revision.

Open
----

- Only ``timing`` and ``electrical`` of the sign-off command were run on the
  new layouts. The full sign-off (routing, antennas, DRC, LVS, crossings and
  the rest) has not been run, so the new layouts are not signed off, and the
  hand-off packages and the views were not rebuilt.
- The base revision's last global route now has no overflow. The row of
  ``signoff/pending`` for its one edge still stands, because no full sign-off
  has judged this layout.
- Setup slack in the mitigation revision fell by 0.25 ns at sign-off, to
  +1.268 ns, on the bridge's read path from ``u_bridge.request_address[2]`` to
  ``u_bridge.response_read_data_held[7]``, which the tree does not touch. On
  the new netlist the clock tree builder made 715 buffers instead of 892 and
  the timing repair of the ``cts`` stage took another course. The cause was
  not traced further.
- Hold at the fast corner in the base revision fell from +0.120 to +0.106 ns
  in the flow's figures, and from +0.107 to +0.103 ns at sign-off, on the
  removal of ``hresetn`` in the AHB slave, outside the tree.
- The load limits and the repeater spacing rest on the lumped model of the
  backend document at the nominal RC. The extracted slews above stand for the
  built tree. The clusters are halved by position only, so a cluster can
  straddle a macro, and the links are not routed by the script.
- Crosstalk on the tree's nets rests on the router's estimate alone, as
  before.
