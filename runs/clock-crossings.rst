Clock nets over the macros in release 1.3
=========================================

The clock trees are to be replanned so that no net above the leaf buffers
runs over a memory. ``make clock-crossings`` (commit ``aaa1a6b``) holds a
routed layout to that rule. It follows ``clk`` and ``hclk`` from their ports
through buffers, inverters and clock gates, takes every net with a buffer,
inverter or gate among its loads, and the port nets, as above the leaves, and
fails on any wire, patch or via of such a net whose shape overlaps the placed
box of one of the ten memories. Shapes are the DEF's paths with the
non-default rule's widths or the technology LEF's, extended by half a width at
each end.

Since commit ``21f77b0`` the check also traces through delay cells and the
tri-state buffers and inverters (runs/clock-crossings-trace.rst).

The check was run on the final layouts of release 1.3, saved outside the
repository, one revision after the other::

   make clock-crossings VARIANT=mitigation CROSSINGS_DEF=/var/cache/rce/r13/mitigation/rce.def
   make clock-crossings VARIANT=base CROSSINGS_DEF=/var/cache/rce/r13/base/rce.def

Both fail. The mitigation revision printed::

   clock clk: 1177 nets, 332 above the leaves with 87868.2 um of wire, 2 crossing a macro
   clock hclk: 28 nets, 10 above the leaves with 1013.1 um of wire, 0 crossing a macro
   MISS: clock clk net clknet_0__00612_ driven by clkbuf_0__00612_ (sg13g2_buf_16) crosses g_bank\[7\].u_bank.u_sram.u_sram on Metal5: 86.54 um of wire, up to 1.17 um inside its edge
   MISS: clock clk net clknet_0__00611_ driven by clkbuf_0__00611_ (sg13g2_buf_16) crosses g_bank\[7\].u_bank.u_sram.u_sram on Metal5: 26.71 um of wire, up to 1.17 um inside its edge
   clock_crossings: FAIL (2 misses)

and the base revision::

   clock clk: 1238 nets, 324 above the leaves with 93660.1 um of wire, 3 crossing a macro
   clock hclk: 33 nets, 12 above the leaves with 1905.5 um of wire, 0 crossing a macro
   MISS: clock clk net clknet_0__00647_ driven by clkbuf_0__00647_ (sg13g2_buf_16) crosses g_bank\[4\].u_bank.u_sram.u_sram on Metal5: 89.04 um of wire, up to 5.98 um inside its edge
   MISS: clock clk net clknet_0__00615_ driven by clkbuf_0__00615_ (sg13g2_buf_16) crosses g_bank\[4\].u_bank.u_sram.u_sram on Metal5: 57.74 um of wire, up to 0.52 um inside its edge
   MISS: clock clk net clknet_7_7__f_clk_tree8931 driven by clkbuf_7_7__f_clk_tree8931 (sg13g2_buf_16) crosses g_bank\[3\].u_bank.u_sram.u_sram on Metal5: 70.36 um of wire, up to 0.10 um inside its edge
   clock_crossings: FAIL (3 misses)

Crossings
---------

Every crossing is a ``Metal5`` run along a bank's edge, not a wire through
the bank. The roots of the subtrees under the clock gates of the map entries
and of bank 2's output gate account for four of them.

.. list-table::
   :header-rows: 1

   * - revision
     - net
     - driven from
     - macro
     - wire over it (um)
     - depth inside the edge (um)
   * - mitigation
     - ``clknet_0__00612_``
     - gate of map entry 1
     - bank 7
     - 86.54
     - 1.17
   * - mitigation
     - ``clknet_0__00611_``
     - gate of map entry 0
     - bank 7
     - 26.71
     - 1.17
   * - base
     - ``clknet_0__00647_``
     - bank 2's output gate
     - bank 4
     - 89.04
     - 5.98
   * - base
     - ``clknet_0__00615_``
     - gate of map entry 4
     - bank 4
     - 57.74
     - 0.52
   * - base
     - ``clknet_7_7__f_clk_tree8931``
     - ``clk`` tree buffer
     - bank 3
     - 70.36
     - 0.10

The base revision's crossing of bank 3 is a wire whose centre line lies on
the bank's edge, so only its half width is inside the box.

The branch to bank 3's output gate
----------------------------------

Power recovery of release 1.3, under Results, names a branch above the
leaves that crosses bank 3 in the mitigation revision, from a ``buf_16`` in channel S to a
``buf_8`` beside bank 3's output gate. That is net
``clknet_2_0__f_clk_tree8931`` (``clkbuf_2_0__f_clk_tree8931`` to
``clkbuf_leaf_2_clk_tree8931``). Its two cells stand on either side of the
bank, but the routed net does not cross it. It runs east 8 um below the
bank's south edge, inside its 20 um halo, north past the window memory's east
side and west again along channel N, 2,041 um of wire in all by the check's
own sum, so the check does not report it. Its cost is the wire round the bank, which this check does
not measure.

Cross-check and limits
----------------------

The same DEFs were read into OpenROAD by a probe script kept outside the
repository, which listed every clock net with a routed shape over
a memory. It found the same five nets above the leaves, no shape of
``clknet_2_0__f_clk_tree8931`` over a memory, and otherwise only the leaf
nets into the memories' own clock pins.

- A net above the leaves that also drives a memory's clock pin would be
  reported for the pin's access wire. No such net is in these layouts.
- The LEF reader takes one statement a line, as the kit's files are written.
  A LEF that it misreads leaves a width or a size missing, which fails.
- No crossing was mended, and the check is not yet among the steps of
  ``make ci`` or ``make signoff``.
