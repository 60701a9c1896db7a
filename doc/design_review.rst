Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. The swizzle, the lane bank separation on all six
standard passes, the cycle count, the SRAM read path, the port budgets and a
first IR-drop estimate were worked through without a fault. Each finding in
the table below was fixed in the plan. The last column names the test or run
that covers it. Every run named in the tables of the two plan reviews passes
in runs ``signoff-base-closure`` and ``signoff-mitigation-closure`` of runs/
unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A stall between the legs of one butterfly. When leg 3 waits for a
       pending write while legs 0 to 2 have issued, a leg that matches a write
       of its own lane's unfinished butterfly never issues, and the engine
       hangs.
     - Issue is decided once per butterfly at leg 0, against pending writes
       with the leg bits masked. Every sample has the fixed latency
       ``LATENCY`` (14 cycles at two lanes, 17 at one). The sequencer checks
       each set when it fetches it, including that no loop field overlaps
       another or ``BASE``.
     - bench runs ``test=hazard`` (with the review's own case) and
       ``test=params``; RTL assertion on issue-to-write latency in
       ``rce_issue``; Murphi model of the issue pipeline
   * - R2
     - serious
     - At the boundary from a radix-4 to the radix-2 pass, two outputs fall
       in one cycle because a radix-2 butterfly completes sooner. One sample
       is lost per frame.
     - Fixed latency for every sample whatever the radix and stage enables.
       Disabled stages keep their registers and each sample carries its
       pass's settings.
     - bench run ``test=workload`` against the model
   * - R3
     - serious
     - After in-place decimation in frequency a beat split on the stride-1
       index holds range bins 0 and 16, and the peak location is a stored
       position.
     - The magnitude pass uses lane bit 4, so a beat holds bins k and k+1.
       The interface document gives the beat order and the peak location is
       reported in bin numbers.
     - bench run ``test=workload``: map and statistics against the model
   * - R4
     - serious
     - At one lane the map beat holds Doppler positions 0 and 1, so the map
       format depends on the lane count.
     - With one lane the lane takes both lane addresses on alternate cycles.
     - the testbench at both lane counts with the same expected map: the
       sign-off bench at one lane and ``make bench-lanes2`` at two
   * - R5
     - serious
     - ``hresetn`` alone while the acknowledge of a read is high lets the
       next transfer return the old data, and an asynchronous clear of the
       held address can write where no master wrote.
     - Four-phase handshake, request only while the synchronized
       acknowledge is low, held address and data without reset and copied on
       the request's rising edge, each half reset by its own domain, core
       reset flag on the bus side answering ERROR.
     - Murphi model of the bridge as built, with either reset at every step
       and the real clock ratio (``make model``); bench runs
       ``test=core_reset`` and ``test=bus_reset`` with reset sweeps across
       every handshake phase
   * - R6
     - serious
     - A second frame overwrites a stored frame that waits for the enable,
       enabling mid-ingest lets ingest writes meet write-backs, a 33rd chirp
       overwrites chirp 0, and after ``rst_n`` in mid-ingest the rest of a
       frame is written with no frame start.
     - Samples are taken only from a frame start up to its 8,192nd sample. A
       stored frame counts as busy. Short frames, chirp start faults and a
       65th sample are format errors with an interrupt event.
     - bench runs ``test=ingest`` and ``test=core_reset``
   * - R7
     - serious
     - The mitigation revision's four-sample delay line makes pass 1 read
       stale data, and its flops push utilization past 56%.
     - No delay line. Preceding neighbours are zeroed later on port B and the
       frame is stored after the last of them. The mitigation unit is
       synthesized alone before the outline is frozen.
     - bench runs ``test=mitigation`` and ``test=mitigation_edges`` (flags
       at chirp and frame ends, the store after the last port B write); the
       routed mitigation revision at 55.7% (run ``mitigation-row``)
   * - R8
     - serious
     - Lanes, issue and control in the logic core and channel centres reach
       87% local density while the rest of the free area is near 21%.
     - Each region keeps to about 65%. Sequencer, statistics and map buffer
       move out along the channels, and both small memories leave the logic
       core.
     - first placement: density by region and congestion in
       the first placement record in runs/; region bound in ``make check-floorplan``
   * - R9
     - serious
     - The parameter memory along the core's north edge leaves 144.5 um for
       265 to 329 nets between channel N and the core.
     - The parameter memory lies in channel N against bank 4's north face and
       the window memory is turned against bank 3's east side. Halos are
       20 um.
     - global route overflow at the first placement (0); at routing one
       track in the base and none in the mitigation revision (run
       ``closure``), all with free tracks
   * - M1
     - minor
     - Scoreboard entries freed only by a write leave stale entries after the
       magnitude pass.
     - A pass without write-back makes no valid entries.
     - bench run ``test=back_to_back``
   * - M2
     - minor
     - A clearing write completes a few ``hclk`` cycles before ``irq`` falls.
     - Interrupt status and enable live in the ``hclk`` domain and ``irq``
       falls in the cycle after the clearing write.
     - bench run ``test=irq``
   * - M3
     - minor
     - In scan mode only the ``rst_n`` synchronizer was bypassed, so shifting
       through others would reset bridge flops.
     - ``scan_mode`` bypasses every reset synchronizer.
     - scan shift simulation through every chain (``make scan-sim``) and
       the four-state reset simulation (``make xprop-sim``)
   * - M4
     - minor
     - A bus write to the parameter memory can meet the first fetch of a
       frame.
     - The interface document states that the bus wins.
     - bench run ``test=back_to_back`` (a sweep across the cycle in which the
       frame is stored)
   * - M5
     - minor
     - ``rst_n`` during the map ends it without ``map_last``.
     - The interface document states what the receiver sees.
     - bench run ``test=core_reset``
   * - M6
     - minor
     - Halos over 33.8 um push the south pins out of the gaps between banks 5,
       6 and 7.
     - Halos are 20 um.
     - floorplan check in CI

Second review
-------------

A second reading of the plan against the requirements raised the cases
below. Each was run on the design as it stood. S1 and S2 held for the RTL and
were fixed. S3 to S5 held for the plan but the RTL already handled them, so
the design was left alone and the specification now states the rule.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The ADC streams before software has loaded the engine. The first frame
       is stored and counts as busy, so every access to the parameter and
       window memories gets ERROR, and the frame can only leave by being
       processed with whatever the memories hold. Clearing ``RUN`` to change
       the program has the same effect.
     - The memories are locked only during processing, from the first fetch
       of a parameter set to the end of the frame. A stored frame still
       blocks new frames.
     - bench runs ``test=ingest`` (a frame stored before set-up, and a new
       program loaded while a frame waits) and ``test=irq``. Both failed on
       the earlier RTL with ERROR for the first memory write.
   * - S2
     - serious
     - The core-reset flag is set asynchronously by ``rst_n`` and reaches the
       transfer flops of the ``hclk`` side in their setup window, so
       ``hresp`` and ``hreadyout`` can disagree (a one-cycle ERROR) or the
       slave can reach an illegal state. The RTL registered the flag once,
       which is a synchronizer of one stage.
     - Two more ``hclk`` stages without reset stand between the
       asynchronously cleared flop and any logic. The flag is set two or
       three ``hclk`` edges after ``rst_n`` falls, and the request still falls
       before the ``clk`` half leaves reset.
     - sign-off crossings with four stages on the flag's synchronizer, which
       failed on the earlier layout; bench run ``test=core_reset`` (the
       flag's timing at each clock setting). The Murphi model of the bridge
       follows the new stages but cannot show a metastable flag.
   * - S3
     - serious
     - A reset of one domain alone changes the level that an event toggle
       synchronizer sees (``rst_n`` clears the toggle, ``hresetn`` clears the
       history), so an odd count of earlier events gives a false interrupt.
     - The RTL already masked changes under the core-reset flag and for three
       cycles after a bus reset. With S2's later flag the event
       synchronizers now have three stages and, with their history, no
       reset, so a bus reset leaves them in step and a core reset's change
       arrives no earlier than the flag.
     - bench run ``test=irq`` (each event kind at an odd count, each reset
       alone, three clock settings); sign-off crossings with three stages on
       the event synchronizers; Murphi model of the bridge
   * - S4
     - serious
     - After a bus reset shorter than the ``clk`` half's access, a new read
       raises its request before the old access ends, and the old
       acknowledge completes the new read with the old word.
     - Already handled. The ``hclk`` half raises no request in the first
       three cycles after a bus reset, so the request stays low for more
       than two ``clk`` periods and the ``clk`` half drops the old access
       without an acknowledge. The specification now allows a bus reset as
       short as one ``hclk`` edge.
     - bench run ``test=bus_reset`` (a parameter read cut by a reset of one,
       two and three edges at 0.5 ns steps, then a read of another word);
       Murphi known-bad model ``bridge_two_settle_cycles``
   * - S5
     - serious
     - A set with ``BASE`` 16, leg loop 4 x 16 and lane bit 0 passes the
       plan's listed checks, but its leg bits are set by ``BASE`` too, so
       the masked compare misses a pending write to address 64 and a leg
       reads the old value.
     - Already handled. Rule 2 refuses a set whose ``BASE`` has a bit that a
       used loop sets, and loops whose bits overlap, the leg loop included.
     - bench run ``test=params`` (the case's set, and one whose loop 1 runs
       into the leg bits, each after a pass that writes address 64)

Release 1.1 against the interface
---------------------------------

A reading of the interface document against the RTL of release 1.1 found the
two faults below. Both were fixed in the RTL. The closure runs named above
predate the fixes and say nothing about these rows.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - An event is lost between the clocks. Each event kind crosses to
       ``hclk`` as a toggle. When one kind is raised in two adjacent ``clk``
       cycles, its toggle changes and changes back 10 ns apart. With
       ``hclk`` at 12.5 ns, no ``hclk`` edge falls inside that level in a
       fifth of the phases between the clocks, and neither change is seen.
       A frame start that cuts a frame short, followed by
       ``adc_chirp_start`` on the next sample, raises a format error in two
       adjacent cycles. ``IRQ_STATUS[2]`` may then never
       set, and the frame is lost with no interrupt and only ``ERROR_INFO``
       changed. A frame start on two adjacent samples while the engine is
       busy does the same to ``IRQ_STATUS[1]``. The interface document says
       that two events of one kind before the status is cleared leave the
       bit set once.
     - Overrun and format error are no longer raised in the cycle after one
       of their kind. An event there merges with the first, and
       ``ERROR_INFO`` still records the later cause. Every toggle level then
       lasts at least two ``clk`` periods, which exceed one ``hclk`` period
       plus the synchronizer's window. Frame done and parameter error come
       from the end of processing, which cannot fall in two adjacent cycles,
       and are unchanged. The ``base`` revision takes the change in metal
       alone with spare cells on release 1.1's layout, and the ``mitigation``
       revision takes it from the RTL.
     - bench run ``test=irq`` (the format error pair and the overrun pair,
       each at all five ``clk``-to-``hclk`` alignments); RTL assertion in
       ``rce_bridge`` that no event toggle changes in two adjacent ``clk``
       cycles; the event delivery property of the Murphi model run
       ``bridge_events`` and its known-bad variant
       ``bridge_adjacent_events``
   * - E2
     - minor
     - ``STATUS`` reads idle for a complete frame. From the cycle after a
       frame's last sample is accepted until the frame is stored (two ``clk``
       cycles in ``base``, more in ``mitigation``), the ingest already
       counts the frame as busy and takes a frame start as an overrun, yet
       ``BUSY``, ``INGEST``, ``PROCESSING`` and ``WAITING`` all read 0.
     - ``STATUS.BUSY`` reads the ingest's busy view. In those cycles
       ``STATUS`` reads ``BUSY`` 1 and the other three bits 0. The ``base``
       revision takes the change in metal alone with spare cells on release
       1.1's layout, and the ``mitigation`` revision takes it from the RTL.
     - bench run ``test=ingest``

Clock gating of release 1.3
---------------------------

The clock gates of release 1.3 (specification, section Clock gating) were
read against the RTL before them. Every gate was worked through for its
enable, its clock domain, its registers with and without reset, each reset
alone, scan and glitches. No fault of the mission mode, of either reset or of
scan shift was found, and one weakness was (G12).

The runs were the locked testbench on the change, ``make gating-compare``,
``make gating-equivalence``, ``make scan-sim`` and ``make xprop-sim`` on
placed netlists of the base revision at one and two lanes and of the
mitigation revision, and ``make equivalence`` on the placed base netlist.
``make gating-compare`` runs the gated engine beside the RTL before the change
under the locked testbench. It passed all twelve tests in each of the three
builds with no mismatch, and failed on two damaged copies (the result gate
enabled by ``finish`` alone, the request gate by ``start | request_valid``),
the second of which the locked testbench alone passes. ``make
gating-equivalence`` proved the placed netlist of each build equal to the RTL
before the change at the outputs, with ``scan_en`` and ``scan_mode`` at 0
(39 to 46 s a build), and did not prove a netlist of the damaged result gate.
The GATE pins were timed on the placed base database (slow corner, ideal
clocks, placement parasitics), and the GATE and test-pin cones were traced in
the placed netlists, with scripts that were not kept. The sign-off ``slack``
check, which times the gates' setup and hold with propagated clocks, was not
run for the review and is named where the release run covers a row.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - G1
     - none
     - A map buffer entry, beat or half gate pulses in a cycle other than the
       old multiplexer's select.
     - None needed. Each enable is the old select (``beat_valid`` and
       ``write_pointer`` = e, ``beat_next``, ``result_magnitude[0]`` and not
       ``result_slot``), formed from ``clk`` registers cleared by the core
       reset. The pointer never reaches 31, so one entry gate opens per beat.
     - ``make gating-compare`` in three builds (all 31 entries loaded); bench
       runs ``test=workload`` and ``test=backpressure``; sign-off ``slack``
       (release run)
   * - G2
     - none
     - The statistics lose a clear or take a pair in the wrong cycle through
       ``u_stage_gate`` or ``u_total_gate``.
     - None needed. The total gate's enable is the old clock enable with its
       priority (clear, then ``pair_valid``). ``clear`` is registered from
       ``start`` and is high in a cycle with ``processing`` high. A pair still
       in the pipe when ``processing`` falls is dropped by the next clear, as
       before. ``pair_valid`` is launched on the stage's gated clock, so its
       enable path starts late in the tree and has less setup margin than a
       path from a ``clk`` flop.
     - ``make gating-compare`` (up to 37,130 loads of the total gate in a
       run); GATE-pin timing on placement (at least 7.46 ns); sign-off
       ``slack`` (release run)
   * - G3
     - none
     - A word gate of the sequencer or ``u_result_gate`` pulses on another
       fetch or finish.
     - None needed. The word gates take ``fetch_stage[1][2]`` and word 0, 1 or
       at least 2, as the old ``case`` with its default. The result gate
       takes ``finish`` and not ``error_stop_seen``, all from ``clk``
       registers.
     - ``make gating-compare`` (``params`` with broken sets that must not
       count); bench runs ``test=params`` and ``test=registers``
   * - G4
     - none
     - ``u_config_gate`` loads pass or loop settings at another set load.
     - None needed. ``set_load`` is the old condition of both the pass
       settings and the address generator's loop settings, formed from
       ``clk`` registers.
     - ``make gating-compare`` (up to 81 loads in a run); bench runs
       ``test=hazard`` and ``test=params``
   * - G5
     - none
     - A mitigation channel gate has an unknown enable after reset, because
       ``measure_address`` has no reset.
     - None needed. ``measure_valid`` is cleared by the core reset, so every
       channel enable is known and low after either reset.
     - ``make gating-compare``, mitigation build (about 10,000 loads a
       channel); bench runs ``test=mitigation`` and ``test=mitigation_edges``
   * - G6
     - none
     - ``u_held_gate`` (``hclk``) takes a port input or a change of ``rst_n``
       between edges, or the ``clk`` side copies the held fields while they
       change.
     - None needed. ``raise`` comes from ``hclk`` registers cleared by
       ``hresetn`` and from the last stage of the core-reset synchronizer, so
       ``rst_n`` reaches it only at ``hclk`` edges. Ports reach only data
       pins. The copy is taken at least two ``clk`` edges after the fields
       load, and the fields cannot change again until ``request`` and
       ``acknowledge_synced`` have fallen. The held flops stay on ``hclk``, so
       the crossing keeps its 10 ns bound.
     - ``make gating-compare`` (22 to 7,567 loads a run, pulse for pulse with
       the old ``raise``); bench runs ``test=registers``, ``test=bus_reset``
       and ``test=core_reset``; cone trace of the placed netlists
   * - G7
     - none
     - ``u_request_gate`` or ``u_response_gate`` loads while the bus side
       reads the registers across the crossing.
     - None needed. While the acknowledge is high, ``serving`` is low and
       ``start`` is blocked, so neither enable can move.
     - ``make gating-compare`` (22 to 7,392 loads a run), which fails on the
       damaged request gate; bench runs ``test=registers`` and ``test=irq``
   * - G8
     - none
     - ``rst_n`` alone in mid-traffic leaves a gated register stale.
     - None needed. The core reset clears the sources of every enable. Gated
       registers with a reset clear at once, and the others are loaded again
       before they are read (G10).
     - ``make gating-compare``, ``core_reset`` in three builds (no mismatch
       over 150,000 to 185,000 ``clk`` cycles, ``rst_n`` at 0.4 to 0.9 of an
       ``hclk`` period); bench run ``test=core_reset``
   * - G9
     - none
     - ``hresetn`` alone in mid-traffic leaves the held fields stale.
     - None needed. ``raise`` is low while ``settled`` is low, so the held
       gate is closed through the reset and three cycles after it, and the
       next ``raise`` loads the fields before any copy. No ``clk`` gate's
       enable depends on ``hresetn``.
     - ``make gating-compare``, ``bus_reset`` in three builds (no mismatch);
       bench run ``test=bus_reset``
   * - G10
     - none
     - A gated register without reset is read before its first load after a
       reset.
     - None needed. Map entries, beat and half registers, statistics beat and
       pair data, fetched set fields, held fields, request copy, response and
       the mitigation limits are each loaded before they are read, as with the
       multiplexer.
     - ``make gating-compare`` (four-state compare from the first reset);
       ``make xprop-sim`` on the placed netlists and the RTL of three builds
   * - G11
     - none
     - A gate is closed in scan shift, or a gated flop joins a chain of the
       other clock.
     - None needed. Every test pin is ``scan_mode``. Scan stitching traces the
       clock through ``sg13g2_slgcp_1``, and the one ``hclk`` gate drives only
       ``hclk`` flops. The chain lengths equal those before the change.
     - ``make scan-sim`` on the placed netlists of the three builds and on the
       base revision before the change
   * - G12
     - minor
     - Scan capture observes none of the enable logic. With ``scan_mode`` high
       a gated register loads in every capture cycle whatever its enable. The
       placed base netlist has 52 cells whose outputs reach only gate enables,
       besides the GATE pins of the 42 new gates, where capture used to
       observe the multiplexer selects. A stuck-at-0 on the enable of
       ``u_map.g_entry[5].u_gate`` passes every scan pattern, and in the
       mission mode entry 5 then never loads.
     - Fixed in release 2.1 but for nine gates (rows S3 and S4). Every test
       pin takes ``scan_en``, so each gate follows its enable in capture
       (specification, section Scan test). The eight bank output gates clock
       only registers that load SRAM read data, and the bus bridge's request
       gate only registers that load ``hclk`` data, all of which capture
       masks, so their enables are still not observed.
     - ``make capture-faults`` on each level's final netlist (release record
       2.1)
   * - G13
     - none
     - A gated clock glitches in the mission mode.
     - None needed. The latch is transparent while the clock is low, and
       every enable comes from registers of the gate's own clock, so it moves
       only while the latch is closed. Otherwise only an asserting
       ``core_rst_n`` or ``hresetn`` changes an enable. A reset edge in a
       gate's setup window can clip that pulse, as it made the old
       multiplexer's flop metastable, and the registers behind the gate are
       cleared by that reset or loaded again before they are read (G10).
     - ``make gating-compare`` pulse check (zero delay, so a clipped pulse
       cannot show); sign-off ``slack`` (release run) for the gates' setup and
       hold
   * - G14
     - none
     - A gated clock glitches in scan.
     - None needed. ``scan_mode`` is static in both modes, is latched with
       the enable and is the only source of the test pins (netlist trace), so
       the gated clocks follow ``clk`` and ``hclk``.
     - ``make scan-sim``; sign-off ``slack`` (release run) in shift mode
   * - G15
     - none
     - A gated register loads in other cycles than before in the mission
       mode.
     - None needed. Rows G1 to G7 give the argument for each gate.
     - ``make gating-compare``, every gate at every edge and every gated
       register and output, all twelve tests at one and two lanes and in the
       mitigation revision; ``make gating-equivalence`` at the outputs
   * - G16
     - none
     - An enable misses the setup or hold of its gate.
     - None needed. The GATE pins are timed by the setup and hold arcs of
       ``sg13g2_slgcp_1``, a full cycle from a rising-edge launch. With ideal
       clocks the worst setup slack is 5.32 ns (``set_load`` into
       ``u_config_gate``) and the worst hold slack 0.33 ns. The skew between
       a gate's clock pin and a launching flop deep in a gated tree
       (``pair_valid``) enters only with propagated clocks, which the review
       did not time.
     - sign-off ``slack`` (release run); GATE-pin timing on placement

Clock structure of release 1.4
------------------------------

The clock structure of release 1.4 (back-end document, Clock trees) was read
against the floorplan and the routed layouts of run ``layout-1.4``, with the
figures recomputed from the DEFs, the tree builder's log and the targets
report. The planned tree of the release plan was not built into the flow
(runs/, clock tree trials of release 1.4), so this reading covers the tree
as built. No clock net above the leaf buffers lies over a macro in either
layout, every memory gains read-data time from its early clock, and the AHB
slave's registers all stand in their region. The rows below are weaknesses.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - minor
     - The back-end document said the builder's skew is bounded at 0.08 ns.
       The builder keeps 108 ps (base) and 113 ps (mitigation) in reserve,
       reports 118.9 and 112.8 ps for its tree, counts registers only, and the
       routed register skew is about 0.16 and 0.17 ns.
     - The builder now gets no bound, because the bound also raised clock
       power by 0.3 mW (runs/, clock tree trials of release 1.4), and the
       document says what it did. The register skew target of 0.15 ns is not
       met (release record 1.4).
     - ``make utilization-skew``; the builder's log
   * - C2
     - minor
     - Only nets that reach no register or gate are held to Metal3 and
       Metal4. Five nets per revision above the leaf buffers that reach clock
       gates run on Metal5, which the macros do not block (``clknet_0_hclk``
       has 280 um there, 0.91 um from bank 5's edge), so they could cross a
       macro in another layout.
     - Not fixed. ``make clock-crossings`` passes on both layouts and runs in
       every sign-off. Holding these nets to the trunk layers needs a
       per-net layer setting that the flow does not yet make.
     - ``make clock-crossings`` (signoff-revision)
   * - C3
     - minor
     - The document said the ECO round times the layout on sign-off's
       extraction. It repairs on it, and its last figures after rerouting
       come from the layout tool's extraction.
     - The document says so. The figures of the release come from sign-off.
     - sign-off ``slack``
   * - C4
     - minor
     - The hold margin of 0.12 ns is not kept after the ECO round's rerouting
       in the mitigation revision: +0.1165 ns at the fast corner at sign-off,
       on a register-to-register path.
     - The document calls the margin an aim of the repair. The target of
       +0.10 ns at sign-off is met in both revisions.
     - sign-off ``slack``
   * - C5
     - minor
     - ``make utilization-skew`` timed the nominal extraction with the slow
       library, not the slow corner's max RC.
     - It now reads the slow corner's SPEF of the views (capacitance times
       1.12). The register skew moves by about 5 ps.
     - ``make utilization-skew``
   * - C6
     - minor
     - In the base revision the hclk tree reaches 16 event synchronizer flops
       of the bus bridge in channel S west, down to x 292 um, about 400 um
       from the bus-pin gap, through a ``sg13g2_buf_2`` driving 370 um of
       wire. In the mitigation revision every hclk sink lies at x 705.6 um or
       more.
     - Not fixed. A placement region for the bridge's event synchronizers in
       the gap would keep the tree there, at the risk of the gap's mouth,
       which overflowed in release 1.3 when all hclk registers stood in the
       gap.
     - ``make clock-arrivals ARRIVALS_CLOCK=hclk``

Floorplan plan of the two-lane derivative
-----------------------------------------

The floorplan document's section Two-lane derivative was read against the RTL
at two lanes, the synthesis reports of ``rce-dual-base`` and
``rce-dual-mitigation`` and the layouts of release 1.4. Each unit's area was
taken from the synthesized two-lane netlists by giving every combinational
cell to the registers whose inputs it reaches (scripts not kept). A lane holds
about 123,000 um2 of the base's 526,655 um2. Placed areas below are estimates.
They add 14.51 um2 for each register's scan flop to the synthesis area and grow
the sum by 1.097, as release 1.4's base grew up to placement (391,496 um2 at
synthesis, 503,817 um2 placed with 4,093 um2 of spares). Rows were counted in
the plan's outline with channels of 195 um (core 2,319.84 by 1,549.80 um, 20 um
halos). Region behaviour, unit places and the ``hclk`` clock pins were read
from the placed database of release 1.4's base revision, and the channel S cut
was counted again with ``flow/channel_demand.py`` on its final DEF, which gives
the plan's 232 and 166 nets. The two-lane netlist was not placed.

The outline arithmetic (areas, growth factors, core, gap and logic core
widths, aspect ratio, 51.5% in the base and an estimated 54.8% in the
mitigation revision), the bus pins (95 slots a layer in the 91.6 um between
the halos at two tracks), the trunk layer rule with a buffer ahead of each
clock gate, the memory clock tap, the read path from the bank output
registers to the read multiplexers (at most about 1.6 mm), the window
memory's place, the grid rules and the spare groups (30 groups of 420 cells
by the same settings) were worked through without a fault. The rows below are
faults of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - D1
     - serious
     - A placement region of this flow keeps every cell outside its group
       out once the legalizer has run. In release 1.4's placed base the bus
       slave's region holds its 67 members and 7 fixed spare cells, and all
       69 cells that drive its registers' inputs stand outside it (17 of 60
       stood inside after global placement). The ADC register strip shows the
       same (15 of 15 outside). A lane's group made from its instance names
       holds its 679 registers alone, because the synthesized netlist names
       no combinational cell after its unit (about 90,000 um2 of each lane).
       The two lane regions cover the whole logic core and both channel
       centres (561,600 um2 of rows), so the lanes' logic, the issue and
       scoreboard, the read multiplexers and the pin logic of banks 1 and 6
       are put out of them. About 560,000 um2 of placed cells then meet about
       449,000 um2 of rows outside the regions (pocket left out, north gaps
       at half), 125%, while the regions stand near 16%.
     - Fixed as proposed, then dropped. The lane groups took each lane's
       registers, clock gates and unshared input cones (10,160 cells, 132,903
       um2 a lane), with a seam band and pin strips, and held for global
       placement alone. The global routes of those placements overflowed at
       the window memory's north end (10 to 62 gcell edges in the dual base,
       795 and 1,261 in the dual mitigation revision with the ingest region,
       3,881 and 9,712 with the seam as a region), against 1 to 5 with the
       lanes placed freely, so the lanes are placed freely and the plan says
       so.
     - first placement: non-member cells inside each lane box and lane
       cells outside it, region densities with the lane boxes and the seam
       band as regions of ``flow/regions.tcl``; ``make check-floorplan``
   * - D2
     - serious
     - Channel S east cannot hold the map buffer and the statistics. It has
       110,400 um2 of rows, 104,200 um2 besides the map register strip. The
       two units hold 119,700 um2 at synthesis with 1,804 registers, about
       160,000 um2 placed, and the pin logic of banks 4 and 7 adds about
       8,000 um2, 159% of the rows. At the 80% bound about 82,000 um2 must go
       elsewhere. After the south-east gap (35,300 um2 of rows) the rest can
       only go into lane 1's region, which then holds about 249,000 of
       286,200 um2 (87%) if other cells may stand there, and cannot take it
       at all under D1. In release 1.4's placed base, channel S east held
       none of the statistics' 692 named cells (all west of x 1,496 um, in
       the logic core and channel S centre) and 541 of the map buffer's
       1,176.
     - The plan keeps the map buffer in channel S east and leaves the
       statistics to the placer, which puts them in channel S west or
       centre. Their setup is judged at placement.
     - first placement: density of channel S east and of the lane 1 box,
       centres of ``u_map`` and ``u_stats`` against the table; placed setup
       of the statistics
   * - D3
     - minor
     - The sequencer's place, channel N east at the parameter memory's
       pins, has no rows. The parameter memory and its halo fill the
       channel's lower 88 um from x 1,515 um to the east edge, and above them
       lies the pocket, where the soft blockage admits only bank 2's pin
       logic. The sequencer (26,600 um2 at synthesis, about 35,000 um2
       placed) therefore lands in the east end of lane 0's region, raising it
       from about 73% to 86% if other cells may stand there, or beyond the
       lane boxes, 700 to 1,500 um from the memory's pins. In release 1.4's
       placed base its registers were centred at x 1,125, y 688 um in the
       logic core. The lane 0 box also reaches 79 um over the parameter
       memory and into the pocket (x 1,535 to 1,614 um).
     - The sequencer is left to the placer, which puts it in the logic
       core. The lane 0 box of the trials ends at the parameter memory's
       halo.
     - first placement: centre of ``u_seq`` against the table, density of
       the pocket and the lane 0 box; global route overflow at the pocket's
       mouth
   * - D4
     - minor
     - The clock root cannot stand at the die's centre. The clock tree stage
       inserts it there and then legalizes, and the centre lies on the line
       between the two lane boxes, so with D1's regions the root and the
       memory tap two sites east of it are moved out of both. The nearest
       rows outside them lie in channel S west and channel N west, about
       530 um away (x under 844 um, y under 562 or over 987 um), so the trunk
       and the memory branches to banks 2, 4 and 7 start from the core's west
       side.
     - With no lane regions the die's centre is free rows of the logic
       core, and the root stays there. Its place is reported after the
       clock tree stage.
     - place of ``clk_root`` and ``clk_memory_tap`` after the clock tree
       stage; ``make clock-arrivals``; the tree builder's log
   * - D5
     - minor
     - Taken by the net on their clock pins, the region gets 84 of the 127
       ``hclk`` registers (85 flop clock pins on ``hclk`` in release 1.4's
       placed base, one of them the spare flop). The bridge's 43 held
       fields (``held_write``, ``held_address``, ``held_write_data``) are
       clocked through ``u_held_gate`` and stay out of the region. In
       release 1.4's placed base they stood at y 285 to 429 um, in the
       gap's upper half and in channel S, so the ``hclk`` tree still leaves
       the lower gap through the gate's subtree.
     - Fixed as proposed. The region takes every register whose clock pin
       traces back to ``hclk`` (``flow/clock_trace.tcl``, shared with scan
       stitching), 128 registers in the dual base.
     - first placement: members of the slave's region against the ``hclk``
       chain's length; ``make clock-arrivals ARRIVALS_CLOCK=hclk``
   * - D6
     - minor
     - ``signoff/power_sources-dual.toml``, which the two-lane sign-off
       configuration includes, is the one-lane file unchanged. In the dual
       die (about 2,329 by 1,557 um) it has no feed point on the TopMetal1
       straps east of x 2,180 um (``VDD`` at 2,255.0, ``VSS`` at 2,217.2 and
       2,292.8 um) or on the SoC's ``VDD`` strap at y 1,500 um. It puts
       ``VSS`` points at x 728.96 and 1,490.48 um, on the one-lane gap
       straps, where the dual grid has no strap (its gap straps lie near x
       756 and 1,573 um). The plan's IR estimate rests on feed points of the
       dual grid that the file does not yet hold.
     - Fixed as proposed. ``make power-sources`` writes the two-lane file
       from the dual grid (240 ``VDD`` and 217 ``VSS`` points).
     - sign-off static IR on the first dual layout; the file's points
       against the DEF's TopMetal1 straps
   * - D7
     - minor
     - The channel demand is not the RTL's. At two lanes each bank's pins
       take 172 nets in the base (``write_select`` 3, ``source_row``
       3 x 10, ``source_data`` 3 x 32, ``read_enable``, ``read_row`` 10,
       ``read_data`` 32), and 129 at one lane, where the write multiplexer
       already takes lane 0 and the ingest. That is a factor of 1.33, not 90
       to 134. The three sources are buses that every bank shares, so a cut
       line carries each of them once. At the channel S cut the second lane
       adds lane 1's 42-net source bus, a select for each bank east of the
       cut and lane 1's magnitude stream (17 nets), about 61 nets on the 398
       (15%), not 50%. The 6% margin is also left on Metal5 for clock trunks
       that the plan and ``flow/config.tcl`` hold to Metal3 and Metal4. The
       taller channels narrow the core, and with it the logic core that D1
       and D2 lack.
     - The plan gives the RTL's count. The 459 nets need a channel of about
       129 um, so the channels' 195 um are set by the rows they hold, not by
       their wiring, and the plan says so.
     - ``flow/channel_demand.py`` on the first two-lane global route and
       routed layout; global route overflow

Verification of the two-lane derivative
---------------------------------------

What two lanes add was worked through ``rce_issue``, ``rce_xbar``,
``rce_seq``, ``rce_ingest`` and ``rce`` at ``LANES`` 2 (``LATENCY`` 14):
both lanes reading and writing in one cycle, pending writes of both lanes
across chained passes, and the crossbar's port A, which has no arbiter. No
fault of the RTL was found. V4 and V5 are weaknesses of the verification,
and V4 is now answered by a unit test of the issue unit.

The runs were the sign-off of the sources at both levels (runs
``bench-dual-1`` and ``bench-dual-2``), ``make latency-bound`` at both levels
(runs ``latency-dual-1`` and ``latency-dual-2``), whose monitor checks every
issue and write-back of the twelve bench tests, the same target on damaged
copies of the RTL, and the issue model (run ``model-dual-1``). The issue unit
test ``make issue-test`` ran at both levels (runs ``issue-test-1`` and
``issue-test-2``) and on damaged copies of ``rce_issue`` (runs
``issue-test-mutant105`` and ``issue-test-damage``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - V1
     - none
     - Both lanes read one bank in one cycle. A set with ``LANE_BIT`` 13 gives
       lane 1 an offset of 0 in 13 bits, so both lanes read the same address.
       A set with ``BASE`` 31 and ``LANE_BIT`` 0 gives addresses 31 and 32,
       both in bank 4. The crossbar gives the bank's row to lane 1, both lane
       input registers take that word, and nothing fails until write-back,
       where both lanes select one bank and ``rce_bank`` writes the OR of the
       two rows and words. A magnitude pass would only show wrong beats.
     - None needed. ``rce_seq`` refuses the set at its fetch with rule 3
       (lane bit above bit 12, set in ``BASE``, or inside a used loop's
       field), so issue stops before the set loads. With rules 2 and 3 no
       address of lane 0 has the lane bit set and no loop carries into it, so
       lane 1's address differs in that bit alone, and a change of one address
       bit always changes the bank. The crossbar checks only the writers of a
       bank, so a collision of reads is seen by the monitor alone.
     - bench run ``test=params`` (lane bit 6 in ``BASE`` 64, lane bit 5 in
       loop 1's field of 4 x 16, lane bit 13, each ending with rule 3); the
       monitor of ``make latency-bound``, which failed on a copy of ``rce_seq``
       without the check of a lane bit above 12 (both lanes read address 0,
       then 1, 2 and on, and the crossbar's one-writer assertion failed at
       their write-back); issue model variant
       ``issue_without_lane_rule``
   * - V2
     - none
     - A read of one lane overtakes a pending write of the other across
       chained passes. Set A (``BASE`` 0, leg loop 2 x 1, ``LANE_BIT`` 2)
       issues (0, 4) and (1, 5) in cycles 0 and 1. Set B (``BASE`` 4, leg
       loop 2 x 1, ``LANE_BIT`` 3) follows, and its lane 0 reads 4 and 5,
       which A's lane 1 writes back in cycles 14 and 15. A compare against a
       lane's own entries alone would issue B as soon as it loads, before
       those writes land.
     - None needed. ``rce_issue`` compares the leg-0 address of each lane with
       every valid entry of both lanes in the same cycle, masked with the leg
       bits of the new pass, which load with the set. B stalls until lane 1's
       entry of 5 has left the scoreboard and issues in cycle 16, ``LATENCY``
       + 1 cycles after A's last issue.
     - bench run ``test=hazard`` (lane 0 after lane 1 in the chain, and issue
       case 1 of the model checking document, 17 cycles between the beats);
       the monitor's check that no read meets a write of either lane in
       flight, which failed on a copy of ``rce_issue`` that compares lane 0's
       entries only (lane 0 read 79, 95, 111 and 127 during lane 1's writes,
       and the bench failed at map beat 94); issue model at two lanes
   * - V3
     - none
     - An ingest write and a lane write-back meet at one bank. The crossbar
       has no arbiter for port A, and ``rce_bank`` would write the OR of both
       rows and words. A frame start taken during the last range pass would
       write address 0 of its channel c in bank c, two cycles later, among
       the write-backs.
     - None needed. The ingest takes a frame start only while no frame is
       stored or processed (``busy_view``). ``busy`` rises after the frame's
       last port A write (after the last zero write in ``mitigation``), so
       processing starts two cycles later and the first write-back comes
       ``LATENCY`` cycles after the first issue. ``busy`` falls only at
       ``finish``, which needs ``issue_idle``, so the next ingest write comes
       at least three cycles after the last write-back.
     - the crossbar's one-writer assertion (a meeting at one bank in one
       cycle only); bench runs ``test=ingest`` and ``test=irq``; the monitor's
       check that no ingest or zero write comes while a frame is stored,
       processed or in flight, which failed on a copy of ``rce_ingest`` that
       takes every frame start (17 writes into a stored frame in
       ``test=irq``, which the bench passed) and on a ``mitigation`` copy that
       stores the frame before its zero writes end (27 zero writes during
       processing in ``test=mitigation``, where the bench printed ``BENCH
       PASS`` and only the crossbar's port B assertion failed once)
   * - V4
     - minor
     - The bench cannot tell a compare that leaves out lane 1's entry 6 for
       lane 0's address (mutant 105, which survives in ``bench-dual-1`` and
       ``bench-dual-2``). Its stall is always held by another entry as well.
       Set A (``BASE`` 0, leg loop 2 x 1, loop 1 of 4 x 4, ``LANE_BIT`` 1)
       issues its last pair (13, 15) in cycle 7. Set B (``BASE`` 15, leg loop
       2 x 16, ``LANE_BIT`` 5) then matches on lane 0 only lane 1's write of
       15. In cycle 14 that entry is entry 6, so the mutant issues B, and lane
       0 reads 15 six cycles before the write lands in cycle 21.
     - Killed by the unit test ``make issue-test`` (``tests/issue/``), which
       runs the case above as chain ``v4``. On the RTL, B issues in cycle 22,
       ``LATENCY`` + 1 cycles after A's last issue (run ``issue-test-1``). On a
       copy with the mutation, B issues in cycle 14 and the test fails on lane
       0's read of 15 while lane 1's write lands in cycle 21, and on seven of
       the offset chains (run ``issue-test-mutant105``). The sign-off
       command's mutant check runs only the locked testbench, so it still
       reports mutant 105 as a survivor (not run again). Its control bar is
       met (19 of 20 caught).
     - ``make issue-test``, chains ``v4`` and ``offset-lane0-25`` to ``-31``
       (runs ``issue-test-1``, ``issue-test-2`` and ``issue-test-mutant105``).
       Over the test's chains each of the 56 scoreboard terms holds a stall
       alone in some cycle
   * - V5
     - minor
     - The bench makes a frame start while a frame is processed only in
       ``test=ingest``, after checks of ``STATUS``. A copy of ``rce_seq``
       whose ``busy`` falls once processing starts passed ``test=back_to_back``
       in both the bench and the monitor, and failed ``test=ingest`` on
       ``STATUS`` before any frame start met processing.
     - Not fixed. The testbench is locked. The monitor's ingest check was seen
       to fail on the frame starts of ``test=irq`` instead (V3).
     - none

Clock tree of the two-lane die
------------------------------

The plan in the floorplan document's section Clock tree of the two-lane die was
read before the first trial, against the arrival tables of run
``dual-pass-c`` (``make clock-arrivals``), its sign-off reports and tree
builder log, release 1.4's clock tree record and the cell libraries. No tool
was run for the reading. The diagnosis was recomputed from the tables and
holds: the gates buffered after the tree are exactly the late groups (16 and
29), with no overlap in arrival with the other groups. Bringing them back to
the others gives a ``clk`` spread of about 0.17 / 0.15 ns. No leaf net in
either layout drives both registers and buffers, so buffered gates keep the
nets above them on Metal3 and Metal4. The builder counts the time behind the
design's own buffers, and the bank read paths keep more than 1.5 ns with the
read-data registers earlier. The rows below are faults of the plan as first
written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C7
     - serious
     - Step 2 evened out the standing tree with the tool's own command
       before the memory clocks were hung on. That command keeps a tree
       built without a skew bound unless the layout is routed and a bound is
       given, and by then the memory tree stands (0.86 to 0.90 ns, against
       1.8 to 2.1 ns at the registers), so it would be evened out with them.
     - Step dropped.
     - floorplan document, plan
   * - C8
     - minor
     - The trigger of step 2 could only be judged on the builder's own skew
       figure, which in the first pass read 110.8 ps over all sinks, while
       the 2,962 registers that no late buffer touched spread 0.168 ns once
       extracted.
     - Every attempt is judged on the extracted layout.
     - ``make utilization-skew``, ``make clock-arrivals`` on each trial
   * - C9
     - serious
     - Step 3, a skew bound for the builder, raised the ``clk`` tree and
       gate power by 7% in release 1.4, and a bound of 0.15 ns gave the same
       tree as 0.08 ns. Scaled to the dual die that is about 5.24 / 5.76 mW
       against the aim of 4.896 / 5.382 mW (estimate).
     - Step dropped. A miss after the other attempts is listed with its
       cause.
     - floorplan document, plan
   * - C10
     - serious
     - Step 1 put a buffer ahead of every gate (51 on ``clk`` and 1 on
       ``hclk`` in the dual base). Each toggles every cycle, about 2.3 uW for
       a ``sg13g2_buf_2`` (typical Liberty, estimate), which gives about
       0.05 mW more than the 16 buffers of the first pass, against an aim
       with no headroom.
     - The tree is built, only the gates found on trunk nets get a buffer,
       and the tree is built again with them held, up to three builds. A
       buffer on every gate is the second attempt.
     - ``make power-breakdown`` on the trials
   * - C11
     - minor
     - The plan named only ``hclk`` for the port-register skew. On ``clk``
       ``u_map.map_valid`` is 0.122 ns from the mean in the dual base, and in
       the dual mitigation revision ``u_ingest.sample_data[4]`` 0.121 ns
       (``func``) and ``u_map.beat_magnitude1[9]`` 0.136 ns (``shift``). With
       the buffered groups realigned, about 0.07 ns is left.
     - Named in the diagnosis. The ``port_skew`` items of both modes decide.
     - sign-off ``clocks``
   * - C12
     - minor
     - Figures of the diagnosis disagreed with the tables: 85 ungated and 43
       held-field ``hclk`` registers (not 80 and 48), five levels below lane
       1's gate (not four), a spread of up to 0.107 ns within a group, and a
       held group 0.25 ns after the ungated ``hclk`` registers in the dual
       mitigation revision, partly from wire.
     - Corrected.
     - ``make clock-arrivals ARRIVALS_CLOCK=hclk`` on the trials
   * - C13
     - minor
     - The aim named the register skew "in both modes", but sign-off gives
       the register skew as one figure (``clock_skew_ns``), and only the
       port-register skew by mode.
     - The plan says which figure decides.
     - sign-off ``clock_skew_ns``

Scan capture through the clock gates of release 2.1
---------------------------------------------------

Release 2.1 moves every clock gate's test pin from ``scan_mode`` to
``scan_en`` (specification, section Scan test) as a metal-only change of
release 2.0's four layouts. The change was read once against the
requirements, the plan and the released design. Mission mode, shift, the
shift-to-capture step, the bridge's gates, resets in scan, the memory enables
and the setup and hold of ``scan_en`` at the test pins were worked through
without a fault, and rows S1 to S3 were found. Row S4 came later, from the
capture fault simulation. Release 2.2 lays every level out again from the RTL
(section Core reset at the memory pins of release 2.2), so the fix of row S1
and rows P4, P5 and P7, which concern the patch, hold for release 2.1's
layouts alone.

The patch plan (backend document, section Metal-only change) was then read on
its own, with the four start layouts, the generated patch lists and a trial
patch of each level, before the patches of the release were built. The
reading traced both trees in every start and trial netlist, ran the patch
list's generator on the start layouts, once with a 10 um reach and once on a
copy with the port buffer's net filled, ran the floorplan check on the trial
layouts, and timed the trial layouts at both corners with a stand-in capture
constraint. It gave rows P1 to P7. Unlike the plan's first form, which cut
each gate's test pin on its own, the patch moves one buffer of the
``scan_mode`` tree with the whole subtree below it, which also puts the eight
scan-out gates on ``scan_en``. That was judged on its merits and accepted
(P3).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - S1
     - serious
     - The one-lane mitigation layout stands 144 um2 under its 56% cap, and
       routed area moves by thousands of um2 between runs of the same flow
       (release 1.3's mitigation runs spread over 8,965 um2). A rebuild from
       changed RTL can land over the cap whatever the ``scan_en`` buffers
       cost.
     - Metal-only change of all four released layouts, with the RTL change as
       a patch in eco/, the start rebuilt by the flow and checked against
       release 2.0's checksums, and a ``[frozen]`` table in each level's
       sign-off configuration. No cell is added.
     - sign-off of each patched level, ``make utilization-skew`` equal to
       release 2.0's (release record 2.1)
   * - S2
     - minor
     - The floorplan check collects every ``SCE`` pin reached from
       ``scan_en`` and requires exactly the scan flops. The gate's test pin is
       also ``SCE``, so every level fails the check after the change.
     - The rule becomes: ``scan_en`` reaches the ``SCE`` pin of every scan
       flop and every clock gate, and ``scan_mode`` reaches no gate.
     - unit tests of the check that fail on a gate left on ``scan_mode`` and
       on a scan flop without ``scan_en``
   * - S3
     - minor
     - A bank output gate clocks only the register that loads SRAM read data,
       which scan does not control and the compare masks. A stuck enable of
       that gate is never seen in capture.
     - The eight bank output gates are reported apart from the capture fault
       figure, and row G12 stays open for them. Each capture pulses one
       clock, and both clocks take their turn.
     - the capture fault simulation's record
   * - S4
     - minor
     - Found by the capture fault simulation. The bus bridge's request gate
       (``u_bridge.u_request_gate``) clocks 43 registers that copy the held
       fields of the ``hclk`` half, so every one of them captures from the
       other clock's domain, which the compare masks. Both stuck-at faults of
       its enable passed every pattern, as the bank output gates' do.
     - Every gate whose registers are all masked is reported apart from the
       figure, computed from the netlist, and the eight bank output gates must
       be among them. Row G12 stays open for the request gate too.
     - ``make capture-faults`` at every level (9 gates apart)
   * - P1
     - serious
     - The plan said that a ``capture`` mode times the new ``scan_en`` path
       to the gates, but no such mode existed. Both modes held ``scan_en`` by
       case analysis, and the locked ``capture`` entries are optional, so
       sign-off would pass with the ``scan_en`` fall at every ``SE`` and
       ``SCE`` pin and the new ``scan_en`` to ``scan_out`` path untimed. In
       the trials every report through the changed nets read "No paths
       found". A stand-in run met everything (worst ``SCE`` setup 19.79 ns,
       ``SCE`` hold 0.54 ns, ``SE`` hold 0.19 ns).
     - A third timing mode, ``capture``, with ``scan_en`` timed as an input
       at a quarter of the 40 ns period, in the sign-off configuration of
       every level (backend document, section Timing scenes).
     - sign-off ``slack`` and ``clocks`` in mode ``capture`` at every level;
       the constraints seen to fail once with a 39 ns ``scan_en`` budget
   * - P2
     - serious
     - The floorplan check failed on all four trial layouts with nine misses
       each: eight "scan_out[i] is not gated by scan_mode" from the moved
       scan-out gates, and one "scan enable does not reach every scan flop"
       (row S2).
     - ``scan_en`` reaches, with no inversion, the ``SCE`` pins of exactly
       the scan flops and the clock gates and the enable of every scan-out
       gate, and ``scan_mode`` reaches no gate. Release 2.0's flow keeps its
       own rule up to placement, where the gates are still on ``scan_mode``.
     - ``make check-floorplan`` on the four final layouts; unit tests that
       fail with a gate or a scan-out gate left on ``scan_mode``
   * - P3
     - minor
     - The deviation changes ``scan_out`` in capture: all eight read 0, and
       the first unload bit appears only after ``scan_en`` rises, over a new
       path from ``scan_en`` to ``scan_out``. The integration notes still
       said that ``scan_out`` is low whenever ``scan_mode`` is low. No check
       saw which input gates ``scan_out``, and the generator would have
       accepted the scan-out gates split between the two trees.
     - Accepted: the change moves one pin a level instead of 52 or 56, leaves
       no idle buffer and avoids the Metal4 antenna failures of the first
       form. The specification, the interface document and the integration
       notes state the new behaviour, the test sequence raises ``scan_en``
       before the first unload strobe, and the generator stops unless every
       scan-out gate ends on ``scan_en``.
     - ``make scan-sim`` with ``SCAN_OUT_ENABLE=scan_en`` on each final
       netlist (fails on release 2.0's dual-mitigation netlist with
       ``scan_out`` 11111011), and row P2's rule
   * - P4
     - minor
     - The generator's ``scan_en`` nets included the port's own net, ahead
       of the port buffer. With the port buffer's net filled to eight loads
       in a copy of the mitigation start layout, the list joined the subtree
       to ``scan_en`` itself, which changes the port's input load.
     - Nets with a block pin are left out of the nets that a pin may join.
     - the same copy now gives ``join rebuffer1356/A net9660`` (37.5 um)
   * - P5
     - none
     - Roles, polarity and loads in all four levels: the subtree below the
       moved buffer holds all 52 or 56 gates and the 8 scan-out gates and
       nothing else, ``scan_mode`` then reaches only the reset synchronizer's
       multiplexer, no buffer is left without load, every moved pin is
       non-inverted from ``scan_en``, and the joined nets end at 8, 4, 7 and
       7 loads. The distances recompute to the plan's, the lists are
       reproduced byte for byte, and a reach of 10 um stops the base run.
     - No fault.
     - ``make patch-list-check``
   * - P6
     - none
     - The gate latch in each mode change: it holds 1 after the ``scan_en``
       fall until the clock falls, so no glitch comes from it, and a reset in
       scan is applied with both clocks stopped.
     - No fault.
     - the capture fault simulation
   * - P7
     - none
     - Only Metal1 to Metal3, Via1 and Via2 change in the trials, no cell
       moves and no spare is used, and no antenna is broken. The dead wire
       left on a live ``scan_mode`` net is none in base and mitigation, a
       0.48 um Metal3 pad in dual-base and a 75.3 um branch reaching Metal4
       in dual-mitigation, kept because it climbs above the patch's layers.
     - As planned. Cutting that branch would change Via3, which is frozen.
     - sign-off ``frozen`` and ``antenna`` of each patched level

Core reset at the memory pins of release 2.2
--------------------------------------------

A core reset that fell while a bus write to the parameter or window memory
was on the macro pins cleared ``request_valid``, ``processing``, the bus
stages, the fetch position and the lanes' window read at once, and the
macros' enables and address moved in the middle of the write cycle (row K1).
Release 2.2 gives those registers a synchronous clear from the reset
synchronizer and lays every level out again from the RTL. The first form of
the change was read against the requirements, the plan and the RTL, and
traced in simulation: bus writes and reads to both memories with the reset
in every phase, resets during a frame (parameter fetches, window reads,
processing start beside a bus access), release and the first access after
it, power-up with ``rst_n`` low, scan shift and capture, the constraints and
the crossing entry, and the split of the sequencer's registers into their
own blocks, whose next-state logic is unchanged. It gave rows K2 to K4. Row
K5 came from reading the new layouts' flow, row K6 from the requirement that
each reset alone is specified. Row K4 was mended in release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - K1
     - serious
     - A bus write to the parameter memory is on the pins (``A_MEN``, ``A_WEN``
       high, ``A_ADDR`` its row) and ``rst_n`` falls before the next ``clk``
       edge. ``request_valid``, ``processing``, ``bus_stage`` and the fetch
       position clear at once, so ``A_MEN``, ``A_WEN`` and ``A_ADDR`` move up
       to 9.9 ns into the cycle. A macro that latches the enables still high
       and an address half moved writes the bus data into another row, row 0
       of set 0 among them. The window memory does the same through
       ``window_read`` and ``lane_window_row``.
     - Every register whose output reaches a pin of the two memories takes a
       synchronous clear from ``u_reset_sync``, two plain stages behind the
       synchronizer's output, so it clears at the third ``clk`` edge after
       ``rst_n`` falls and every memory input changes only after a rising
       ``clk`` edge (specification, section Clocks and resets).
     - ``make memory-reset`` on the RTL and the final netlist of every level;
       ``make memory-reset-unfixed``, which fails on the RTL before the change
       with pin changes off a ``clk`` edge in every reset from 0.1 to 9.9 ns
       after the write edge
   * - K2
     - minor
     - The first form drove the registers' asynchronous resets with
       ``stage2 | clocked_stage2``. When no ``clk`` edge falls while
       ``rst_n`` is low (``clk`` stopped across the reset, or a pulse shorter
       than a period), both inputs switch at one edge. In the routed base
       layout the falling input reaches the OR gate 0.15 to 0.17 ns before
       the rising one at the slow corner, a runt pulse on the reset of 13
       registers. With ``clk`` stopped the registers were also never cleared.
     - A synchronous clear from one register (``clocked_stage2``), which
       cannot pulse short.
     - the memory reset simulation's stopped-clock and short-pulse resets and
       its count of ``memory_rst_n`` pulses on the RTL, which fails on the
       first form with 80 resets that give no pulse
   * - K3
     - minor
     - In the first form the path from the clocked reset through the
       registers' clear arcs to the memory pins was untimed, since the timer
       leaves clear arcs out by default. With them in, it met by 2.485 ns at
       the slow corner, but a later change could break it unseen.
     - The synchronous clear makes it an ordinary register-to-register path,
       timed for setup and hold in every mode and corner.
     - sign-off ``slack``
   * - K4
     - serious
     - Between the fall of ``rst_n`` and the clearing edge the registers at the
       memory pins, and the request fields that choose what the pins carry,
       sample logic of registers that ``rst_n`` has already cleared. Two of
       them that sample one such net at the first edge can take different
       values (wire delays, a latch's setup against a flip-flop's). When
       ``request_valid`` takes the bridge's ``start`` from before the fall
       and ``u_request_gate`` the cleared one, ``request_valid`` rises with
       the request fields of an earlier write that was refused during
       processing, and a memory writes that word.
     - No register behind ``start`` or ``response_valid`` clears between
       ``clk`` edges. The request synchronizer has no reset, and ``armed``,
       ``serving``, ``acknowledge`` and ``memory_waiting`` take the
       synchronous clear, so ``request_valid`` and the request fields always
       load from one level of ``start``. The registers that still sample
       cleared logic at the first edge are ``processing`` (``run``, ``busy``,
       the stored frame, ``issue_enable`` and the idle flags of issue and the
       map), the fetch position (the same start and ``set_load``) and
       ``window_read`` (issue). They select reads, or whether the access of
       the transfer that raised ``request_valid`` reaches its macro, so a
       disagreement among them can let that transfer write its own word and
       no other (interface document, Resets).
     - ``make reset-skew`` at every level, which delays one sampler of
       ``start`` by 0.3 ns and fails on release 2.2's RTL with 12 refused
       words written; ``make memory-reset``
   * - K5
     - minor
     - Laid out from the RTL, the scan stitching would have put the eight
       scan-out gates back on ``scan_mode``, since release 2.1 had moved them
       by its patch and the stitching script still named ``scan_mode``. The
       floorplan check and the scan shift simulation with ``scan_en`` would
       have failed at every level.
     - The stitching connects the scan-out gates to ``scan_en``, and the
       floorplan check holds placed layouts to the routed layouts' rule.
     - ``make check-floorplan`` in CI on the placed layouts and in sign-off on
       the final ones; ``make scan-sim`` with ``SCAN_OUT_ENABLE=scan_en``
   * - K6
     - minor
     - The bank macros have the same structure: ingest, lane and map
       registers that ``rst_n`` clears at once drive their pins, so the
       interface document's "Bank and memory contents are kept" was untrue
       of the banks.
     - The interface document (Resets) says that bank words are not kept
       across a core reset. Every frame writes each bank word before it is
       read, so no frame sees one.
     - bench run ``core_reset`` (a full frame after a reset in the middle of
       ingest, of the first range pass and of the map)
