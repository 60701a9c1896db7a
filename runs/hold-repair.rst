Hold repair held to its margin
==============================

Release 1.0 inserted 318 hold buffers in the base revision and 269 in the
mitigation revision, in three repairs that each aim at 0.1 ns of hold slack:
after the clock tree, at global route and in the ECO round on extracted wires.
The runs below took both revisions from the floorplan to the final layout on
four threads (three for ``hold-1.0``, ``hold-no-route`` and
``hold-eco-only``), with each stage's figures extended by the hold buffers it
inserted, their area and a power estimate (``flow/report.tcl``). The power
estimate is the flow's own, at the typical corner with the default switching
activity, and serves only to compare stages. Sign-off's slack was read with
``signoff run ... --only slack,electrical`` on the final layouts.

Causes
------

The ECO round padded ends that met the margin. In ``hold-1.0`` its repair
found 3 ends under 0.1 ns in the base revision and inserted 226 buffers. The
repair keeps slack in hand at ends that meet the margin unless told not to,
and only on extracted wires: with the option that limits it to the ends under
the margin (``hold-missed-only``), the ECO round inserted 2 buffers in each
revision, and the clock-tree and routing stages came out identical to
``hold-1.0`` to the last cell.

The routing stage judged hold on global-route estimates, in which some
branches of the tree arrive 0.04 to 0.09 ns later than after extraction
(closure record). Without hold repair at global route (``hold-no-route``) the
ECO round found only 16 and 9 ends under the margin on the extracted layout,
where the routing stage had padded 37 and 62.

The ECO round itself judged hold more kindly than sign-off, for two reasons
found on the worst ends of ``hold-no-route``. Sign-off read 0.092 and
0.083 ns where the flow read 0.101. Timing the same layout in the flow's tool
with sign-off's SPEF gave sign-off's figures, so the difference lay in the
parasitics:

- The platform's wire settings give Via1 to Via4 2 ohms a cut and are written
  into every database, so the flow's extraction used a tenth of the
  technology LEF's 20 ohms, which sign-off restores.
- Sign-off extracts the slow corner with 12% more capacitance and the fast
  corner with 12% less (its SPEFs carry ``*C_UNIT 1.12 PF`` and
  ``*C_UNIT 0.88 PF``). The flow read one nominal SPEF into every scene.

With the technology LEF's cut resistances (``hold-kit-vias``) the base
revision's sign-off hold rose to 0.103 ns, and the mitigation revision's
stayed at 0.090 ns on two address pins of bank 5. With each scene's SPEF
scaled to sign-off's corner (``hold-rc-corners``), the flow's timer and
sign-off agree to 2 ps on the worst ends.

The margin is applied to slack that already holds the 0.05 ns hold
uncertainty, as sign-off's slack does, so it is not counted twice. The
clock-tree stage pads no end that meets the margin in its own view (the
option changed nothing there), and its buffers are needed: with hold repaired
in the ECO round alone on the corrected extraction (``hold-eco-only-rc``), the
ECO round needed 82 and 92 buffers, against 61 and 91 in all with the
clock-tree stage's repair, and the mitigation revision's global route then
overflowed on 6 gcell edges.

Results
-------

Hold buffers inserted by each stage and their area, with the worst hold slack
at the fast corner in the mission and shift modes as the stage read it (ns),
and the power estimate (mW). Before is ``hold-1.0``, after is
``hold-rc-corners``.

.. list-table::
   :header-rows: 1

   * - revision, stage
     - buffers before / after
     - area before / after (um2)
     - hold before (func, shift)
     - hold after (func, shift)
     - power estimate before / after
   * - base, clock tree
     - 55 / 55
     - 675.0 / 675.0
     - 0.100, 0.100
     - 0.100, 0.100
     - 48.25 / 48.25
   * - base, routing
     - 37 / 2
     - 268.5 / 14.5
     - 0.106, 0.105
     - 0.081, 0.065
     - 48.29 / 48.26
   * - base, ECO
     - 226 / 4
     - 1,640.2 / 36.3
     - 0.120, 0.116
     - 0.101, 0.101
     - 48.37 / 48.26
   * - mitigation, clock tree
     - 64 / 64
     - 740.3 / 740.3
     - 0.100, 0.100
     - 0.100, 0.100
     - 38.12 / 38.12
   * - mitigation, routing
     - 62 / 2
     - 450.0 / 14.5
     - 0.085, 0.100
     - 0.077, 0.073
     - 38.36 / 38.33
   * - mitigation, ECO
     - 143 / 25
     - 1,037.8 / 181.4
     - 0.133, 0.133
     - 0.100, 0.100
     - 38.38 / 38.34

The routing stage's 2 buffers after the change come from its setup repair,
which mends a few ends whose hold its own moves took. The routing stage's
hold figures after the change are read on the scaled extraction before the ECO
round, which repairs them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - hold buffers, base / mitigation
     - cell area (um2)
     - hold at sign-off (ns)
   * - ``hold-1.0``
     - release 1.0's flow with the stage counts added, hook empty
     - 318 / 269
     - 546,318 / 591,917
     - 0.107 / 0.114 (release 1.0)
   * - ``hold-missed-only``
     - ``1d1fba9`` with hold repaired in all three stages
     - 94 / 128
     - 544,677 / 590,878
     - not run
   * - ``hold-no-route``
     - ``1d1fba9``
     - 74 / 75
     - 544,532 / 590,498
     - 0.092 / 0.083
   * - ``hold-eco-only``
     - ``1d1fba9``, hold repaired in the ECO round alone
     - 64 / 61
     - 544,467 / 590,391
     - not run
   * - ``hold-kit-vias``
     - ``1d1fba9`` with the technology LEF's cut resistances
     - 65 / 104
     - 544,474 / 590,714
     - 0.103 / 0.090
   * - ``hold-rc-corners``
     - ``7f82cdb``
     - 61 / 91
     - 544,454 / 590,618
     - 0.0997 / 0.0982
   * - ``hold-eco-only-rc``
     - ``7f82cdb``, hold repaired in the ECO round alone
     - 82 / 93
     - 544,614 / 590,732
     - not run

Setup at sign-off stayed at +1.422 and +1.520 ns in every run that was
judged. The worst hold ends at sign-off in ``hold-rc-corners`` are scan hops
(``u_map.beat_magnitude1[0]`` at 0.0997 ns, ``g_lane[0].u_lane.real_high[21]``
at 0.0982 ns), which the flow's timer reads 1 to 2 ps better.

Not checked
-----------

- These runs predate the spare cells and the planned core-reset tree; the
  release record gives the figures with both.
- The hand-off views still carry one nominal SPEF, and their timing models
  rest on it.
- Power at sign-off was not run on these layouts; the estimates above use the
  default switching activity, not the workload.
