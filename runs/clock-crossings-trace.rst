The clock crossing check traces through delay cells
===================================================

What it missed
--------------

``make clock-crossings`` (``flow/clock_crossings.py``) followed ``clk`` and
``hclk`` from their ports through buffers, inverters and clock gates only. A
delay cell on a clock net (``sg13g2_dlygate4sd1_1``, ``-sd2_1``, ``-sd3_1``)
was a load of no known kind. The check failed on it, so a check that could
not decide never passed, but it did not trace on, and the nets behind the cell
were never judged for crossings. That is how trial layouts c, e and f of
release 1.4 stayed unjudged (clock-tree-1.4.rst).

The change
----------

The kit's Liberty (``sg13g2_stdcell_typ_1p20V_25C.lib``) has 84 cells. Those
that pass one input on, as it is or inverted, are ``sg13g2_buf_1/2/4/8/16``
and the delay cells (``A`` to ``X``), ``sg13g2_inv_1/2/4/8/16`` (``A`` to
``Y``), and the tri-state ``sg13g2_ebufn_2/4/8`` and ``sg13g2_einvn_2/4/8``
(``A`` to ``Z``, enable ``TE_B``). The kit has no clock buffer of its own.
Commit ``21f77b0`` adds the delay cells and the tri-state buffers and inverters
to the kinds that the check traces through, next to buffers, inverters and the
clock gates ``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1`` (``CLK`` to ``GCLK``).
The leaves are unchanged: registers (``CLK``), latches (``GATE`` and
``GATE_N``), the memories' clock pins and antenna diodes. A clock on any other
pin, for example a tri-state enable, still fails the check. A cell of any other master on a
clock net (``sg13g2_mux2_1``, say) still fails it, and the message now says
that the nets behind it are not judged. The check also prints the cells it
traced through, by kind. What counts as a crossing is unchanged.

The cases
---------

``tests/cases/clock_crossing_delay.def`` is a hand-written layout. The port
drives a buffer, then a delay cell, whose output net runs 784 um on Metal5
across the memory to a second buffer, which drives two registers.
``python3 -m pytest -q tests/test_clock_crossings.py`` gives 35 passed (the
15 earlier cases among them; the one that used ``sg13g2_dlygate4sd3_1`` as
an unknown master now uses ``sg13g2_mux2_1``). The new cases:

- The net behind the delay cell fails with ``crosses u_mem on Metal5: 784.48
  um of wire``, for each of the three delay cells and for a buffer, an
  inverter, ``ebufn_2`` and ``einvn_8`` in its place.
- The same net run round the memory's north side passes.
- An unknown master in the delay cell's place (``sg13g2_mux2_1`` or a made-up
  name) fails, whether the net behind it crosses or not. A clock on a
  tri-state enable (``TE_B``) fails.
- Two cases read the kit's Liberty, and are skipped if it is missing. They
  require every cell that passes one input on to be traced from that pin to
  its output, and every cell with a clock pin to have a kind that takes the
  clock on that pin.
- ``tests/cases/damage_clock_crossing.py`` (below) is run on the hand-written
  layout.

On the previous check (``af1c797``) 14 of the new cases fail. The delay-cell,
tri-state, round-the-memory and Liberty cases fail because the cells are not
traced. The six unknown-master cases fail only on the new wording of the
message. The old check failed on those layouts too.

The real layout and the damaged copies
--------------------------------------

The two-lane base revision's routed layout
(``build/rce-dual-base/final/rce.def``), with the
LEF arguments of ``flow/clock_checks.mk``::

   make clock-crossings VARIANT=dual-base CROSSINGS_DEF=build/rce-dual-base/final/rce.def

   clock clk: 1140 nets, 304 above the leaves with 80264.7 um of wire, 0 crossing a macro, 0 with wire on Metal5
   clock clk: traced through 1088 buffers, 51 clock gates
   clock hclk: 29 nets, 12 above the leaves with 722.4 um of wire, 0 crossing a macro, 1 with wire on Metal5
   clock hclk: traced through 27 buffers, 1 clock gate
   clock_crossings: PASS (0 misses)

It passes, in 6.4 s, as the previous check did with the same counts. The
layout holds 194 delay cells (108, 57 and 29 of ``sd1``, ``sd2`` and
``sd3``), but none is on a clock net, and no ``clk`` net
above the leaves has wire on Metal5. The ``hclk`` net on Metal5 crosses no memory.

Two damaged copies were written to a scratch build folder. Each has
the Metal3 run of net ``clknet_0__00647_`` (driven by ``clkbuf_0__00647_``,
a ``sg13g2_buf_16``), which runs 0.42 um below bank 2's edge, moved onto
Metal5 at 5 um inside bank 2. In the second copy the buffer is also made a
``sg13g2_dlygate4sd3_1``::

   python3 tests/cases/damage_clock_crossing.py --def build/rce-dual-base/final/rce.def $LEFS build/xtrace/rce-buffer-damaged.def
   python3 tests/cases/damage_clock_crossing.py --delay --def build/rce-dual-base/final/rce.def $LEFS build/xtrace/rce-delay-damaged.def
   python3 flow/clock_crossings.py --def build/xtrace/rce-delay-damaged.def $LEFS

Here ``$LEFS`` stands for the four ``--lef`` arguments of ``make
clock-crossings VARIANT=dual-base``. On the delay-cell copy the check prints::

   clock clk: 1140 nets, 304 above the leaves with 80264.7 um of wire, 1 crossing a macro, 1 with wire on Metal5
   clock clk: traced through 1087 buffers, 51 clock gates, 1 delay cell
   MISS: clock clk net clknet_0__00647_ driven by clkbuf_0__00647_ (sg13g2_dlygate4sd3_1) crosses g_bank\[2\].u_bank.u_sram.u_sram on Metal5: 120.58 um of wire, up to 5.10 um inside its edge
   clock_crossings: FAIL (1 misses)

On the buffer copy it prints the same miss with the driver
``sg13g2_buf_16``, as does the previous check. On the delay-cell copy the
previous check stops at the delay cell. It traces 1121 ``clk`` nets, not 1140,
reports no crossing, and fails only with ``clock clk reaches
clkbuf_0__00647_ (sg13g2_dlygate4sd3_1) on net _00647_, whose kind of cell
is not known``. That is the blind spot, shown on a real layout. The copies are
about 50 MB each and stay in the build folder. The pytest uses the
hand-written layout only.

Not checked
-----------

- Trial layouts c, e and f of release 1.4, whose trees held delay cells, were
  not rerun. The check has not been run on the two-lane mitigation layout
  or the one-lane layouts since this change.
- The check still does not read ``sg13g2_mux2_1`` or ``sg13g2_mux4_1`` as a
  clock multiplexer. A clock on one fails it as an unknown cell.
- A tri-state cell is traced as if it were always enabled. Whether its enable
  is held is not checked.
- The damaged copies move one run without moving the vias at its ends. They
  are valid input for this check only.
