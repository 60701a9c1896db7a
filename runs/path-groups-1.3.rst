Path groups of release 1.3
==========================

The final layouts of release 1.3 are timed by path group in both modes at the
three corners. Each mode and corner is one session of the timer with the
corner's cell and macro Liberty alone, the corner's SPEF, the mode's SDC read
with ``clock_tree_built`` set, and the SDC's 5% derates. Every path falls in
the first group whose rule it meets, in the order of the table below, so a path
is counted once. Paths that meet no rule stay in the timer's own groups, which
together make up ``other``.

.. list-table::
   :header-rows: 1

   * - group
     - launched at
     - captured at
   * - ``input``
     - an input port (not a clock)
     - any endpoint
   * - ``output``
     - an SRAM or a ``clk`` or ``hclk`` register
     - an output port
   * - ``memory_read``
     - an SRAM clock pin (the eight banks, the parameter and the window memory)
     - an SRAM, a clock-gate enable or a register
   * - ``memory_write``
     - a ``clk`` or ``hclk`` register
     - an SRAM input pin
   * - ``clock_gate``
     - a ``clk`` or ``hclk`` register
     - the enable or test enable of a ``sg13g2_slgcp_1``
   * - ``reg2reg``
     - a ``clk`` register
     - a ``clk`` register
   * - ``bus``
     - an ``hclk`` register
     - an ``hclk`` register
   * - ``other``
     - anything else, here the crossings between the clocks
     -

The classes come from queries (masters, ports and the clock at each register
clock pin), not from instance names. The session fails when a group other
than those listed as allowed is empty, when the worst slack over the groups
differs from the timer's own worst, or when an endpoint (an output port, a
register or SRAM check pin, or a clock-gate enable) is in no group without
being held constant or having all its checks turned off by a constant. Shift
mode may leave ``memory_write`` empty, because it holds every SRAM enable low
and so turns off the memories' conditional checks. ``other`` may be empty in
hold, because the crossings have no hold check.

The sessions run in OpenROAD from the final DEF. The place-and-route tool's
own timer, tried once on the base database at the slow corner in the mission
mode, gave 0.4908 ns of setup and 0.3235 ns of hold against sign-off's
0.4917 and 0.3277 ns, so it was not used.

Command and inputs
------------------

The script is ``flow/path_groups.tcl`` with ``flow/path_groups.mk`` and
``flow/path_groups.py``, at commit ``18e95ad``. For each revision it was run as::

   make -j3 path-groups VARIANT=base BUILD=build/r13-base \
     PATH_GROUPS_DEF=/var/cache/rce/r13/base/rce.def \
     PATH_GROUPS_SPEF_slow=/var/cache/rce/r13/signoff-run/rce-base/parasitics/slow_1p08V_125C.spef \
     PATH_GROUPS_SPEF_typ=/var/cache/rce/r13/signoff-run/rce-base/parasitics/typ_1p20V_25C.spef \
     PATH_GROUPS_SPEF_fast=/var/cache/rce/r13/signoff-run/rce-base/parasitics/fast_1p32V_m40C.spef \
     PATH_GROUPS_SIGNOFF=/var/cache/rce/r13/signoff-run/rce-base/report.json

and likewise with ``mitigation``. The DEFs are the final layouts of release
1.3 and the SPEFs are sign-off's own extraction at each corner (capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one), from the sign-off
run of release 1.3. The SDCs are ``constraints/rce_func.sdc`` and
``constraints/rce_shift.sdc`` of this commit. The tables went to
``build/r13-*/path_groups/``, which is not committed. This is run
``path-groups-1.3``. Six sessions took 49 s with three at a time.

Against sign-off
----------------

The worst slack over the groups equals sign-off's figure of every mode and
corner to within 0.05 ps in both revisions (sign-off's figures to 6 decimals,
the groups' to 4). The order of reading (SPEF, SDC, SPEF again) matters here,
because the SDC times the clock arrivals for its port budgets while it is
read.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base setup
     - sign-off
     - base hold
     - sign-off
     - mitigation setup
     - sign-off
     - mitigation hold
     - sign-off
   * - func, slow
     - 0.4917
     - 0.491671
     - 0.3277
     - 0.327749
     - 0.5764
     - 0.576438
     - 0.3071
     - 0.307118
   * - func, typ
     - 2.5650
     - 2.565014
     - 0.1891
     - 0.189067
     - 2.7650
     - 2.765032
     - 0.1763
     - 0.176314
   * - func, fast
     - 3.3479
     - 3.347904
     - 0.0860
     - 0.085994
     - 3.4689
     - 3.468891
     - 0.1019
     - 0.101933
   * - shift, slow
     - 26.1848
     - 26.184789
     - 0.3277
     - 0.327749
     - 26.3907
     - 26.390673
     - 0.3072
     - 0.307169
   * - shift, typ
     - 27.5650
     - 27.565019
     - 0.1890
     - 0.189032
     - 27.7329
     - 27.732867
     - 0.1763
     - 0.176287
   * - shift, fast
     - 28.3479
     - 28.347905
     - 0.0860
     - 0.085993
     - 28.4270
     - 28.426962
     - 0.1019
     - 0.101933

Worst slack by group
--------------------

Slack is in ns, with the number of endpoints of the group in parentheses. No
endpoint was in no group in any session. Of the base revision's 20,825
endpoints, 10,750 are in a group in the mission mode and 10,075 are held
constant (mostly the scan data and enable pins). In shift mode 10,130 are in a
group and 602 SRAM pins have their checks turned off. The mitigation revision
has 22,081 endpoints, 11,433 in a group in the mission mode, and 10,805 with
610 turned off in shift mode.

Base revision, setup:

.. list-table::
   :header-rows: 1

   * - group
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - input
     - 1.1848 (207)
     - 2.5650 (207)
     - 3.3479 (207)
     - 26.1848 (1,340)
     - 27.5650 (1,340)
     - 28.3479 (1,340)
   * - output
     - 3.9509 (69)
     - 4.2509 (69)
     - 4.4130 (69)
     - 27.8488 (77)
     - 28.5801 (77)
     - 28.9978 (77)
   * - memory_read
     - 1.1660 (352)
     - 4.6608 (352)
     - 6.6386 (352)
     - 31.1660 (352)
     - 34.6608 (352)
     - 36.6386 (352)
   * - memory_write
     - 1.2502 (628)
     - 4.8115 (628)
     - 6.7627 (628)
     - none
     - none
     - none
   * - clock_gate
     - 2.9610 (52)
     - 5.8348 (52)
     - 7.3786 (52)
     - 32.9610 (52)
     - 35.8349 (52)
     - 37.3786 (52)
   * - reg2reg
     - 0.4917 (9,259)
     - 4.0356 (9,259)
     - 6.0740 (9,259)
     - 30.4917 (8,125)
     - 34.0357 (8,125)
     - 36.0740 (8,125)
   * - bus
     - 7.6452 (215)
     - 9.4523 (215)
     - 10.4654 (215)
     - 35.1453 (215)
     - 36.9523 (215)
     - 37.9654 (215)
   * - other
     - 8.5119 (84)
     - 9.1198 (84)
     - 9.4714 (84)
     - 37.6696 (84)
     - 38.6432 (84)
     - 39.1721 (84)

Base revision, hold (``other`` is empty in every session):

.. list-table::
   :header-rows: 1

   * - group
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - input
     - 0.3277 (202)
     - 0.1993 (202)
     - 0.1129 (202)
     - 0.3277 (210)
     - 0.1965 (210)
     - 0.1035 (210)
   * - output
     - 0.3810 (69)
     - 0.2191 (69)
     - 0.1280 (69)
     - 0.3810 (77)
     - 0.2191 (77)
     - 0.1280 (77)
   * - memory_read
     - 3.9939 (352)
     - 2.3185 (352)
     - 1.3772 (352)
     - 3.9939 (352)
     - 2.3185 (352)
     - 1.3772 (352)
   * - memory_write
     - 0.3785 (628)
     - 0.2040 (628)
     - 0.1032 (628)
     - none
     - none
     - none
   * - clock_gate
     - 0.8788 (52)
     - 0.5132 (52)
     - 0.3070 (52)
     - 0.8788 (52)
     - 0.5132 (52)
     - 0.3071 (52)
   * - reg2reg
     - 0.3349 (9,259)
     - 0.1891 (9,259)
     - 0.0860 (9,259)
     - 0.3350 (8,125)
     - 0.1890 (8,125)
     - 0.0860 (8,125)
   * - bus
     - 0.4256 (215)
     - 0.2353 (215)
     - 0.1287 (215)
     - 0.4256 (215)
     - 0.2353 (215)
     - 0.1287 (215)

Mitigation revision, setup:

.. list-table::
   :header-rows: 1

   * - group
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - input
     - 1.3907 (207)
     - 2.7650 (207)
     - 3.4689 (207)
     - 26.3907 (1,387)
     - 27.7329 (1,387)
     - 28.4270 (1,387)
   * - output
     - 3.9762 (69)
     - 4.2650 (69)
     - 4.4212 (69)
     - 27.3615 (77)
     - 28.3015 (77)
     - 28.7588 (77)
   * - memory_read
     - 1.2196 (352)
     - 4.6969 (352)
     - 6.6680 (352)
     - 31.2196 (352)
     - 34.6969 (352)
     - 36.6680 (352)
   * - memory_write
     - 2.5332 (636)
     - 5.4819 (636)
     - 7.0620 (636)
     - none
     - none
     - none
   * - clock_gate
     - 4.2322 (56)
     - 6.4684 (56)
     - 7.6778 (56)
     - 34.2323 (56)
     - 36.4684 (56)
     - 37.6778 (56)
   * - reg2reg
     - 0.5764 (9,930)
     - 4.0325 (9,930)
     - 6.0258 (9,930)
     - 30.5766 (8,749)
     - 34.0325 (8,749)
     - 36.0258 (8,749)
   * - bus
     - 7.8061 (215)
     - 9.5002 (215)
     - 10.4789 (215)
     - 35.3061 (215)
     - 37.0002 (215)
     - 37.9790 (215)
   * - other
     - 9.0470 (84)
     - 9.4338 (84)
     - 9.6353 (84)
     - 37.8977 (84)
     - 38.7714 (84)
     - 39.2430 (84)

Mitigation revision, hold (``other`` is empty in every session):

.. list-table::
   :header-rows: 1

   * - group
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - input
     - 0.3578 (202)
     - 0.1973 (202)
     - 0.1019 (202)
     - 0.3578 (210)
     - 0.1973 (210)
     - 0.1019 (210)
   * - output
     - 0.4138 (69)
     - 0.2354 (69)
     - 0.1347 (69)
     - 0.4138 (77)
     - 0.2353 (77)
     - 0.1347 (77)
   * - memory_read
     - 4.0558 (352)
     - 2.3654 (352)
     - 1.4068 (352)
     - 4.0558 (352)
     - 2.3654 (352)
     - 1.4068 (352)
   * - memory_write
     - 0.4850 (636)
     - 0.2963 (636)
     - 0.1784 (636)
     - none
     - none
     - none
   * - clock_gate
     - 0.8096 (56)
     - 0.4732 (56)
     - 0.2881 (56)
     - 0.8096 (56)
     - 0.4732 (56)
     - 0.2881 (56)
   * - reg2reg
     - 0.3071 (9,930)
     - 0.1763 (9,930)
     - 0.1023 (9,930)
     - 0.3072 (8,749)
     - 0.1763 (8,749)
     - 0.1023 (8,749)
   * - bus
     - 0.4404 (215)
     - 0.2473 (215)
     - 0.1355 (215)
     - 0.4404 (215)
     - 0.2473 (215)
     - 0.1355 (215)

Limiting paths
--------------

Setup is given at the slow corner and hold at the fast one, in the mission
mode. The cause is the script's own, from the path: the share of cell and
wire delay from the launching clock pin, the skew (launch minus capture
latency, without the reconvergence credit) and the largest single arc.
Shift mode has the same limiting paths but for the ports, where the scan ports
join in (base setup output ``g_bank[1].u_bank.read_data[29]`` to
``scan_out[6]``, hold input ``scan_in[1]``) and the crossings' bound of 40 ns.
The other corners' paths are in ``path_groups.csv``.

Base revision:

.. list-table::
   :header-rows: 1

   * - check, group
     - slack (ns)
     - start, end
     - cause
   * - setup, input
     - 1.1848
     - ``map_ready``, ``u_map.fill[5]``
     - input budget, the port at 6.73 ns and 12 stages after it
   * - setup, output
     - 3.9509
     - ``u_map.map_data[20]``, ``map_data[20]``
     - output budget of 5.00 ns, 3 stages
   * - setup, memory_read
     - 1.1660
     - bank 2's SRAM, ``g_bank[2].u_bank.read_data[20]``
     - one stage, the SRAM's clock to output 7.83 ns of 8.62 ns
   * - setup, memory_write
     - 1.2502
     - ``u_issue.entry_address[0][16][11]``, bank 2 ``A_ADDR[6]``
     - logic depth, 13 stages, cells 97%, skew +0.85 ns
   * - setup, clock_gate
     - 2.9610
     - ``u_issue.entry_magnitude[0][0]``, ``u_seq.u_result_gate``
     - logic depth, 6 stages, cells 98%, skew +0.72 ns
   * - setup, reg2reg
     - 0.4917
     - ``g_lane[0].u_lane.twiddle_sine[0]``, ``g_lane[0].u_lane.real_low[27]``
     - logic depth, 38 stages, cells 100%, largest ``nand2_1`` 0.65 ns
   * - setup, bus
     - 7.6452
     - ``u_bridge.request``, ``u_ahb.hrdata[1]``
     - logic depth, 11 stages
   * - setup, other
     - 8.5119
     - ``u_bridge.request``, ``u_bridge.u_request_sync.stage1``
     - max-delay bound of 10 ns, 0.95 ns in one stage
   * - hold, input
     - 0.1129
     - ``hwdata[5]``, ``u_bridge.held_write_data[5]``
     - input arrives at 0.28 ns, 2 stages
   * - hold, output
     - 0.1280
     - ``u_ahb.irq``, ``irq``
     - output hold budget 0, 2 stages
   * - hold, memory_read
     - 1.3772
     - the window memory, ``u_seq.window_data[11]``
     - one stage of 1.77 ns against a skew of -0.45 ns
   * - hold, memory_write
     - 0.1032
     - ``u_ingest.write_data[3]``, bank 5 ``A_DIN[3]``
     - short path, 3 stages, 0.31 ns, skew +0.19 ns
   * - hold, clock_gate
     - 0.3070
     - ``u_seq.fetch_stage[1][0]``, ``u_seq.g_word[0].u_gate``
     - short path, 2 stages, 0.19 ns
   * - hold, reg2reg
     - 0.0860
     - ``u_ingest.write_data[5]``, ``g_lane[0].u_lane.info[3][5]`` (scan data pin)
     - clock skew -0.13 ns against 0.15 ns of data
   * - hold, bus
     - 0.1287
     - ``u_bridge.u_core_reset_sync.stage[0]``, ``u_bridge.held_write_data[14]`` (scan data pin)
     - short path, 1 stage, 0.13 ns

Mitigation revision:

.. list-table::
   :header-rows: 1

   * - check, group
     - slack (ns)
     - start, end
     - cause
   * - setup, input
     - 1.3907
     - ``map_ready``, ``u_map.map_data[31]``
     - input budget, the port at 6.72 ns and 6 stages after it
   * - setup, output
     - 3.9762
     - ``u_map.map_data[9]``, ``map_data[9]``
     - output budget of 5.00 ns, 3 stages
   * - setup, memory_read
     - 1.2196
     - bank 2's SRAM, ``g_bank[2].u_bank.read_data[23]``
     - one stage, the SRAM's clock to output 7.89 ns of 8.50 ns
   * - setup, memory_write
     - 2.5332
     - ``u_issue.entry_address[0][16][6]``, bank 2 ``A_DIN[14]``
     - logic depth, 17 stages, cells 99%, skew +0.69 ns
   * - setup, clock_gate
     - 4.2322
     - ``u_issue.slot``, ``u_issue.u_config_gate``
     - logic depth, 12 stages, cells 99%, skew +0.79 ns
   * - setup, reg2reg
     - 0.5764
     - ``u_ingest.sample_data[8]``, ``g_mitigation.u_mitigation.measure_product[19]``
     - logic depth, 46 stages, cells 100%
   * - setup, bus
     - 7.8061
     - ``u_bridge.request``, ``u_ahb.hrdata[30]``
     - logic depth, 13 stages
   * - setup, other
     - 9.0470
     - ``u_bridge.request``, ``u_bridge.u_request_sync.stage1``
     - max-delay bound of 10 ns, 0.55 ns in one stage
   * - hold, input
     - 0.1019
     - ``hwdata[4]``, ``u_bridge.held_write_data[4]``
     - input arrives at 0.27 ns, 1 stage
   * - hold, output
     - 0.1347
     - ``u_map.map_data[26]``, ``map_data[26]``
     - output hold budget 0, 2 stages
   * - hold, memory_read
     - 1.4068
     - the window memory, ``u_seq.window_data[15]``
     - one stage of 1.76 ns against a skew of -0.42 ns
   * - hold, memory_write
     - 0.1784
     - ``u_ingest.write_data[22]``, bank 5 ``A_DIN[22]``
     - short path, 4 stages, 0.33 ns, skew +0.22 ns
   * - hold, clock_gate
     - 0.2881
     - ``g_bank[6].u_bank.read_strobe``, bank 6's output gate
     - short path, 1 stage, 0.13 ns
   * - hold, reg2reg
     - 0.1023
     - ``g_lane[0].u_lane.info[2][3]``, ``g_bank[1].u_bank.read_data[16]`` (scan data pin)
     - clock skew -0.10 ns against 0.14 ns of data
   * - hold, bus
     - 0.1355
     - ``u_bridge.g_event[3].u_event_sync.stage[0]``, ``u_bridge.held_write_data[10]`` (scan data pin)
     - short path, 1 stage, 0.14 ns

In both revisions the mission mode's setup is set by the register-to-register
logic of a lane or of the mitigation unit, with the bank read and write
paths next at 1.2 to 1.3 ns in the base revision. Hold at the fast corner is
set by scan data pins whose capture clock is later than the launch clock, and
by the port paths.

Bad input
---------

``tests/cases/path_groups_bus_cut.sdc`` is the mission-mode SDC with every
path launched by ``hclk`` cut. Run as the func SDC on the base revision, the
first session stopped with exit 2::

   Error: path_groups failed: group bus has no setup path in mode func; group bus
   has no hold path in mode func; 345 endpoint(s) in no group, first {hrdata[0]} ...

Open items
----------

The endpoint summary of a session covers the check pins, the clock-gate
enables and the output ports. One more pin per revision is in a group but not
in that list, so the ``all`` rows count one endpoint more. In the base
revision it is ``A1`` of the reset bypass multiplexer (``sg13g2_mux2_1``),
where the timer ends the ``set_max_delay`` from ``rst_n`` as an internal path
endpoint (slack 8.99 ns at the slow corner, in ``input``). The mitigation
revision's pin was not looked up. The default SPEF names ``$(BUILD)/views/rce_slow.spef``,
``rce_typ.spef`` and ``rce_fast.spef`` follow no fixed naming yet and must be
set to the views' names once those are settled. Until then a missing SPEF
stops the session. The causes are rules of thumb on one path each. They do
not weigh the reconvergence credit, which the reports of the timer show.
