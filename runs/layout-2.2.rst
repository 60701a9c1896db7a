Layouts of release 2.2
======================

Release 2.2 gives the registers that drive the parameter and window memory
pins a synchronous clear (design review, section Core reset at the memory
pins of release 2.2). That adds registers and gates, so every level is laid
out again from the RTL, which also holds release 2.1's scan capture change.
Each run below is ``make layouts THREADS=6`` (two levels at a time) at the
commit named, unless the row says otherwise. Figures are the flow's own, from
the ``route`` and ``eco`` stages (setup at the slow corner, hold at the fast
corner, global-route overflow at the routing stage's last global route),
base / mitigation / dual base / dual mitigation.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ns)
     - hold (ns)
     - utilization
     - overflow (edges)
   * - ``layout-2.2a``
     - ``d5b5400``
     - first form of the reset change, scan-out gates still on ``scan_mode``
     - +1.567 / +0.428 / +1.549 / +1.597
     - +0.120 / +0.119 / +0.122 / +0.119
     - 51.6 / 55.9 / 51.5 / 54.9%
     - 1 / 22 / 3 / 1
   * - ``layout-2.2b``
     - ``2a9464c``
     - synchronous clear; scan-out gates on ``scan_en``
     - +1.384 / +1.194 / +1.543 / +1.257
     - +0.119 / +0.119 / +0.118 / +0.118
     - 52.1 / 55.7 / 51.0 / 54.8%
     - 106 / 4 / 0 / 0
   * - ``layout-2.2``
     - ``b46b135``
     - bus-pin gap above the slave's region at half density (one lane)
     - +1.448 / +1.309 / as 2.2b
     - +0.121 / +0.120 / as 2.2b
     - 51.7 / 55.8 / as 2.2b
     - 59 / 0 / 0 / 0
   * - ``layout-2.2c``
     - ``e800a68``
     - a gate buffer fed one stage up keeps the fanout limit
     - as 2.2 / +1.613 / +1.310
     - as 2.2 / +0.119 / +0.119
     - as 2.2 / 50.9 / 55.0%
     - 59 / 0 / 0 / 0
   * - ``layout-2.2d``
     - ``4206472``
     - a macro input over its slew limit after the ECO repair gets a buffer
     - +1.448 / +1.309 / +1.613 / +1.310
     - +0.121 / +0.120 / +0.119 / +0.119
     - 51.7 / 55.8 / 50.9 / 55.0%
     - 59 / 0 / 0 / 0

Two trials ran on the same commits in a scratch checkout and were not
kept: ``trial-2.2-skew``, the two-lane trees built with a skew bound of
0.15 ns, which left the dual base's tree as it was and took the dual
mitigation revision's ``clk`` register skew from 0.242 to 0.408 ns (``make
utilization-skew``); and ``trial-2.2-fanout``, the gate buffers on full
nets left on their gates' own nets, which kept the fanout limit but put 4
gated groups of the dual base a stage late, with a register skew of
0.328 ns.

First layouts
-------------

With the first form of the change (``layout-2.2a``) the mitigation revision's
last global route left 22 gcell edges over capacity, one to three tracks
each, at the top of the AHB slave's region in the bus-pin gap (x 691 to
770 um, y 194 to 245 um), over the halos beside the gap's 37 um of rows. The
nets there are the slave's and the bridge's (``hrdata``, ``bus_address``,
``response_read_data_held``, the port buffers' nets), which climb the gap to
the core. Its setup slack, +0.428 ns, was under the 0.5 ns held through
closure.

The final RTL and the scan-out gates on ``scan_en`` (``layout-2.2b``) changed
every placement. The base revision then left 106 edges: 54 in the column of
the die's west edge beside bank 3 (capacity 13, usage 14), where ingest's
write data, a lane's nets and two ``clk`` tree nets ran round the bank, and
the rest in the gap and at its mouth. Its utilization, 52.1%, was over its
band of 51.0 to 52.0%, since the tree and the repairs had added 26,400 um2
(1,180 clock cells against 1,110 in ``layout-2.2a``). The dual base ended at
50.97%, under its band.

The bus-pin gap
---------------

At one lane every wire between the slave and the core crosses the gap above
the slave's region, and global placement had filled that half like the
channels. Held to half density in global placement, as the north gaps are
(``bus_gap_density``), the mitigation revision's overflow fell to 0 and the
base revision's to 59 edges, now at the gap's mouth in channel S and up to
the window memory's south-east corner (x 734 to 871 um, y 382 to 518 um),
one or two tracks over, 53 of them on horizontal tracks. The base revision's
utilization came to 51.7%. The two-lane gaps are 76 um wide and were left
alone. The base revision's edges stay listed in ``signoff/pending``;
detailed routing ends with no violation at every level.

Fanout at the clock gates' buffers
----------------------------------

Sign-off's first run on ``layout-2.2`` (``signoff-2.2a``, stopped once its
electrical results were in) failed the fanout limit of 8 in both two-lane
levels:

.. code-block:: text

   dual-base       | fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_7_clk_tree10969/X 9 (at most 8), clkbuf_leaf_8_clk_tree10969/X 9 (at most 8)
   dual-mitigation | fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_2__f_clk_tree11030/X 9 (at most 8)

A clock gate that shares its net with tree buffers gets a buffer of its own,
and that buffer takes its clock from the net one stage up, so that its group
is not a stage late. The flow moved it there whatever that net already drove,
and three nets already drove eight. Leaving such a buffer on its gate's net
kept the limit but made the skew worse (``trial-2.2-fanout``). The buffer now
goes to the nearest net of the same depth with room (``layout-2.2c``): all 35
and 38 gate buffers are one stage up, and the dual base's register skew is
0.213 ns.

Slew at a bank's data pin
-------------------------

Sign-off on ``layout-2.2c`` (``signoff-2.2b``, stopped once its failures
were known) failed the dual base's slew limit at one SRAM pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank.u_sram.u_sram/A_DIN[23] 0.6345 ns (at most 0.5952)

The flow's ECO stage had also reported one slew violation left. The stage
now gives a macro input that its repair leaves over the limit a buffer
beside the pin (``layout-2.2d``). One pin was buffered, in the dual base
alone, and the stage ended with nothing left. The same run failed ``size``,
``gatesim`` and ``equiv`` at the one-lane levels, because the sign-off
configuration no longer named the synthesized netlist after release 2.1's
patched copy was retired (commit ``abce9be``, which calls the run
``signoff-2.2``).
