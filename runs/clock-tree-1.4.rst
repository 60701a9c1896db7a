Clock tree trials of release 1.4
================================

Release 1.3 left the ``clk`` register skew at 0.217 ns in the base revision and
0.300 ns in the mitigation revision (``make utilization-skew`` on the routed
layouts, slow corner, extracted parasitics), and ``make clock-crossings`` fails
on both of its layouts: trunk nets of the tree builder run on Metal5 up to
1.17 um inside the edge of banks 3, 4 and 7 (runs/clock-crossings.rst). The aim
of release 1.4 was a tree whose upper levels are placed by script from the
channels and the middle strip, with the builder making only the subtrees below
the taps, a register skew of at most 0.15 ns, a port-register skew of at most
0.06 ns and no more clock power than in release 1.3.

The planned tree was built and measured in six forms. None reached the skew
target, and every form that lowered the skew took the mitigation revision over
its utilization cap of 56%, so the release keeps the builder's tree below the
root and mends its two faults at their cause: trunks are kept off Metal5, and
the builder's skew is bounded. Section 1 of the release plan stays open.

Planned tree
------------

The script (kept out of the release) placed a trunk of ``sg13g2_buf_16``
repeaters from the ``clk`` pin up the bus-pin gap, along channel S and up the
middle strip to the root at the die centre. It found the channels, the logic
core and the pocket above the parameter memory from the macros' boxes, cut them
into zones, and put a tap at the centre of each zone's sinks. A clock gate whose
loads lay in several zones was copied into each, with the same enable and test
enable, so that no gated branch left its zone (51 gates and 66 copies in the
base revision with nine zones). The builder then made the subtrees behind the
gates, and then those below the taps, balancing them against the time behind
the gates. The taps were evened out by chains of buffers in front of them and
by their own size, on placement estimates and again in the ECO round on the
extracted routes.

What kept the skew up is the builder's work below the taps. Built net by net,
the subtrees of the gates and of the ungated registers do not meet. The gated
registers came 0.4 to 0.9 ns after the ungated ones of the same zone, so the
builder padded every ungated cluster (518 ``sg13g2_buf_16`` in the first form),
and gates with subtrees of different depth under one tap still spread by 0.1 to
0.2 ns once routed. A buffer of the chains is about 0.13 ns at the slow corner,
which is as fine as the balance could go without a smaller step. Placement
estimates also held the tree 0.05 to 0.1 ns tighter than the extraction after
routing.

.. list-table::
   :header-rows: 1

   * - run
     - form
     - skew base / mitigation (ns)
     - utilization base / mitigation
     - clock cells (base)
   * - ``trial-1.4-a``
     - nine zones, a tap for registers and one for gates in each, taps evened out on placement estimates
     - 0.295 / not run
     - 51.6% / not run
     - 1,554
   * - ``trial-1.4-b``
     - as a, gates evened out one by one in the ECO round
     - 0.204 / not run
     - 51.9% / not run
     - 1,720
   * - ``trial-1.4-c``
     - as b, chains of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd3_1``
     - 0.245 / not judged
     - 51.7% / 56.2%
     - 1,761
   * - ``trial-1.4-d``
     - three zones (channel S, channel N, logic core), one tap each
     - 0.383 / 0.311
     - 51.7% / 55.6%
     - 1,402
   * - ``trial-1.4-e``
     - nine zones, every gate evened out by chains on placement estimates
     - not judged
     - 53.1% / 56.7%
     - 2,051
   * - ``trial-1.4-f``
     - three zones with a register and a gate tap each
     - 0.673 / not judged
     - 51.8% / 56.7%
     - 1,538

Two more forms kept the nine zones with one tap each and let the builder make
the whole tree below the plan in one call, gates included, so that it could
hang gates high in the tree as it does from the root. In ``trial-1.4-j`` the
nets above the taps were held fixed (dont_touch) while the builder ran, and the
taps were then evened out by chains and size to within 0.047 ns of each other
on placement estimates. The spread below each tap (0.09 to 0.20 ns) set the
skew. In ``trial-1.4-k`` the builder was free to add buffers on the plan's nets,
which it did between hubs and branches, so the upper levels were no longer the
script's alone.

.. list-table::
   :header-rows: 1

   * - run
     - form
     - skew base (ns)
     - insertion, mean (ns)
     - utilization base
     - crossings
   * - ``trial-1.4-j``
     - nine taps, builder below them in one call, plan nets held
     - 0.233
     - 2.201
     - 51.8%
     - 0
   * - ``trial-1.4-k``
     - as j, plan nets free to the builder
     - 0.181
     - 2.178
     - 51.7%
     - 0

Both passed the crossing check, with the trunks on Metal3 and Metal4 as in
``trial-1.4-h`` below, and both stayed behind the builder's own tree (0.157 ns
in ``layout-1.4``): the trunk up the bus-pin gap, the root at the die centre
and the hub and branch levels add about 0.35 ns of insertion delay, and the
subtrees below fixed taps are less even than the builder's tree from the root.

Release 1.3 had 1,216 clock cells in the base revision. The clock power of the
trials was not measured, since none was signed off.

The builder's tree, mended
--------------------------

``trial-1.4-g`` keeps release 1.3's tree (root buffer at the die centre, the
memories on an early tree of their own from a tap beside the root, the builder
below the root), takes out power recovery and bounds the builder's skew at
0.08 ns. The builder reports 100 ps of skew and 47 ps more expected from
routing. ``make clock-crossings`` still failed on two trunk nets in each
revision, on Metal5 along banks 0, 4 and 7.

The macros block Metal1 to Metal4, so a trunk net kept to Metal3 and Metal4
cannot cross one. ``trial-1.4-h`` sets the trunks' layers to Metal3 and Metal4
(they were Metal4 and Metal5). Both revisions then pass the crossing check, and
the register skew fell further, as the trunks no longer share Metal5 with the
crossbar. ``trial-1.4-i`` bounded the skew at 0.05 ns and raised the hold
margin to 0.12 ns: the base revision gained nothing, and the mitigation
revision reached 0.151 ns at the price of 150 more clock cells and 56.4%
utilization, over its cap.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew base / mitigation (ns)
     - insertion, mean (ns)
     - crossings
     - utilization
   * - ``release-1.3``
     - 
     - 0.217 / 0.300
     - 1.684 / 1.673
     - 3 / 2
     - 51.1% / 55.8%
   * - ``trial-1.4-g``
     - skew bound 0.08 ns, no power recovery
     - 0.198 / 0.271
     - 1.675 / 1.697
     - 2 / 2
     - 51.5% / 55.7%
   * - ``trial-1.4-h``
     - trunks on Metal3 and Metal4
     - 0.158 / 0.196
     - 1.820 / 1.854
     - 0 / 0
     - 51.5% / 55.7%
   * - ``trial-1.4-i``
     - skew bound 0.05 ns, hold margin 0.12 ns
     - 0.159 / 0.151
     - 1.859 / 2.223
     - 0 / 0
     - 51.8% / 56.4%

The figures of this table are from the flow's own extraction (``make final
utilization-skew clock-crossings`` at two revisions side by side, six threads
each), not from a sign-off run.

Skew bound against power
------------------------

``trial-1.4-l`` is ``trial-1.4-h`` with the hold margin at 0.12 ns, taken
through the full sign-off (``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` at
commit ``4fb6a97``). Both revisions ended ``SIGNOFF PASS``, with register skew
at 0.155 and 0.165 ns, but the base revision's workload power came to 21.157
mW against the limit of 21.15 mW (release 1.3 plus 2%), and its clock power to
4.700 mW against 4.424 mW in release 1.3. The power breakdown puts 4.473 mW of
it in the ``clk`` tree and gates (4.18 mW in release 1.3). The bound made the
builder size its tree up: 293 ``sg13g2_buf_8`` and 192 ``sg13g2_buf_2``,
against 221 and 462 in release 1.3.

``trial-1.4-m`` set the bound to 0.15 ns, which the builder reports as enough
room for its reserve. The base revision came out identical, cell for cell, and
the mitigation revision within 35 uW. ``trial-1.4-n`` brought power recovery
back with a setup margin of 1.0 ns. It took the flow's setup slack to +0.523
ns (base) and +0.280 ns (mitigation), below that margin, and the base revision
grew by 2,500 um2, so it was dropped. ``trial-1.4-p`` ran the base revision
with another seed for global placement and nothing else changed. It came out
at 537,719 um2 (52.7%), 12,000 um2 more, out of the base window: the spread
between placements is larger than anything power recovery gave in release 1.3.

``trial-1.4-o`` builds the tree without a bound. It meets both power limits and
gives back the clock power, and it keeps most of the skew gained by the trunk
layers. Release 1.4 takes it, with the pins of the mitigation revision moved to
the base revision's positions (run ``layout-1.4``, signed off by
``signoff-1.4``: register skew 0.181 / 0.174 ns at sign-off, workload power
20.860 / 22.004 mW, release record 1.4).

.. list-table::
   :header-rows: 1

   * - run
     - skew bound
     - register skew, sign-off (ns)
     - port-register skew (ns)
     - workload power (mW)
     - clock power (mW)
   * - ``release-1.3``
     - none, trunks on Metal4 and Metal5
     - 0.220 / 0.303
     - 0.057 / 0.227
     - 20.740 / 22.011
     - 4.424 / 4.715
   * - ``trial-1.4-l``
     - 0.08 ns
     - 0.155 / 0.165
     - 0.055 / 0.077
     - 21.157 / 22.121
     - 4.700 / 4.845
   * - ``trial-1.4-m``
     - 0.15 ns
     - 0.155 / 0.168
     - 0.055 / 0.062
     - 21.157 / 22.156
     - 4.700 / 4.853
   * - ``trial-1.4-o``
     - none
     - 0.181 / 0.195
     - 0.065 / 0.052
     - 20.860 / 21.893
     - 4.401 / 4.618

The figures of ``trial-1.4-m`` and ``trial-1.4-o`` come from ``signoff run
--only power,clocks`` on each layout, those of ``release-1.3`` and
``trial-1.4-l`` from full sign-off runs.

Not done
--------

- The plan of the planned tree was not written into the back-end document
  before its script, and no review of it was made. The script is not in the
  repository.
- A finer step than one buffer (about 0.13 ns), which the planned tree would
  need, was not found among the kit's cells.
- The clock power of the trials was not measured.
