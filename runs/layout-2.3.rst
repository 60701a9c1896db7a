Layouts of release 2.3
======================

Release 2.3 changes the reset of the bus bridge's ``clk`` half (design
review, row K4). The request synchronizer loses its reset, and ``armed``,
``serving``, ``acknowledge`` and the register block's ``memory_waiting`` take
the synchronous clear of the memory port registers. The netlist changes, so
every level is laid out again. Each run below is ``make layouts THREADS=6``
(two levels at a time) at the commit named, unless the row says otherwise.
Figures are the flow's own: setup at the slow corner from the ``eco`` stage
(the ``route`` stage where no ECO ran), utilization and ``clk`` register skew
from ``make utilization-skew`` on the final layout, and global-route overflow
at the routing stage's last global route. Each cell gives base / mitigation /
dual base / dual mitigation.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ns)
     - utilization
     - ``clk`` skew (ns)
     - overflow (edges)
   * - ``layout-2.3a``
     - ``c001702``
     - the bridge's reset, on release 2.2's flow
     - +1.130 / +1.297 / +1.649 / +0.943 (two lanes at the route stage)
     - 51.9 / 55.4 / 51.3 / 54.7%
     - 0.163 / 0.161 / 0.190 / 0.639
     - 132 / 1 / 6 / 3
   * - ``layout-2.3b``
     - ``0570cdc``
     - a tree buffer that takes moved-up gate buffers is made ``sg13g2_buf_16``
       (two lanes; the one-lane levels were not rerun)
     - as 2.3a / +1.819 / +0.954
     - as 2.3a / 51.2 / 54.6%
     - as 2.3a / 0.199 / 0.377
     - as 2.3a / 2 / 2
   * - ``layout-2.3c``
     - ``c05f054``
     - one lane: the window memory level with bank 3's south face, and the
       logic that feeds the AHB slave's registers in their region, which
       takes the lower three quarters of the bus-pin gap
     - +1.429 / +1.213 / as 2.3b
     - 51.8 / 55.8 / as 2.3b
     - 0.198 / 0.230 / as 2.3b
     - 3 / 0 / 2 / 2
   * - ``layout-2.3d``
     - ``53bf66a``
     - the clock gate nets held to Metal3 and Metal4 at every level, and the
       ECO stage repairs hold in scan capture
     - +1.349 / +1.171 / +1.819 / +0.827
     - 51.8 / 55.8 / 51.2 / 54.6%
     - 0.209 / 0.239 / 0.199 / 0.381
     - 0 / 1 / 2 / 1

The two-lane final DEFs of ``layout-2.3c`` are byte for byte those of
``layout-2.3b``, and the dual base's of ``layout-2.3d`` too. Hold at the fast
corner is +0.118 to +0.121 ns after the ECO stage in every run.
``layout-2.3d`` ran in a scratch checkout of ``53bf66a``, whose tree the
merge ``59ada81`` keeps unchanged, and its build folder was copied into the
main build before ``record-2.3b``.

Clock tree of the dual mitigation revision
------------------------------------------

In ``layout-2.3a`` the dual mitigation revision's latest ``clk`` registers
were those of map buffer entries 3 to 8, 2.39 ns against 1.81 ns for the
earliest (``make clock-arrivals``). Their gates' buffers, fed from one stage
up, all hung on one tree buffer, a ``sg13g2_buf_4`` that the builder had
sized for two loads, and which then drove eight loads over 145 fF of wire up
to 880 um away:

.. code-block:: text

   clkbuf_3_2__f_clk_tree11125  sg13g2_buf_4  1253.8 614.2  out 1.2218 ns  wire 144.6 fF  fanout 8
   clk_gate_buffer11159         sg13g2_buf_4  1929.6 444.1  out 1.5761 ns  wire   1.5 fF  fanout 1

The flow now makes every tree buffer whose net takes moved-up gate buffers a
``sg13g2_buf_16`` (5 in the dual base, 9 in the dual mitigation revision).
That stage fell to 0.21 ns and the entries' registers to 2.13 ns. The skew of
the dual mitigation revision is still 0.377 ns on the flow's extraction. With
the map entries' gated groups left aside, the ungated registers alone spread
from 1.77 to 2.01 ns, so the builder's own tree already misses the aim of
0.20 ns there. No further change was tried.

Bus-pin gap of the one-lane levels
----------------------------------

The base revision's 132 overflowed edges in ``layout-2.3a`` lay in three
clusters: 54 vertical edges on the die's west edge beside bank 3, four tracks
over, from the ingest's write data and the crossbar between channel S and
bank 3's pins, which appeared only after the clock tree stage; 50 at the mouth
of the bus-pin gap, where the window memory stood 18.9 um into channel S and
the gap's wires turn east; and 25 vertical edges at the top of the AHB slave's
region, where the slave's registers were held but the roughly 175 cells that
feed them were placed just above, so each register's output went up and its
input came back down.

Four trials ran in a scratch checkout at ``7d981ad`` with ``THREADS=4``, base
and mitigation side by side, judged at the routing stage:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (edges)
     - setup (ns)
     - utilization
   * - ``gap-a``
     - the window memory level with bank 3's south face, and the port buffers
       of the one-lane levels in their regions
     - 1 / 10
     - +1.469 / +0.931
     - 51.6 / 55.8%
   * - ``gap-b``
     - gap-a, with the slave's feeding logic in a region of three quarters of
       the gap
     - 0 / 1
     - +1.411 / +0.895
     - 51.8 / 56.3%
   * - ``gap-c``
     - gap-b, with the region's height worked out from the group's area
     - 3 / 2
     - +1.611 / +0.380
     - 51.6 / 55.9%
   * - ``gap-d``
     - gap-b without the port buffers in their regions
     - 3 / 0
     - +1.429 / +1.213
     - 51.7 / 55.7%

``gap-b`` was not kept, since its mitigation layout ends at 56.3%, over the
revision's cap of 56%: its clock tree was three levels deeper, and the clock
cells and hold buffers cost area and 0.4 ns of setup. In six layouts with the
port buffers in their regions the builder made trees of 11 to 13 levels, and
in six without them always 10, for a cause not found. ``gap-d`` was kept and
became ``layout-2.3c`` at six threads with the same figures. Its three base
edges are each one track over, at bank 4's south-west corner, at the die's
west edge beside bank 3 and at the east edge beside the parameter memory.
The two-lane levels place as before (the dual base's placed DEF was compared
and is unchanged).

The two-lane levels now end their last global route with 2 edges each, one
track over, where release 2.2's had none: in the dual base beside bank 3's
north-east corner and in the dual mitigation revision in the bus-pin gap.
They came with this release's netlist (6 and 3 edges in ``layout-2.3a``).
Detailed routing is clean in all four levels. The overflow stays open in
``signoff/pending``.

Clock gate nets and capture hold
--------------------------------

``record-2.3`` was ``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the
layouts of ``layout-2.3c``. The sign-off command passed at every level, but
two faults came out of it. The crossing check failed in the base revision,
where a ``clk`` net to three map buffer gates and a tree buffer crossed bank 7
on Metal5 (65.8 um of wire, up to 0.33 um inside its edge):

.. code-block:: text

   MISS: clock clk net clknet_leaf_8_clk_tree8734 driven by clkbuf_leaf_8_clk_tree8734 (sg13g2_buf_16) crosses g_bank\[7\].u_bank.u_sram.u_sram on Metal5: 65.78 um of wire, up to 0.33 um inside its edge

The router counts a net that reaches a clock gate as a leaf. At two lanes
every gate on a trunk net gets a buffer of its own, and gate outputs and nets
to gates alone are held to the trunk layers. At one lane gates share nets
with tree buffers and nothing was held. The rule now holds at every level,
with the nets that drive gates and tree buffers added. The two-lane sets are
unchanged.

The capture mode's hold, the fall of ``scan_en`` at an ``SCE`` pin, was
+0.006 ns in the base and +0.001 ns in the mitigation revision at the fast
corner, against +0.121 ns in release 2.2. The layout stages timed ``func``
and ``shift`` alone, so nothing repaired it. The ECO stage now adds the
capture scenes at the slow and fast corners (``scan_en to
u_map.g_entry[28].data[24]$_DFF_P_/SCE`` in the base was the worst path).
``layout-2.3d`` took both changes, and the runs below are on its layouts.

Sign-off runs
-------------

``signoff-2.3b`` was ``make signoff REVISIONS="dual-base dual-mitigation"
THREADS=3`` on the layouts of ``layout-2.3b``. Every item but the record
passed at both levels, and every project check passed. The record failed on
setup slack, excepted endpoints and, in the dual base, wire length against
release 2.2's figures, as a changed layout does without ``--record``.

``record-2.3b`` was ``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the
layouts of ``layout-2.3d``, and wrote ``runs/signoff.csv``. The sign-off
command ended ``SIGNOFF PASS`` (29 passed) at every level, and every project
check passed, the crossing check and both reset simulations among them:

.. code-block:: text

   make signoff, base: every check passed
   make signoff, mitigation: every check passed
   make signoff, dual-base: every check passed
   make signoff, dual-mitigation: every check passed
   make signoff: no check failed in base mitigation dual-base dual-mitigation; open items, if any, are named on their levels' lines

Its figures, base / mitigation / dual base / dual mitigation:

.. list-table::
   :header-rows: 1

   * - figure
     - ``record-2.3b``
     - release 2.2
   * - setup slack, worst of every mode (slow)
     - +1.487 / +1.281 / +1.913 / +0.918 ns
     - +1.559 / +1.410 / +1.681 / +1.416 ns
   * - hold slack, worst of every mode (fast)
     - +0.121 / +0.116 / +0.120 / +0.120 ns
     - +0.121 / +0.120 / +0.120 / +0.119 ns
   * - workload power
     - 21.006 / 22.170 / 28.110 / 29.608 mW
     - 20.798 / 21.896 / 28.081 / 29.293 mW
   * - clock tree and gate power
     - 4.487 / 4.862 / 5.286 / 5.935 mW
     - 4.323 / 4.669 / 5.370 / 5.612 mW
   * - ``clk`` register skew
     - 0.199 / 0.228 / 0.189 / 0.362 ns
     - 0.196 / 0.142 / 0.203 / 0.360 ns
   * - port-register skew, mission / shift
     - 0.098 / 0.078 / 0.060 / 0.116 ns; 0.098 / 0.078 / 0.075 / 0.204 ns
     - 0.046 / 0.033 / 0.063 / 0.110 ns; dual mitigation 0.195 ns
   * - static IR drop, worst rail
     - 0.092 / 0.108 / 0.133 / 0.125%
     - 0.095 / 0.099 / 0.198 / 0.121%
   * - utilization
     - 51.8 / 55.8 / 51.2 / 54.6%
     - 51.7 / 55.8 / 50.9 / 55.0%
   * - capture faults detected
     - 194 / 204 / 194 / 208, all
     - 196 / 206 / 194 / 202, all

``make model-compare`` and ``make abstract-trial`` ran on the same layouts at
two threads (run ``handoff-checks-2.3``): 978 figures with no failure at
every level, most pessimistic port +0.0104 / +0.0105 / +0.0111 / +0.0111 ns,
and every abstract-trial item passing. The dual mitigation revision's capture
fault simulation took 1,018 s, against 213 s in ``signoff-2.3b``, with other
runs beside it.
