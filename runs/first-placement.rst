First placement: region density and congestion
==============================================

The first placements used the plan's outline (core 2,300.64 by 1,519.56 um,
channels of 181.63 um, 20 um halos) with a global placement density target of
65%. They were judged by the density of each region and by the global route's
congestion, as design review rows R8 and R9 ask. The two-lane netlist of the
time (38,643 to 38,889 cells, working trees between commits ``0e95fd9`` and
``59af51a``) was placed first.

Without any blockage the placer filled the pocket of channel N above the
parameter memory (72%) and the global route overflowed by 927 tracks, worst
at 135% at the east edge beside the parameter memory, at the mouth of
channel N and at the west edge. The pocket is a dead end for signals, since
the parameter memory closes it to the south, so the cells there had to reach
the core through the channel's mouth.

A hard density cap of 30% on the pocket emptied it, but pushed bank 2's logic
into the north gap at 89.6%, and the global route overflowed by 6,461 tracks
with a setup slack of -3.19 ns. It was rejected.

A soft placement blockage over the pocket kept it at 11.6%, and the global
route had no overflow, so the flow keeps the soft blockage
(``flow/regions.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - overflow (tracks)
     - pocket density
     - WNS (ns)
   * - no blockage
     - 38,643
     - 927
     - 72.2%
     - +0.86
   * - 30% density cap on the pocket
     - 38,643
     - 6,461
     - 0%
     - -3.19
   * - soft blockage (kept)
     - 38,889
     - 0
     - 11.6%
     - +0.36

At two lanes the placed standard-cell area was 682,831 um2, 53.2% of the core
less the macros, and every channel region lay between 66% and 72.5%, over the
floorplan check's 70% bound. This was the second reason for one lane (see the
trial synthesis record).

One lane
--------

At one lane the same flow (``make place``, commit ``cb39c65``, run ``rec``)
gives 528,816 um2 of standard cells, 41.2% of the core less the macros in this
outline, regions between 45% and 61% except the emptied pocket and the north
gaps, no global-route overflow, and a setup slack of +0.65 ns with placement
estimates (+0.95 ns after global route) at the slow corner with 5% derate, the
locked uncertainty, scan flops and clock gates, with ideal clocks. The outline
is to be shrunk to 51.5% at the first full pass.

Not checked here: clock tree, routing, IR drop.
