Metal-only change of release 2.1
================================

Release 2.1 moves every clock gate's test pin from ``scan_mode`` to
``scan_en`` on release 2.0's four routed layouts (backend document,
Metal-only change). The runs below were made in the working checkout, whose
build folder held release 2.0's layouts, rebuilt by ``make start`` and checked
against ``runs/release-2.0-*.sha256``. The mitigation revision's start was
built again from the floorplan at six threads, because its build folder's
stamps had changed, and it matched release 2.0's checksum.

First form: one test pin at a time
----------------------------------

The first patch lists cut each gate's ``SCE`` from its ``scan_mode`` net and
joined it to the nearest ``scan_en`` net of the same polarity with room under
the fanout limit (36 pins in the base revision, 53 in the mitigation
revision, 36 and 1 at two lanes with the scan_mode buffers whose loads were
all gates moved with them). Two faults showed in the trials.

The routing session stopped on four pins of the base revision:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_map.g_entry\[26\].u_gate.u_cell/SCE (sg13g2_slgcp_1).
   4 pins have none (sg13g2_slgcp_1/SCE FS: 3, sg13g2_slgcp_1/SCE N: 1).

The ``SCE`` pin is 0.26 um wide and lies under exactly one Metal2 track. The
old ``scan_mode`` net ran its Metal2 trunk along that track and dropped a via
onto the pin in mid-segment, so cutting the via left the trunk over the pin
and no track for the new net. Routing without the patch's wider spacing
failed the same way. The routing session now takes away a kept wire on Metal1
or Metal2 over a pin that its net loses, with any via left alone at the gap,
and routes the net again across the gap (backend document, Routing of the
patch). A piece that reaches no pin keeps its open end, since one mitigation
net's gap led only to a dead drop from Metal4. With that, all four levels
routed.

The patched base and dual base revisions then broke the antenna rule, one net
each:

.. code-block:: text

   Net: net8908
     Pin:   scan_out_gate_5/B (sg13g2_and2_2)
       Layer: Metal4
         Cumulative area ratio:  266.52
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

``net8908`` fed five gates' test pins and one scan-out gate. With the gates
cut away, the scan-out gate's 0.19 um2 of gate area carried the whole net,
whose live path from its buffer (``load_slew8908``, at y 661 um) to the gate
(y 952 um) is about 300 um, so cutting its dead branches back would not have
cured it. The dual base's ``net10780`` broke it at ``scan_out_gate_7`` with
321.6.

Final form: roles of the scan_mode nets
---------------------------------------

The generator now gives each ``scan_mode`` net a role, ``scan_en`` or
``scan_mode``, for the fewest moving pins, and lets the scan-out gates go
with either, since both inputs are high in shift and low in the mission mode.
In every level the subtree below one buffer of the ``scan_mode`` tree then
holds all the clock gates and all eight scan-out gates and nothing else, so
the list moves that buffer's input alone.

.. list-table::
   :header-rows: 1

   * - level
     - pins cut and joined
     - spares used
     - nets changed
     - layers changed
     - global route of the patched layout
     - antennas
   * - base
     - 1 (``rebuffer1349/A`` to ``net9512``, 55.6 um)
     - 0
     - 2
     - Metal1, Metal2, Metal3, Via1, Via2
     - 0 edges over
     - 0
   * - mitigation
     - 1 (``rebuffer1356/A`` to ``port_net8858``, 3.7 um)
     - 0
     - 2
     - the same
     - 0
     - 0
   * - dual-base
     - 1 (``rebuffer1471/A`` to ``net10850``, 31.0 um)
     - 0
     - 2
     - the same
     - 0
     - 0
   * - dual-mitigation
     - 1 (``load_slew11279/A`` to ``net10281``, 4.3 um)
     - 0
     - 2
     - the same
     - 0
     - 0

Metal1 changes only through the enclosures of the removed vias. The global
route of the patched design is run by the patch stage with the routing
stage's settings and not kept. It gave no overflow at any level, where the
routing stage's last global route of release 2.0's database gave 4 and 1
edges in the two mitigation revisions (``signoff/pending``); the routes of
the released layouts follow that earlier global route.

The plan with these lists was read before the release's patches were built
(review rows P1 to P7). Its findings changed the work as follows:

- P1: the capture mode was added to sign-off (backend document, Scan capture
  mode).
- P2, P3: the floorplan check holds the scan-out gates to ``scan_en`` on a
  routed layout, the scan shift simulation checks ``scan_out`` low while
  ``scan_en`` is low, and the generator stops unless every scan-out gate ends
  on ``scan_en``.
- P4: nets with a block pin are no longer candidates. A copy of the
  mitigation start layout with the port buffer's net filled to eight loads
  had given ``join rebuffer1356/A scan_en``. It now gives ``join
  rebuffer1356/A net9660`` (37.5 um).

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make patch-list-check``
     - the base list with its join changed to ``net9513``
     - fails with the differing line
   * - ``make scan-sim SCAN_OUT_ENABLE=scan_en``
     - release 2.0's dual-mitigation netlist
     - ``scan_out is 11111011 with scan_en low``, SCAN FAIL
   * - ``make check-floorplan``
     - release 2.0's base layout (``start/rce.def``)
     - 10 misses: 8 ``scan_out[i] is not gated by scan_en``, the gates' ``SCE``
       missed by ``scan_en`` and reached by ``scan_mode``
   * - ``make capture-faults``
     - release 2.0's base and dual base netlists
     - 0 of 192 and 0 of 188 faults detected, FAIL
   * - capture mode of sign-off
     - ``rce_capture.sdc`` with a ``scan_en`` input budget of 39 ns (base)
     - ``slack`` fails: ``scan_en to g_lane[0].u_lane_gate.u_cell/SCE``
       -8.440 ns and ``scan_en to scan_out[7]`` -19.055 ns at the slow
       corner

The last run was ``signoff run ... --only timing`` in a copy of the checkout
with only the SDC changed, on the patched base layout.

Sign-off before the release
---------------------------

Run ``record-2.1`` (``make signoff THREADS=3 SIGNOFF_FLAGS=--record`` at
commit ``c559731``; the commits after it up to ``4a30e39`` changed no input
of the layouts or of sign-off) built the four layouts at six threads, two at a time, and
judged them four at a time. Every level ended ``SIGNOFF PASS`` with 30 checks
passed and every project check passing, and it wrote ``runs/signoff.csv``.
The capture mode raised the timed endpoints (base 20,881 to 36,114) and the
exceptions (17 to 24). Every other recorded figure equals release 2.0's, but
the wire length (base +75 um) and the synthesized cell count, which is now
that of the patched RTL (base 22,890 to 22,813).

Against release 2.0's sign-off reports (run ``release-2.0``), the mission and
shift modes' setup, hold and port-register skew items, the ``clk`` register
skew, the power and the IR drop are equal at every level. The capture mode's
port-register skew is new: 0.117 / 0.098 ns at one lane and 0.104 / 0.101 ns
at two, since ``scan_en`` reaches every register.

What failed or went unchecked
-----------------------------

- The routing session's gap handling is exercised by no level of the final
  lists, only by the trials of the first form above.
- The earlier record runs of the capture fault simulation and their pattern
  counts are in the test folder's README.
- A 75.3 um dead branch of ``port_net11250`` (Metal2, Metal3 and Metal4)
  stays in the dual mitigation layout, because it climbs to Metal4, which the
  change may not touch (review row P7).
