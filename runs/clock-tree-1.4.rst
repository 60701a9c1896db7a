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

The script (kept out of the release, committed since in ``flow/trials``) placed a trunk of ``sg13g2_buf_16``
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

Rebuilding the trials
---------------------

The scripts of the planned tree survived outside the repository in a scratch
folder: five plan scripts, three copies of the clock-tree stage, one balance
script and the flow files as they stood for form f. They are now committed in
``flow/trials``. One plan script takes the zone count, shared or split taps
and held plan nets as settings, and ``flow/trials/clock_plan_config.tcl`` lists
the settings of each form. The clock-tree and ECO stages source the scripts
only when ``PLAN_FORM`` is set. With it unset, the base revision's final DEF
is the same file as before, byte for byte.

.. code-block:: text

   make clock-plan-trial PLAN_FORM=j VARIANT=base THREADS=3
   make clock-plan-trial PLAN_FORM=j PLAN_SKEW_BOUND=0.08 VARIANT=base THREADS=3

The target lays a form out from the released placement
(``build/rce-base/place``) into ``build/rce-base-plan-j`` (with
``-bound-0.08`` appended when bounded), through the views, and reads the
register skew twice: on the views' slow SPEF, as ``make utilization-skew``
does now, and on the ECO stage's own extraction, from which the figures of the
planned tree above were read. It fails when a form misses the utilization
window or the crossing check. ``PLAN_SKEW_BOUND`` bounds the tree builder as
the flow did when forms j and k ran. A form that is not recorded stops the
clock-tree stage.

Each form was matched to its scripts by running the scratch files on exports
of the commits the trials started from: ``af2d06d`` for a to f, with power
recovery taken out as in those trials, and ``13cee9e`` for j and k, whose hook
then bounded the builder at 0.08 ns. A form counts as matched only where
every figure that the record gives for it came out equal, and the cell area
equal to that of the scratch run logs, which survive for c to f. Four of the matches needed a small edit of a saved file, found by
trial, and no other combination that was tried gave the recorded figures.

.. list-table::
   :header-rows: 1

   * - form
     - scratch files
     - edit needed
     - base revision, rebuilt on the old commit
   * - c
     - ``clock_plan.9zone.tcl``, with ``clock_balance.tcl``, ``cts.tcl``,
       ``eco.tcl`` and ``config.tcl`` of ``plan-trial``
     - the saved tap-net pattern names three-zone taps only, and the ECO round
       stops on it, so a pattern for the nine-zone names was put in
     - 0.245 ns, 528,107 um2 (51.7%), 1,761 clock cells, equal
   * - d
     - ``clock_plan.3zone.tcl`` (its own balance, buffers only, with tap
       sizes), ``cts.tcl`` and ``eco.tcl`` of ``plan-trial``
     - the balance called without an argument, as that script defines it
     - 0.383 ns, 528,297 um2 (51.7%), 1,402, equal
   * - e
     - ``cts.v1.tcl`` (gate taps built in a call of their own without
       insertion delay) with ``clock_plan.9zone.tcl`` and the balance and
       ECO files of ``plan-trial``
     - the balance called gate by gate (``balance_taps 1``)
     - 0.521 ns, 542,210 um2 (53.1%), 2,051, equal
   * - f
     - ``plan-trial`` as saved
     - none
     - 0.673 ns, 528,769 um2 (51.8%), 1,538, equal
   * - j
     - ``clock_plan.frozen.tcl``, ``cts.frozen.tcl`` and the balance of
       ``plan-trial``
     - none
     - 0.233 ns, 2.201 ns mean, 528,658 um2 (51.8%), no crossing, equal
   * - k
     - as j
     - plan nets not held, and no balance after the builder
     - 0.181 ns, 2.178 ns mean, 528,085 um2 (51.7%), no crossing, equal

The committed scripts give the same figures for c to f on the export of
``af2d06d``, and for j and k on the released flow with
``PLAN_SKEW_BOUND=0.08``. The final DEF of j is then the old commit's, apart
from the pins, which the released floorplan marks fixed. The record of k above
omits that its balance after the builder was left out.

.. list-table::
   :header-rows: 1

   * - run
     - skew, ECO extraction (ns)
     - skew, slow SPEF (ns)
     - insertion, mean (ns)
     - utilization
     - clock cells
     - crossings
     - clock / workload power (mW)
   * - ``trial-1.4-j`` (record)
     - 0.233
     -
     - 2.201
     - 51.8%
     -
     - 0
     - not measured
   * - ``trial-1.4-rebuild-j-bound``
     - 0.233
     - 0.222
     - 2.201
     - 51.8%
     - 1,293
     - 0
     - not measured
   * - ``trial-1.4-rebuild-j``
     - 0.333
     - 0.321
     - 2.080
     - 51.5%
     - 1,229
     - 1
     - 4.602 / 20.938
   * - ``trial-1.4-k`` (record)
     - 0.181
     -
     - 2.178
     - 51.7%
     -
     - 0
     - not measured
   * - ``trial-1.4-rebuild-k-bound``
     - 0.181
     - 0.179
     - 2.178
     - 51.7%
     - 1,295
     - 0
     - not measured
   * - ``trial-1.4-rebuild-k``
     - 0.189
     - 0.190
     - 2.173
     - 51.8%
     - 1,295
     - 0
     - 5.244 / 21.638
   * - release 1.4, rebuilt alongside
     - 0.198
     - 0.190
     - 1.840
     - 51.5%
     - 1,163
     - 0
     - 4.401 / 20.860

Insertion is read on the ECO extraction. The powers come from ``signoff run
--only power`` on each layout, with a scratch copy of the configuration that
points at the trial's DEF. Without the bound, the builder spread the subtrees
below j's taps further (0.296 ns on placement estimates after the balance,
against 0.203 ns with it), and a subtree root net below the tap in the pocket
runs 39.5 um over bank 2 on Metal5:

.. code-block:: text

   MISS: clock clk net clknet_0_clk_tap_north_2_net driven by clkbuf_0_clk_tap_north_2_net (sg13g2_buf_8) crosses g_bank\[2\].u_bank.u_sram.u_sram on Metal5: 39.50 um of wire, up to 0.52 um inside its edge

Form k on the released flow reaches the skew of the release's own tree but
not the power: 0.84 mW more in the clock and a workload of 21.638 mW, over the
limit of 21.15 mW. The record compared j and k with the builder's tree at
0.157 ns, which was read with the bound in place (commit ``13cee9e``).

Forms c to f also run with the target, on the released flow, but that flow is
not the one they were recorded on. Their trunks then ran on Metal4 and Metal5,
hold was repaired to a margin of 0.10 ns, and the ECO round timed the routing
stage's own extraction. The figures below are therefore new, and do not
check the record:

.. list-table::
   :header-rows: 1

   * - run
     - skew, ECO extraction (ns)
     - skew, slow SPEF (ns)
     - utilization
     - clock cells
     - crossing check
   * - ``trial-1.4-rebuild-c``
     - 0.198
     - 0.221
     - 52.0%
     - 1,697
     - fails, 5 delay cells
   * - ``trial-1.4-rebuild-d``
     - 0.199
     - 0.212
     - 51.7%
     - 1,505
     - passes
   * - ``trial-1.4-rebuild-e``
     - 0.342
     - 0.376
     - 53.4%
     - 2,069
     - fails, 53 delay cells
   * - ``trial-1.4-rebuild-f``
     - 0.262
     - 0.307
     - 52.4%
     - 1,605
     - fails, 4 delay cells

The crossing check fails on c, e and f because it does not trace through
``sg13g2_dlygate4sd3_1``, a clock load of a kind it does not know, so those
three stay unjudged for crossings. No traced net crossed a macro.
The check traces through delay cells since commit ``21f77b0``. c, e and f
were not rerun with it (runs/clock-crossings-trace.rst).

What could not be rebuilt:

- Forms a and b. The record describes b as c without the delay cells and a as
  b without the ECO round's balance. c's scripts with the delay cells switched
  off gave 0.258 ns, 51.8% and 1,799 clock cells against b's 0.204 ns, 51.9%
  and 1,720, and with the ECO round's balance off as well 0.328 ns, 51.5% and
  1,566 against a's 0.295 ns, 51.6% and 1,554. ``cts.tcl.keep``, which leaves the large
  buffers free to the builder below the taps, with ``clock_plan.v1.tcl`` gave
  53.9%, and ``clock_plan.v1.tcl`` with its own ``cts.v1.tcl`` 52.6% to 52.8%.
  The balance script of a and b is taken as lost, the committed scripts have no
  form for them, and ``clock_plan.v1.tcl`` and ``cts.tcl.keep`` are not
  committed. The 518 ``sg13g2_buf_16`` of the first form could not be checked.
- The mitigation revision of any form, which was not rebuilt.
- The exact record of c to f through the make target, for the reason above.
  Those figures were matched only on the export of ``af2d06d``.
- One scratch log holds a base layout at 0.220 ns and 52.0% that matches no
  recorded form. It was not looked into.

Not done
--------

- The plan of the planned tree was not written into the back-end document
  before its script, and no review of it was made. The scripts were
  committed after the release, from scratch copies (section Rebuilding the
  trials).
- A finer step than one buffer (about 0.13 ns), which the planned tree would
  need, was not found among the kit's cells.
- The clock power of the trials was not measured. Only the rebuilds of j and
  k on the released flow were measured.
