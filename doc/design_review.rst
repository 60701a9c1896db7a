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
