Radar cube engine specification
===============================

The radar cube engine (``rce``) turns one frame of ADC samples into a
range-Doppler magnitude map. A frame holds 64 range bins by 32 chirps by 4
receive channels of complex samples, 16-bit I and Q in two's complement. The
engine stores the frame in eight two-port SRAM banks, runs a programmable
sequence of in-place FFT passes on it, and streams the magnitudes of the last
pass out of the east edge while statistics are gathered. The standard program
runs three radix-4 range passes and a radix-4, radix-4, radix-2 Doppler
sequence, and the last pass forms the magnitudes.

The engine is one flat level in IHP SG13G2, built in two revisions from the
same RTL: ``base``, and ``mitigation``, which adds interference mitigation on
the ingest path. The core clock ``clk`` runs at 100 MHz and the AHB-Lite clock
``hclk`` at 80 MHz, asynchronous to it. This document describes release 2.3.

Data flow
---------

Samples arrive on the ADC stream at up to one per ``clk`` cycle and are
written through the address swizzle into the banks (port A). Once the frame's
last sample is written and processing is enabled, the sequencer reads the
parameter sets from the parameter memory one after the other. For each set,
the read and write address generators walk a four-deep loop nest. Each
butterfly is issued once the scoreboard shows no pending write to any of its
legs. The lanes read the legs (port B), apply the window, form the butterfly
outputs one per cycle, multiply them by their twiddle factors, scale them and
write them back in place (port A). On the magnitude pass the lanes compute
magnitudes instead of writing back, and the map buffer sends them as beats of
two to the ``map_`` port while the statistics unit follows the same values.

The bus side reads and writes the parameter and window memories, the control
and status registers and the statistics through a request and acknowledge
bridge between ``hclk`` and ``clk``.

Cube layout
-----------

A sample has the 13-bit address ``a = {chirp[4:0], channel[1:0], range[5:0]}``.
Its bank and row are

.. code-block:: text

   bank = a[2:0] ^ a[5:3] ^ a[8:6] ^ a[11:9] ^ {2'b00, a[12]}
   row  = a[12:3]

The map is one-to-one. Two addresses that differ in exactly one bit always lie
in different banks, which is what keeps the two lanes and the legs of a
butterfly apart. Each bank word holds one sample, I in bits [31:16] and Q in
bits [15:0].

Arithmetic
----------

All arithmetic is two's complement and bit-exact with the reference model.
``sat16(x)`` clamps to [-32768, 32767]. ``>>`` is an arithmetic shift, which
rounds toward minus infinity, so every rounding below is round half up.

Window
   On a pass with ``WINDOW_EN`` set, each leg is multiplied by the window
   coefficient ``w`` of its FFT position ``p`` (see the parameter sets). The
   coefficient is a signed Q1.15 value. For I and Q alike the result is
   ``sat16((x * w + 2**14) >> 15)``. The window memory holds two coefficients
   per word. Coefficient ``n`` lies in word ``n >> 1``, in bits [15:0] for even
   ``n`` and [31:16] for odd ``n``.

Butterfly
   The legs ``x0`` to ``x3`` are the samples at the leg addresses in leg order.
   A radix-4 butterfly in decimation in frequency gives

   .. code-block:: text

      y0 = x0 + x1 + x2 + x3
      y1 = x0 - j*x1 - x2 + j*x3
      y2 = x0 - x1 + x2 - x3
      y3 = x0 + j*x1 - x2 - j*x3

   and a radix-2 butterfly ``y0 = x0 + x1`` and ``y1 = x0 - x1``. Here
   ``j*(r + j*i) = -i + j*r``. The sums are exact (18 bits). With
   ``BUTTERFLY_EN`` clear, ``y_k = x_k``. Output ``y_k`` is written to the
   address of leg ``k``.

Twiddle
   Output ``y_k`` is multiplied by ``W = C[e] - j*S[e]`` with the exponent
   ``e = ((k * t) << TWIDDLE_SHIFT) mod 64``, where ``t`` is the butterfly's
   index within its span (see the parameter sets). The table holds
   ``C[e] = round(32768 * cos(2*pi*e/64))`` and
   ``S[e] = round(32768 * sin(2*pi*e/64))`` as 17-bit signed values, with
   halves rounded away from zero, so ``C[0] = 32768`` is exact. With
   ``TWIDDLE_EN`` clear, ``e = 0``. The products are exact:

   .. code-block:: text

      zr = yr * C[e] + yi * S[e]
      zi = yi * C[e] - yr * S[e]

Scaling
   Each component becomes ``sat16((z + 2**(14 + SCALE)) >> (15 + SCALE))``
   with ``SCALE`` from 0 to 3. With a unit twiddle this is ``y / 2**SCALE``
   rounded half up and saturated. The result is written back, or goes to the
   magnitude on a magnitude pass.

Magnitude
   For a scaled output with components ``r`` and ``i``, let ``hi`` and ``lo``
   be the larger and the smaller of ``|r|`` and ``|i|``. The magnitude is the
   16-bit unsigned value ``hi + (lo >> 2) + (lo >> 3)``. It cannot exceed
   45,056, so it is never saturated.

Parameter sets
--------------

The parameter memory holds sixteen sets of four 64-bit words. Set ``s`` takes
words ``4s`` to ``4s + 3``. Word 3 is reserved and reads back as written.

.. list-table:: Word 0 of a set
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - ``BASE``
     - address of the first leg 0 of lane 0
   * - 19:16
     - ``LANE_BIT``
     - lane 1 works at lane 0's address plus ``2**LANE_BIT``
   * - 23:20
     - ``FFT_SHIFT``
     - lowest address bit of the FFT position (0 for range, 8 for Doppler)
   * - 26:24
     - ``FFT_LOG2``
     - log2 of the FFT length (6 for range, 5 for Doppler)
   * - 30:28
     - ``SPAN_LOG2``
     - log2 of the butterfly span ``S``, 0 to 4 (5 to 7 act as 4)
   * - 34:32
     - ``TWIDDLE_SHIFT``
     - twiddle exponent scale
   * - 37:36
     - ``SCALE``
     - right shift after the twiddle multiply
   * - 40
     - ``WINDOW_EN``
     - apply the window to every leg
   * - 41
     - ``BUTTERFLY_EN``
     - form butterflies (clear: pass the legs through)
   * - 42
     - ``TWIDDLE_EN``
     - multiply by twiddle factors (clear: unit twiddle)
   * - 43
     - ``MAGNITUDE_EN``
     - magnitude pass: no write-back, magnitudes to the map and statistics
   * - 44
     - ``LAST``
     - the program ends with this set
   * - 56:48
     - ``WINDOW_BASE``
     - window coefficient of FFT position 0

Words 1 and 2 hold the four loops, loop 0 in bits [31:0] of word 1, loop 1 in
bits [63:32] of word 1, loops 2 and 3 likewise in word 2. Each loop has
``COUNT`` in bits [13:0] and ``STRIDE`` in bits [28:16] of its half. Loop 0 is
the innermost and is the leg loop. All other bits are reserved and should be
written as zero.

For loop indices ``i0`` to ``i3`` the lane 0 address is
``(BASE + i0*STRIDE0 + i1*STRIDE1 + i2*STRIDE2 + i3*STRIDE3) mod 8192`` and the
lane 1 address is that value plus ``2**LANE_BIT``. The FFT position of an
address is ``p = (a >> FFT_SHIFT) mod 2**FFT_LOG2``, its window coefficient is
``WINDOW_BASE + p`` (mod 512) and its span index is
``t = (a >> FFT_SHIFT) mod 2**min(SPAN_LOG2, 4)``. All legs of a butterfly share
``t``, taken from leg 0. Both lanes take their window coefficient and span
index from lane 0's addresses, because the lanes share one window word and one
twiddle value in each cycle. With the standard program the lane bit lies
outside the FFT position of every pass that uses them, so this changes
nothing there.

The sequencer checks each set when it fetches it and stops the frame with a
parameter error on the first rule that fails:

1. ``COUNT0`` is 4 (radix 4) or 2 (radix 2).
2. Every loop with ``COUNT`` above 1 has a ``COUNT`` that is a power of two and
   a ``STRIDE`` that is a nonzero power of two, the address bits that the used
   loops set do not overlap, and ``BASE`` has no bit among the bits that the
   used loops set. A
   loop with ``COUNT`` 1 is unused and its stride is not checked. ``COUNT`` 0
   fails.
3. Bit ``LANE_BIT`` of ``BASE`` is clear and ``LANE_BIT`` lies below 13 and
   outside the address bits that every used loop sets, which are
   ``log2(STRIDE)`` up to ``log2(STRIDE) + log2(COUNT) - 1``.

Rule 3 makes the two lanes use different banks in every cycle. Rules 1 and 2
make the leg bits exactly the two (radix 4) or one (radix 2) address bits that
loop 0 sets, and only loop 0 sets them, so the scoreboard's masked compare
finds exactly the pending writes to the legs of a butterfly. Because no loop
field overlaps another or ``BASE``, the address sum never carries, so no carry
can reach the lane bit. Sets whose
twiddles do not form an FFT are not errors, and the engine runs them as
programmed. ``ERROR_INFO`` reports the number of the rule that failed. When
one set breaks two rules the lower number is reported.

Standard program
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - set
     - pass
     - lane bit
     - loops (count x stride, innermost first)
     - fields
   * - 0
     - range 1, radix 4
     - 6
     - 4x16, 16x1, 64x128
     - FFT 0/6, span 4, shift 0, scale 2, window from 0
   * - 1
     - range 2, radix 4
     - 6
     - 4x4, 4x1, 4x16, 64x128
     - FFT 0/6, span 2, shift 2, scale 2
   * - 2
     - range 3, radix 4
     - 6
     - 4x1, 16x4, 64x128
     - FFT 0/6, span 0, shift 4, scale 2
   * - 3
     - Doppler 1, radix 4
     - 0
     - 4x2048, 8x256, 128x2
     - FFT 8/5, span 3, shift 1, scale 2, window from 64
   * - 4
     - Doppler 2, radix 4
     - 0
     - 4x512, 2x256, 4x2048, 128x2
     - FFT 8/5, span 1, shift 3, scale 2
   * - 5
     - Doppler 3, radix 2, magnitude
     - 4
     - 2x256, 16x1, 8x32, 16x512
     - FFT 8/5, span 0, scale 1, last

Unused loops have count 1 and stride 1. Every set has ``BASE`` 0 and
``BUTTERFLY_EN`` and ``TWIDDLE_EN`` set. Each pass takes 4,096 issue cycles at
two lanes, 24,576 in all.

After the range passes, position ``16r + 4s + t`` of a range FFT holds range
bin ``16t + 4s + r``. After the Doppler passes, chirp position
``8u + 2v + w`` holds Doppler bin ``u + 4v + 16w``. The magnitude pass uses
lane bit 4, so the two magnitudes of a beat are range bins ``k`` and ``k + 1``
of one channel and Doppler bin. The statistics report locations as bin
numbers by these two reversals, which assume the standard pass structure.

Ingest
------

The ingest accepts samples from a frame start up to the 8,192nd sample of that
frame and writes each to bank port A at the address of its chirp, channel and
range count. ``adc_frame_start`` marks the first sample of a frame and also
starts its chirp 0, whatever ``adc_chirp_start`` says on that sample.
``adc_chirp_start`` marks the first sample of every later chirp. A chirp holds
256 samples, 64 of each channel, in any interleaving of the channels.

.. list-table:: Ingest outcomes
   :header-rows: 1

   * - case
     - outcome
   * - frame start, engine idle
     - a new frame starts with this sample
   * - frame start, engine busy (a frame complete, stored or in processing)
     - overrun event; this frame is dropped up to the next frame start
   * - frame start after the 8,192nd sample, before processing of that
       frame has ended
     - overrun event, as above, also while the last write is still under way
   * - frame start before the 8,192nd sample of the current frame
     - format error (short frame); the partial frame is discarded and a new
       frame starts with this sample
   * - chirp start on a sample that does not begin a chirp (frame sample
       count not a multiple of 256)
     - format error (chirp start); the frame is discarded
   * - a sample that begins a chirp without chirp start
     - format error (chirp start only); the frame is discarded
   * - the 65th sample of one channel within a chirp
     - format error (channel overflow); the frame is discarded
   * - samples after the 8,192nd, or outside any frame
     - dropped without an event

A discarded frame leaves the ingest waiting for the next frame start, as after
a core reset. The sample that caused a format error is not written, except for
a frame start that cuts a frame short, which is the first sample of the new
frame. A sample that breaks two rules sets both cause bits. Banks
hold the discarded samples until they are overwritten.

An overrun or format error is never raised in the cycle right after one of
its kind, because the bridge needs each kind's events at least two ``clk``
cycles apart (see Clocks and resets). A second one in that cycle merges with
the first, as the status bit would merge them anyway, and the cause bits
record the later one.

A frame is complete in the cycle after its 8,192nd sample is accepted. From
then on the engine is busy and drops new frames, also while the last write is
still under way, and ``STATUS.BUSY`` reads this busy state. The frame is
stored once its last bank write has completed. Between the two, ``STATUS``
reads ``INGEST``, ``PROCESSING`` and ``WAITING`` as 0, and the interface
document (Register map) gives how long this lasts in each revision. If
``CTRL.RUN`` is set, or as soon as it is set, processing starts. When processing ends the
engine is idle again and a new frame start is accepted.

The bus can read and write the parameter and window memories at any time
except during processing, which runs from the first fetch of a parameter set
to the end of the frame. A frame stored before the memories are loaded, or
while ``RUN`` is cleared to change the program, therefore waits without
locking the memories, and is processed with their contents at its start.

Processing
----------

The sequencer starts at set 0, fetches each set, checks it and runs it. It
stops after the set with ``LAST`` or after set 15. The next set is fetched
while a pass runs, and it starts in the cycle after the last issue of the
previous pass. A pass without a fetched set waits.

Issue is decided once per butterfly. In the cycle that would issue leg 0, the
leg-0 address of each lane is compared, with the leg bits masked, against the
write address of every pending write of both lanes. A match, too few map
credits for the whole butterfly on a magnitude pass, or no fetched set stalls
both lanes in that cycle. Once leg 0 issues, the remaining legs issue in the
following cycles. Every sample takes exactly ``LATENCY`` cycles from its issue
to the cycle in which its write reaches the bank pins, whatever the radix and
the stage enables. ``LATENCY`` is ``LANE_DEPTH + 4``: 14 cycles at two lanes
and 17 at one, below the bound of 20. The scoreboard is a shift register of
``LATENCY`` entries per lane. A pass without write-back makes no valid
entries.

With one lane, the lane takes the lane 0 and lane 1 addresses of a butterfly
pair on alternate cycles (leg 0 of both, then leg 1 of both, and so on) and
holds both butterflies. The bank accesses, the results and the map stream are
the same as with two lanes, one cycle in two.

Processing ends once the last beat of the map has been taken (``map_valid``
and ``map_ready`` high) and the last write-back made, also when a broken set
stops the frame. A frame done event follows, except after a broken set.
``map_last`` marks the last beat of a magnitude pass only when that pass is
the program's last set.

A set that breaks a rule is never run. The passes before it complete and
their samples are written back, then issue stops at the point where the
broken set would have started, the frame is discarded and a parameter error
event follows in place of frame done. The map of such a frame has no
``map_last``.

Frame done and parameter error are registered from the cycle in which
processing ends. That cycle needs the processing state, and ends it at the
same edge, and processing can restart at the earliest one cycle later. So the
end of processing never falls in two adjacent cycles, and neither event can
be raised in two adjacent cycles, as the bridge requires.

The read and write addresses of a pass come from one loop-nest generator. The
write address of every sample is its read address, carried in the scoreboard
entry, because every pass works in place. A second generator would hold the
same values.

Statistics
----------

The statistics unit sees every magnitude of the frame in map order. It keeps
the largest magnitude and its location (the first one in map order on a tie,
lane 0 before lane 1 within a beat), the 32-bit sum of all magnitudes, and a
histogram of 32 bins of 16-bit counts, where a magnitude falls in bin
``m >> 11``. Counts and the sum wrap. All are cleared when processing of a
frame starts and hold their values after it ends.

Map stream
----------

Each beat carries two magnitudes: lane 0 in ``map_data[15:0]`` and lane 1 in
``map_data[31:16]``. Beats follow the magnitude pass's issue order, and the
last beat of the frame carries ``map_last``. The map buffer holds
``MAP_DEPTH`` (32) beats, and issue takes credits for the whole butterfly, so
the buffer never overflows while ``map_ready`` is low.

Clocks and resets
-----------------

The bus bridge relies on ``clk`` being faster than ``hclk`` at all times,
jitter and drift included, so that every ``hclk`` period holds at least one
``clk`` edge. The SoC must keep that order of the two clocks.

Events cross to ``hclk`` as one toggle per kind, through a synchronizer of
three stages, and the ``hclk`` side takes an event at every change that
reaches its last stage. No event kind is raised in two adjacent ``clk``
cycles, so every toggle level lasts at least two ``clk`` periods. Those must
exceed one ``hclk`` period plus the setup and hold window of the first stage.
This bounds the ``hclk`` frequency from below, as the order above bounds it
from above. The interface document (Register map) gives the margin at 100 and
80 MHz.

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through a two-flop reset synchronizer. It must stay low for at least
50 ns. The registers whose outputs reach the pins of the parameter and window
memories (the bridge's ``request_valid``, the sequencer's ``processing``, bus
stages and fetch position, and the window read of the issue unit) must never
clear between two ``clk`` edges, because the memories keep their words
through a core reset and a pin that moves during a write cycle can send the
write to another word. They are cleared synchronously by a second reset from
the synchronizer, two plain stages behind its output, so they clear at the
third ``clk`` edge after ``rst_n`` falls and run again two edges after the
core reset is released, and every input of the two memories changes only
after a rising ``clk`` edge. The bridge's ``start`` loads ``request_valid``
and the request fields at one edge, so no register behind it clears between
edges either. The request synchronizer has no reset, and the handshake state
(``armed``, ``serving``, ``acknowledge``) and the register block's
``memory_waiting`` take the same synchronous clear. The bridge therefore goes
on serving a transfer under way up to the third edge. With ``clk`` stopped
across the reset all of them clear at the third edge after it restarts, and
a write under way when it stopped can be made at one of the first three. The banks keep
the plain core reset, because every frame writes each bank word before it is
read. ``hresetn`` resets the ``hclk`` domain, asserted asynchronously and
released synchronously to ``hclk`` as AMBA defines it, and may be as short
as one ``hclk`` edge. At power-up both clocks must run while their resets are
low, for at least four ``hclk`` cycles before ``hresetn`` rises, because the
bridge's synchronizers on the ``hclk`` side have no reset and take their
value from the ``clk`` domain's reset state. In scan mode every reset
synchronizer is bypassed, so ``rst_n`` reaches every ``clk`` flip-flop
directly. Both resets must then stay high while the chains shift, and the test
program asserts and releases ``rst_n`` with both clocks stopped. The interface document gives what each reset alone
does at the ports.

Clock gating
------------

Registers that load only in some cycles are clocked through a clock gate
instead of holding their value through an enable multiplexer. Every gate is an
instance of ``rce_clock_gate``, which wraps the kit's latch-based gate with a
test enable (``sg13g2_slgcp_1``). The latch takes the enable while the clock
is low, so the gated clock has no glitch as long as the enable settles before
the rising edge at the gate. Each enable is formed from registers of the
gate's own clock domain, and every register behind a gate is clocked by the
gate's clock. The test enable (``SCE``) of every gate is ``scan_en``, so a gate
is open while the chains shift and follows its enable in capture (Scan test).

The RTL freeze is lifted for release 1.3 for this change alone. A gated register loads exactly in the cycles in which it loaded
through its multiplexer before, so no register changes behaviour in the
mission mode, and the testbench is unchanged.

.. list-table:: Clock gates of release 1.3
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
     - flip-flops
   * - ``g_lane[l].u_lane_gate``
     - ``clk``
     - ``processing``
     - the lane
     - 907
   * - ``g_bank[b].u_bank.u_output_gate`` (8)
     - ``clk``
     - ``read_strobe``
     - bank output register
     - 32 each
   * - ``u_stats.u_stage_gate``
     - ``clk``
     - ``processing``
     - beat and pair registers of the statistics
     - 116
   * - ``u_stats.u_total_gate``
     - ``clk``
     - ``processing`` and (``clear`` or ``pair_valid``)
     - peak, peak address, sum and histogram
     - 574
   * - ``u_map.g_entry[e].u_gate`` (31)
     - ``clk``
     - ``beat_valid`` and ``write_pointer`` = e
     - map buffer entry e
     - 32 each
   * - ``u_map.u_beat_gate``
     - ``clk``
     - ``beat_next``
     - beat magnitudes and addresses
     - 58
   * - ``u_map.g_one_lane.u_half_gate``
     - ``clk``
     - ``result_magnitude[0]`` and not ``result_slot``
     - first half of a beat (one lane only)
     - 29
   * - ``u_seq.g_word[w].u_gate`` (3)
     - ``clk``
     - ``fetch_stage[1][2]`` and word w (w = 2 takes words 2 and 3)
     - fields of the fetched parameter set
     - 46, 54, 54
   * - ``u_seq.u_result_gate``
     - ``clk``
     - ``finish`` and not ``error_stop_seen``
     - frame count and cycles
     - 48
   * - ``u_issue.u_config_gate``
     - ``clk``
     - ``set_load``
     - pass settings and the address generator's loop settings
     - 141
   * - ``u_bridge.u_held_gate``
     - ``hclk``
     - ``raise``
     - held write flag, address and write data
     - 43
   * - ``u_bridge.u_request_gate``
     - ``clk``
     - ``start``
     - copy of the held fields
     - 43
   * - ``u_bridge.u_response_gate``
     - ``clk``
     - ``serving`` and ``response_valid``
     - held response
     - 33
   * - ``g_mitigation.u_mitigation.g_channel[c].u_gate`` (4, ``mitigation`` only)
     - ``clk``
     - ``measure_valid`` and channel c
     - limit and distance of channel c
     - 24 each

The base revision has 52 gates in front of 3,394 of its 4,415 flip-flops, and
the mitigation revision 56 in front of 3,490 of 4,727 (counts of the
synthesized netlists). The statistics totals are gated with the conjunction of
both enables rather than by a second gate behind the first, so that no clock
passes two gates.

An asynchronous reset can change an enable at any time while it asserts. The
registers behind such a gate are either cleared by the same reset, or have no
reset and are loaded again before they are read (map buffer entries, beat
registers, fetched set fields, the bridge's held fields, copies and
response), as they were with the multiplexer.

Scan test
---------

The layout flow replaces every flip-flop with a scan flip-flop and stitches
all of them but the spares into eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``hclk``. The RTL leaves ``scan_in`` unread and ties ``scan_out`` low. Two
inputs put the engine in test.

.. list-table:: Test inputs
   :header-rows: 1

   * - input
     - drives
     - when high
   * - ``scan_mode``
     - the reset synchronizer's bypass
     - ``rst_n`` reaches every ``clk`` flip-flop directly
   * - ``scan_en``
     - ``SCE`` of every scan flip-flop and every clock gate, the SRAM enables,
       the ``scan_out`` gates
     - the chains shift and drive ``scan_out``, every clock gate is open,
       and no SRAM is accessed

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - scan flip-flops
     - clock gates
     - SRAMs
   * - mission
     - 0
     - 0
     - load their functional input
     - follow their enables
     - accessed by the engine
   * - shift
     - 1
     - 1
     - shift along the chain
     - open
     - not accessed
   * - capture
     - 1
     - 0
     - load their functional input
     - follow their enables
     - accessed by the engine

In capture each gate follows its functional enable, which is formed from
scan-loaded registers of its own clock. A gated register then loads only where
its enable is set, so a fault in the enable logic shows in the unloaded
response. ``scan_out`` is low in capture as in the mission mode. Release 2.0
and earlier had the test pins of the clock gates and the ``scan_out`` gates on
``scan_mode``, which held every gate open in capture too.

Test sequence
~~~~~~~~~~~~~

``scan_mode`` is high from before the first shift until the last response has
been shifted out. Each pattern is applied in four steps:

1. With ``scan_en`` high, both clocks shift the pattern in and the previous
   response out.
2. ``scan_en`` falls. The fall must reach the ``SCE`` pin of every scan
   flip-flop and every clock gate a setup time before the capture edge,
   because a gate's latch closes on the rising edge of its clock.
3. One clock gives a single capture pulse while the other stays stopped.
   Patterns capture on ``clk`` and on ``hclk`` in turn, so both domains are
   tested.
4. ``scan_en`` rises before the next shift edge.

Capture must not rely on what scan does not control, and the response bits
that depend on it are masked in the compare:

- the SRAM read data, since no chain loads the memories, and
- a register that captures from the other clock's domain, such as the first
  stage of a synchronizer.

The eight bank output gates (``g_bank[b].u_bank.u_output_gate``) clock only
the bank output registers, which load SRAM read data. Those registers are
masked, so a fault on the enables of these gates cannot be observed in
capture.

Revisions
---------

``base`` reserves the mitigation registers, which read as zero and ignore
writes. ``mitigation`` adds a running mean of sample magnitude per channel and
chirp, a programmable threshold multiple, zeroing of each flagged sample and
up to four neighbours on each side, and a per-frame count of zeroed samples.
Preceding neighbours are zeroed by later writes on bank port B, which is idle
during ingest, and a frame is stored only after the last of them.

The revision is chosen when the RTL is read. The define ``RCE_MITIGATION``
sets the package parameter ``MITIGATION``, and every difference between the
revisions follows from it, so ``base`` is built without the unit and with
port B writes tied off. ``design-base.json`` describes ``base`` and
``design-mitigation.json`` the other revision, with the unit's file and the
define.

Size
----

The planned size of each product is the cell count of its synthesis with the
settings of release 1.4, taken by ``make synth-counts`` in run
``synth-counts``. Cells are the instances of the synthesized netlist, the ten
SRAM macros included, and the cell area leaves the macros out. Layout adds
buffers, the clock trees and the spare cells to these counts.

.. list-table::
   :header-rows: 1

   * - product
     - level
     - lanes
     - cells
     - registers
     - clock gates
     - cell area (um2)
   * - one lane
     - ``base``
     - 1
     - 22,900
     - 4,415
     - 52
     - 391,496
   * - one lane
     - ``mitigation``
     - 1
     - 25,555
     - 4,727
     - 56
     - 428,647
   * - two lanes
     - ``dual-base``
     - 2
     - 34,456
     - 5,033
     - 52
     - 526,655
   * - two lanes
     - ``dual-mitigation``
     - 2
     - 37,097
     - 5,345
     - 56
     - 564,490

The first plan asked for about 30,000 cells in the base revision and 32,500
after the final drop, for two lanes, before the first synthesis. The one-lane
product comes 7,100 (base) and 6,945 (mitigation) cells below those figures,
and the two-lane derivative 4,456 and 4,597 cells above them. The one-lane
netlists are byte-identical to those that release 1.4's checkout synthesizes
(``make frozen-netlists``, run ``frozen-1.4``).
