Clock tree of the two-lane die
==============================

The first full pass (``dual-pass-c``) left the ``clk`` register skew at
0.314 / 0.281 ns at sign-off (dual base / dual mitigation) and the
port-register skew at 0.130 / 0.174 ns. The floorplan document (section Clock
tree of the two-lane die) gives the diagnosis and the plan. In short, every
clock gate that the builder hung on a net that also drives tree buffers gets a
buffer of its own after the tree is built, so that the net stays on Metal3
and Metal4, and that buffer put one unbalanced stage (0.13 to 0.19 ns) behind
16 gated groups of the dual base and 29 of the dual mitigation revision, and
behind the bridge's held fields on ``hclk``.

Every trial ran the flow from synthesis to the final layout and views in a
copy of the project at ``ff428ee`` (the overflow fix of
runs/dual-overflow.rst) with one change, both dual revisions side by side at
six threads each. The change of each trial is kept as a patch against that
commit in ``flow/trials/dual_clock/``. A trial is rebuilt by applying its
patch to a checkout of ``ff428ee`` and running ``make final views
utilization-skew clock-crossings VARIANT=dual-base`` (and ``dual-mitigation``).

.. list-table::
   :header-rows: 1

   * - run
     - change
   * - ``clock-c1``
     - plan step 1: after each build, the gates on trunk nets get their
       buffers (held), and the tree is built again, up to three builds
   * - ``clock-c2``
     - plan step 2: every gate gets a ``sg13g2_buf_2`` before the one build
   * - ``clock-c3``
     - as c2, with the buffers locked in place while the tree is built
   * - ``clock-c4``
     - the buffer of a gate on a trunk net, added after the tree as before,
       takes its clock from the net one stage up, ahead of the tree buffer
       that drove the gate
   * - ``clock-c5``
     - as c4, for every gate that shares its net with another load
   * - ``clock-c6``
     - as c4, for gates on trunk nets and on nets that drive only gates
   * - ``clock-c7``
     - c4, with every net into or out of a clock gate held to Metal3 and
       Metal4 for the router (``flow/clock_gate_nets.tcl``)
   * - ``clock-c8``
     - c7, with global placement held to 40% in a box at the logic core's
       corner beside the window memory's south-east corner
   * - ``clock-c9``
     - c4, with each gate's output net and every net that drives only gates
       held to Metal3 and Metal4

.. list-table:: figures of the flow's own extraction (``make utilization-skew``, ``make clock-crossings``), dual base / dual mitigation
   :header-rows: 1

   * - run
     - ``clk`` skew (ns)
     - ``hclk`` skew (ns)
     - gate buffers
     - clock cells
     - ``clk`` nets above the leaves with Metal5
     - setup after the ECO round (ns)
     - utilization
   * - ``dual-pass-c``
     - 0.329 / 0.295
     - 0.237 / 0.271
     - 17 / 30
     - 1,167 / 1,299
     - 0 / 0
     - +1.105 / +1.262
     - 51.3% / 54.6%
   * - ``clock-c1``
     - 0.274 / 0.267
     - 0.077 / 0.077
     - 34 / 51
     - 1,243 / 1,424
     - 0 / 2
     - +1.559 / +1.514
     - 51.3% / 54.4%
   * - ``clock-c2``
     - 0.153 / 0.173
     - 0.135 / 0.066
     - 52 / 56
     - 1,256 / 1,492
     - 6 / 7
     - +1.663 / +1.542
     - 51.5% / 54.5%
   * - ``clock-c3``
     - 0.149 / 0.167
     - 0.113 / 0.078
     - 52 / 56
     - 1,227 / 1,511
     - 8 / 17
     - +1.477 / +1.195
     - 51.3% / 54.7%
   * - ``clock-c4``
     - 0.198 / 0.201
     - 0.127 / 0.069
     - 20 / 18
     - 1,163 / 1,417
     - 2 / 1
     - +1.482 / +1.134
     - 51.2% / 54.5%
   * - ``clock-c5``, ``clock-c6``
     - 0.475 / 0.200
     - 0.129 / 0.073
     - 40 / 26
     - 1,183 / 1,425
     - 0 / 1
     - +1.352 / +1.100
     - 51.2% / 54.6%
   * - ``clock-c7``
     - 0.194 / 0.203
     - 0.130 / 0.073
     - 20 / 18
     - 1,163 / 1,417
     - 0 / 0
     - +1.378 / +1.145
     - 51.1% / 54.5%
   * - ``clock-c8``
     - 0.270 / 0.203
     - 0.162 / 0.170
     - 21 / 18
     - 1,277 / 1,317
     - 1 / 1
     - +1.181 / +1.398
     - 51.7% / 54.5%
   * - ``clock-c9``
     - 0.201 / 0.204
     - 0.126 / 0.070
     - 20 / 18
     - 1,163 / 1,417
     - 0 / 0
     - +1.311 / +1.155
     - 51.3% / 54.5%

Every trial passed the crossing check (no clock net above the leaves crosses
a macro) and ended with no global-route overflow, except ``clock-c1``'s base
revision (1 edge), ``clock-c7``'s base (2), ``clock-c8`` (2 and 0) and
``clock-c9``'s mitigation revision (1). c5 and c6 came out identical, since no gate shared a net
with registers.

Sign-off's clock and power items (``signoff run signoff/rce-dual.toml --only
power,clocks``, or ``--only power``) were run on three of the trials.

.. list-table::
   :header-rows: 1

   * - run
     - register skew (ns)
     - port-register skew (ns)
     - clock power (mW)
     - workload power (mW)
   * - ``dual-pass-c``
     - 0.314 / 0.281
     - 0.130 / 0.174
     - 5.088 / 5.590
     - 28.010 / 29.283
   * - ``clock-c1``
     - 0.261 / not run
     - 0.121 / not run
     - 5.549 / not run
     - 28.284 / not run
   * - ``clock-c2``
     - 0.146 / 0.165
     - 0.077 / 0.052
     - 6.264 / 6.510
     - 29.040 / 30.127
   * - ``clock-c4``
     - not run
     - not run
     - 5.143 / 5.847
     - 27.906 / 29.466

What the trials showed
----------------------

Plan step 1 does not converge. Each new build hangs other gates on trunk nets
(20, 4 and 10 in the dual base, 18, 32 and 1 in the dual mitigation revision),
so the gates of the last build again got unbalanced buffers, and the tail of
late groups (about 0.1 ns behind the rest) set the skew. The clock power rose
by 9% (``make power-breakdown``: ``clk`` tree and gates 5.341 mW against
4.896 mW).

Plan step 2 meets both skew aims, but the builder built a tree on each new
buffer's own net and padded the early branches, and the buffers ended up to
470 um from their gates. Clock power rose by 23% and workload power by 3.7% /
2.9%, over the bound of 2% in both revisions. The nets from the buffers to
their gates count as leaves for the router, and six and seven of them took
Metal5. Locking the buffers while the tree was built (c3) did not keep those
nets off Metal5.

Feeding the late buffers from one stage up (c4) removes the unbalanced stage
with no new cells: the ``clk`` skew falls to 0.198 / 0.201 ns on the flow's
extraction, with 1,163 / 1,417 clock cells against 1,167 / 1,299. Two nets of
the dual base and one of the dual mitigation revision have wire on Metal5,
none over a macro. In the base these are leaf buffers of the builder that
drive only clock gates (two and three gates, with 843 and 482 um of wire). In
the mitigation revision it is 23 um of lane 0's gate output. Extending the
rule to gates on gate-only nets (c5, c6) cleared them in the base but made
those gates 0.25 ns early and the skew 0.475 ns, so it was dropped.

In c4 the ``clk`` tree and gates take 4.964 / 5.639 mW (``make
power-breakdown``), 1.4% and 4.8% over the first pass. The mitigation
revision's tree has 118 more clock cells than in the first pass, and c4
itself adds none, so the rise comes with the placement of the overflow fix.
The workload power stays within 2% (27.906 / 29.466 mW).

The router may take a net up to Metal5 where it counts as a leaf, and a net
that reaches a clock gate does. c7 held every net into or out of a gate to the
trunk layers through the place-and-route tool's per-net layer setting (its
command stands in the tool's hook file), and no ``clk`` net above the leaves
kept any Metal5, but the extra demand on Metal2 to Metal4 overflowed the
global route by 2 edges at the window memory's south-east corner. A density
cap at that corner (c8) moved the placement and the tree (0.270 ns) and still
left 2 edges. c9 holds only the nets that took Metal5 in c4, by kind: each
gate's output and the nets that drive gates alone (about 60 nets). It keeps
every ``clk`` net above the leaves off Metal5 in both revisions, leaves the
dual base without overflow and the dual mitigation revision with 1 edge in the
logic core (capacity 9, usage 9). The flow takes c9. Trials c7 to c9 also need
the hook line that commit ``edd0a68`` adds to the tool's hook file.
