Radar cube engine interface
===========================

This document gives what is seen at the ports and registers of the radar cube
engine (``rce``), and the outcome wherever two requests meet on one address or
resource. Numbers and formats of the data path are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     -
     - south
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - async
     - south
     - core reset, active low, at least 50 ns
   * - ``adc_valid``
     - in
     - ``clk``
     - west
     - a sample is on ``adc_data``
   * - ``adc_data[31:0]``
     - in
     - ``clk``
     - west
     - I in [31:16], Q in [15:0]
   * - ``adc_channel[1:0]``
     - in
     - ``clk``
     - west
     - receive channel of the sample
   * - ``adc_chirp_start``
     - in
     - ``clk``
     - west
     - first sample of a chirp
   * - ``adc_frame_start``
     - in
     - ``clk``
     - west
     - first sample of a frame
   * - ``map_valid``
     - out
     - ``clk``
     - east
     - a beat is on ``map_data``
   * - ``map_ready``
     - in
     - ``clk``
     - east
     - the receiver takes the beat
   * - ``map_data[31:0]``
     - out
     - ``clk``
     - east
     - lane 0 magnitude in [15:0], lane 1 in [31:16]
   * - ``map_last``
     - out
     - ``clk``
     - east
     - last beat of the frame
   * - ``hclk``
     - in
     -
     - south
     - AHB-Lite clock, 80 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - south
     - bus reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - south
     - interrupt, level, active high
   * - ``scan_mode``
     - in
     - static
     - south
     - test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - ``clk``, ``hclk``
     - south
     - scan shift: clock gates open, SRAM enables held low, chains on
       ``scan_out``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk`` (0 to 6), ``hclk`` (7)
     - south
     - scan chains; ``scan_out`` is low unless ``scan_en`` is high

ADC stream
----------

A sample is taken on every rising ``clk`` edge with ``adc_valid`` high. There
is no ready, so a sample the engine cannot take is dropped, and the
specification's ingest table says which event, if any, is raised. While the
``clk`` domain is in reset no sample is taken. It leaves reset through the
two-flop synchronizer, so samples at the first and second rising ``clk`` edges
after ``rst_n`` rises are dropped, and the sample at the third edge is the
first that can be taken.

Map stream
----------

``map_valid``, ``map_data`` and ``map_last`` come straight from flip-flops and
hold their values until a rising edge with ``map_ready`` high takes the beat.
``map_ready`` may be high without a beat, and may stay low for any time. With
the standard program a frame gives 4,096 beats in the magnitude pass's issue
order. Beat ``n`` (from 0) is written as ``n = 256c + 32q + 2g + k`` with ``c``
from 0 to 15, ``q`` from 0 to 7, ``g`` from 0 to 15 and ``k`` from 0 to 1. It
carries the two samples at ``a[12:9] = c``, ``a[8] = k``, ``a[7:5] = q`` and
``a[3:0] = g``, lane 0 at ``a[4] = 0`` in [15:0] and lane 1 at ``a[4] = 1`` in
[31:16]. In bin numbers:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - channel
     - ``q >> 1``
   * - Doppler bin
     - ``(c >> 2) + 4 * (c mod 4) + 16k``
   * - range bin, lane 0
     - ``16 * (g mod 4) + 4 * (g >> 2) + 2 * (q mod 2)``
   * - range bin, lane 1
     - the lane 0 bin plus 1

A core reset during the map ends the stream at once: ``map_valid`` falls with
``rst_n`` and no ``map_last`` is sent. The receiver sees a short map and must
take the frame as lost. The next frame's map starts with its beat 0.

AHB-Lite slave
--------------

The slave takes single 32-bit transfers. ``NONSEQ`` and ``SEQ`` are treated
alike, ``IDLE`` and ``BUSY`` get an OKAY response with no wait and no action. A
transfer is taken in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high. Every register and memory word is 32 bits, and ``hsize``
other than word, ``haddr[1:0]`` not zero, or an address outside the map below,
gets an ERROR response (two cycles, ``hreadyout`` low then high, ``hresp``
high in both).

Interrupt status and enable are held in the ``hclk`` domain and answer with no
wait state. Every other address lies in the ``clk`` domain, and the slave
holds ``hreadyout`` low until the bridge's acknowledge returns, which takes a
few cycles of each clock. This is 6 or 7 ``hclk`` cycles with ``hreadyout``
low for a register. When its address phase comes soon after the last cycle of
another transfer to the ``clk`` domain, it is 8 to 10 in that cycle, 7 to 9
one cycle later and 6 to 8 two cycles later after one answered OKAY, and 7 to
9 in that cycle and 6 to 8 one cycle later after one answered ERROR. The
memories take more.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``CTRL``
     - read/write
     - [0] ``RUN``: process stored frames
   * - 0x0004
     - ``STATUS``
     - read
     - [0] ``BUSY``: a frame is complete, stored or processed, [1]
       ``INGEST``: a frame is being received, [2] ``PROCESSING``: from the
       first fetch of a parameter set to the end of the frame, [3]
       ``WAITING``: a stored frame waits for ``RUN``, [7:4] the set of the
       pass under way, kept after processing ends (0 after a core reset)
   * - 0x0008
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - [0] frame done, [1] overrun, [2] format error, [3] parameter error
   * - 0x000C
     - ``IRQ_ENABLE``
     - read/write
     - same bits as ``IRQ_STATUS``
   * - 0x0010
     - ``FRAME_COUNT``
     - read
     - [15:0] frames done since the core reset
   * - 0x0014
     - ``ERROR_INFO``
     - read
     - [3:0] set of the last parameter error, [5:4] its rule (1 to 3), [8]
       short frame, [9] chirp start, [10] channel overflow (cause of the last
       format error)
   * - 0x0018
     - ``PEAK``
     - read
     - [15:0] largest magnitude of the frame
   * - 0x001C
     - ``PEAK_LOCATION``
     - read
     - [5:0] range bin, [12:8] Doppler bin, [17:16] channel
   * - 0x0020
     - ``SUM``
     - read
     - sum of all magnitudes of the frame
   * - 0x0024
     - ``CYCLES``
     - read
     - cycles from the start of processing to frame done, of the last frame
       done. A parameter error leaves it unchanged.
   * - 0x0028
     - ``ID``
     - read
     - [1:0] lane count, [4] mitigation revision
   * - 0x0040 to 0x004C
     - mitigation
     - read/write
     - in ``mitigation``: ``MIT_CTRL`` at 0x0040 ([0] ``ENABLE``),
       ``MIT_THRESHOLD`` at 0x0044 ([7:0]), ``MIT_COUNT`` at 0x0048 (read,
       [13:0]), 0x004C reads zero, as the mitigation document gives them.
       Reserved in ``base``: read as zero, writes ignored
   * - 0x0100 to 0x017C
     - ``HISTOGRAM``
     - read
     - bin ``n`` at 0x0100 + 4n, [15:0] count
   * - 0x1000 to 0x11FC
     - parameter memory
     - read/write outside processing
     - word ``w`` of set ``s``: bits [31:0] at 0x1000 + 32s + 8w, bits [63:32]
       4 bytes above
   * - 0x2000 to 0x23FC
     - window memory
     - read/write outside processing
     - word ``n`` at 0x2000 + 4n

Other addresses from 0x0000 to 0x00FF read as zero and ignore writes. Bits
that the table does not list read as zero. Writes to read-only registers are
ignored with an OKAY response. Registers reset to zero with their domain's
reset, and the statistics with the core reset.

``STATUS.BUSY`` is set from the cycle after a frame's last sample is accepted,
while the frame's last write is still under way, and a frame start from then
on is an overrun. Until the frame is stored, ``STATUS`` reads ``BUSY`` 1 and
``INGEST``, ``PROCESSING`` and ``WAITING`` 0. This lasts two ``clk`` cycles in
``base``. In ``mitigation`` it lasts at least three, and longer until the last
zero write has been made. Once the frame is stored, ``PROCESSING`` rises if
``CTRL.RUN`` is set and ``WAITING`` if it is clear. ``BUSY`` clears when
processing of the frame ends. A read takes every ``STATUS`` bit from one
``clk`` cycle.

The interrupt line ``irq`` is a register that takes the OR of the enabled
status bits as each ``hclk`` edge updates them. A write of 1 clears a status
bit, so ``irq`` falls in the cycle after the clearing write's data phase. An
event in the same cycle as the clearing write sets the bit again. A read of
``IRQ_STATUS`` or ``IRQ_ENABLE`` returns the register as updated at the edge
that ends its address phase.

Each event kind crosses from the ``clk`` domain to ``hclk`` as a toggle that
changes once per event. Events of one kind are raised at least two ``clk``
cycles apart, so every toggle level lasts at least two ``clk`` periods. Two
``clk`` periods must exceed one ``hclk`` period plus the setup and hold window
of the synchronizer's first stage. At 10 ns and 12.5 ns this leaves 7.5 ns,
so some ``hclk`` edge samples every toggle level at least 3.75 ns from both of
its changes. Causes of one kind can meet in adjacent ``clk`` cycles only as
the table below gives, and the second then merges with the first (see Where
requests meet).

.. list-table::
   :header-rows: 1

   * - event
     - causes in adjacent ``clk`` cycles
   * - frame done, parameter error
     - never. Each ends the processing of a frame, and processing cannot end
       in two adjacent cycles.
   * - overrun
     - ``adc_frame_start`` on samples at two adjacent ``clk`` edges while
       ``STATUS.BUSY`` is set
   * - format error
     - a format error on samples at two adjacent ``clk`` edges, for example a
       frame start that cuts a frame short followed by ``adc_chirp_start`` on
       the next sample. The frame that the first sample started is then
       dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bus access to the parameter or window memory while a frame is
       processed (``STATUS.PROCESSING``)
     - ERROR, memory unchanged
   * - bus access to the parameter or window memory while a stored frame
       waits for ``CTRL.RUN`` (``STATUS.WAITING``)
     - performed as when idle. The frame is processed with the memory
       contents at its start.
   * - bus access to the parameter or window memory in the ``clk`` cycle in
       which processing starts (the cycle in which the frame is stored with
       ``RUN`` set, or the first cycle with ``RUN`` set while a frame waits)
     - the bus wins. The ``clk`` half decides on the processing state
       registered before that cycle, so the access completes and a write is
       seen by the frame. An access one cycle later gets ERROR.
   * - ``CTRL.RUN`` cleared during processing
     - the frame in processing completes; the next stored frame waits
   * - frame start while the engine is busy (``STATUS.BUSY``)
     - overrun, the frame is dropped whole
   * - frame start at the rising ``clk`` edge after the one that takes the
       last beat, in a program whose last set is its magnitude pass
     - accepted. At the edge that takes the last beat and before, overrun.
   * - two events of one kind before the status is cleared
     - the bit stays set once; nothing counts them
   * - two events of one kind in adjacent ``clk`` cycles
     - they merge into one event, which sets the bit once. ``ERROR_INFO``
       gives the cause of the later format error.
   * - event and clearing write in one ``hclk`` cycle
     - the bit stays set
   * - event raised in the ``clk`` domain up to four ``hclk`` cycles before a
       clearing write
     - it may still be crossing, and then sets the bit after the write
   * - ``map_ready`` low
     - issue stalls at the next magnitude butterfly once the buffer's credits
       run out; nothing is lost
   * - write-back and a read of one bank address in one cycle
     - cannot happen: the scoreboard stalls the read

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n`` alone
     - the ``clk`` domain clears: ingest waits for a frame start, a frame in
       processing is lost, ``map_valid`` falls, statistics and ``FRAME_COUNT``
       clear. The parameter and window memories keep their words. Bank words
       are not kept, since a reset in the middle of ingest or processing can
       change them, and every frame writes each bank word before it is read.
       The ``hclk`` side sets a flag two or three ``hclk`` edges after
       ``rst_n`` falls, through a two-flop synchronizer, and while it is set
       every transfer to the ``clk`` domain, including one already waiting,
       gets ERROR. The ``clk`` half of the bridge goes on serving until the
       third ``clk`` edge after ``rst_n`` falls (with ``clk`` stopped, after
       it restarts), so a write to the parameter or window memory that was
       under way may have written its own word, even though it is answered
       with ERROR. A write refused earlier is never made, and no other word of
       either memory changes. A transfer whose acknowledge arrived before the flag is set
       completes with OKAY and the data from before the reset. Interrupt
       registers are kept and answer as usual. The flag clears one ``clk`` and
       four ``hclk`` edges after the ``clk`` domain leaves reset (about 55 to
       80 ns after ``rst_n`` rises). The reset raises no event of its own. An
       event whose crossing was under way may be lost, and so may one raised
       before the flag has cleared.
   * - ``hresetn`` alone
     - the ``hclk`` domain clears: ``hreadyout`` is high, ``hresp`` low, ``irq``
       low, ``IRQ_STATUS`` and ``IRQ_ENABLE`` zero. A transfer whose request
       was raised before the reset completes in the ``clk`` domain (a write
       takes effect) and its response is lost. A transfer is taken in the
       first ``hclk`` cycle after ``hresetn`` rises. If it goes to the ``clk``
       domain it waits at least three ``hclk`` cycles, and more until the
       handshake left over from before the reset has closed, so a response
       from before the reset is never taken for it. The reset can be as short
       as one ``hclk`` edge. An event raised during the reset, or shortly
       before it and still crossing, may be lost or may set its status bit
       after the reset. The reset raises no event of its own. A request counts as raised once the
       ``clk`` half's synchronizer has seen it. One that the reset cuts before
       then is dropped by the ``clk`` half without an acknowledge.
   * - both
     - both domains clear as above
