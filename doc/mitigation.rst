Interference mitigation
=======================

In the ``mitigation`` revision the unit ``rce_mitigation`` sees every sample
that the ingest writes. For each receive channel it keeps a running mean of
sample magnitude over the current chirp, flags a sample whose magnitude
exceeds a programmable multiple of that mean, and zeroes the flagged sample
together with up to four neighbours on each side within its channel and
chirp. The flagged sample and the neighbours that follow it are written as
zero by the ingest as they arrive. The neighbours before it are already in the
banks and are zeroed by extra writes on bank port B, which is idle during
ingest. No sample is held back, so the last samples of a frame are in the
banks a fixed two cycles after they are accepted, and the frame is stored
once the last of the extra writes has been made. The ``base`` revision leaves
the unit out.

Function
--------

The magnitude ``m`` of a sample is that of the specification's arithmetic,
``hi + (lo >> 2) + (lo >> 3)``, taken of the sample as it arrives. The range
index ``r`` of a sample is its count within its channel and chirp (the range
field of its address), and ``T`` is the threshold in ``MIT_THRESHOLD``, an
unsigned Q4.4 number, so the multiple is ``T / 16``.

Running limit
~~~~~~~~~~~~~

The unit keeps for each channel a limit ``L``, the threshold multiple of the
running mean, in magnitude units. It averages the product ``p = (T * m) >> 4``
of each sample rather than the magnitude, which puts the multiply ahead of the
update loop instead of inside it.

.. code-block:: text

   r = 0                 L = p
   r >= 1, not flagged   L = L + ((p - L + 2**(s - 1)) >> s)
   flagged               L unchanged

The shift ``s`` is 1 for ``r = 1``, 2 for ``r = 2`` and ``r = 3``, and 3 from
``r = 4`` on. Over the first four samples of a chirp this comes close to a
plain average of them, and from then on it is an exponential average with
weight 1/8, rounded half up. ``L`` always lies between the smallest and the
largest ``p`` that formed it.

Flags
~~~~~

A sample is flagged when all of the following hold:

* ``MIT_CTRL.ENABLE`` was set when its frame started,
* ``r`` is 4 or more,
* ``m > L``, with ``L`` as it stands before this sample.

The first four samples of a channel in each chirp are never flagged, because
they set up the mean. A flagged sample leaves the limit unchanged, so a burst
of interference does not raise the limit that it is judged against.

Zeroing and count
~~~~~~~~~~~~~~~~~

A flagged sample is written as zero. The next four samples of its channel in
the same chirp are written as zero as they arrive, and a flag among them
restarts the four. Of the four samples before it (``r - 1`` to ``r - 4``),
those that exist in the chirp and are not zero already are zeroed by port B
writes. The zeroed samples of a channel in a chirp are therefore exactly those
within four range indices of a flagged sample. Zeroing never crosses into
another channel or chirp. The order in which the channels are interleaved does
not change which samples are zeroed.

``MIT_COUNT`` counts the zeroed samples of the frame, each once, whether it
was flagged, followed a flag or was zeroed through port B.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - magnitude ``m``
     - 16-bit unsigned, at most 45,056
   * - threshold ``T``
     - 8-bit unsigned Q4.4, 0 to 15.9375
   * - product ``p``
     - 20-bit unsigned, ``(T * m) >> 4``
   * - limit ``L``, one per channel
     - 20-bit unsigned
   * - ``p - L + 2**(s - 1)``
     - 21-bit two's complement
   * - distance from the last flag, one per channel
     - 4-bit, 1 to 9 (9 for five or more)
   * - count
     - 14-bit unsigned, 0 to 8,192

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0040
     - ``MIT_CTRL``
     - read/write
     - [0] ``ENABLE``: flag and zero samples
   * - 0x0044
     - ``MIT_THRESHOLD``
     - read/write
     - [7:0] ``THRESHOLD``: the multiple of the running mean, unsigned Q4.4
   * - 0x0048
     - ``MIT_COUNT``
     - read
     - [13:0] zeroed samples of the current or last frame
   * - 0x004C
     -
     -
     - reserved, reads as zero

``ENABLE`` and ``THRESHOLD`` are taken when a frame start is accepted and
apply to that whole frame, so a write during ingest takes effect at the next
frame. ``MIT_COUNT`` clears when a frame start is accepted and counts during
ingest. For a frame that the ingest discards, it counts the zeroed samples
among those accepted, including the queued port B writes. Because a frame
start is accepted only while the engine is idle, the count of a frame can be
read during and after its processing. All three reset to zero with the core
reset. In ``base`` they read as zero and ignore writes, and ``ID[4]`` tells
the revisions apart.

A threshold of zero flags every nonzero sample from ``r = 4`` on, so a frame
without zero samples is zeroed completely. A threshold below 1.0 (``0x10``)
flags a large share of plain noise.

Unit ports and timing
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``enable``, ``threshold[7:0]``
     - in
     - ``MIT_CTRL.ENABLE`` and ``MIT_THRESHOLD`` from the register block
   * - ``sample_valid``
     - in
     - the ingest accepts a sample in this cycle
   * - ``sample_frame_start``
     - in
     - the accepted sample starts a frame
   * - ``sample_address[12:0]``
     - in
     - its address ``{chirp, channel, range}``
   * - ``sample_data[31:0]``
     - in
     - its word
   * - ``zero_sample``
     - out
     - the ingest write at the bank pins in this cycle is to be zero
   * - ``zero_write``
     - out
     - a zero write is at the pins of port B of bank ``zero_bank`` in this
       cycle
   * - ``zero_bank[2:0]``, ``zero_row[9:0]``
     - out
     - bank and row of that write
   * - ``pending``
     - out
     - a zero write is queued or at the bank pins
   * - ``zeroed_count[13:0]``
     - out
     - ``MIT_COUNT``

All outputs come from flip-flops, apart from ``pending``, which is the OR of
two flip-flop outputs. The unit has two stages. The first forms the magnitude
and the product, the second compares, updates the channel's limit and queues
runs. For a sample accepted in cycle ``t``, ``zero_sample`` is valid in cycle
``t + 2``, and a run that its flag queues can reach port B from cycle ``t + 3``
on.

What the ingest and the banks must do
-------------------------------------

1. The ingest presents every sample it accepts to the unit in the cycle of
   acceptance, with the frame start marked on the first sample of a frame.
   Samples that it drops or rejects are not presented.
2. The port A write of a sample accepted in cycle ``t`` is at the bank pins in
   cycle ``t + 2``, one cycle later than in ``base``, and its data are zero
   when ``zero_sample`` is high in that cycle. The crossbar forces the ingest
   input of the port A write multiplexer to zero.
3. A frame is stored in the cycle after the first cycle, from that of its last
   port A write on, in which ``pending`` is low. From the cycle after its
   last sample is accepted until then, the frame counts as busy, so a frame
   start in that time is an overrun. ``STATUS`` reads ``BUSY`` in that time,
   with ``INGEST``, ``PROCESSING`` and ``WAITING`` clear.
4. Bank ``zero_bank`` gets ``zero_enable`` from ``zero_write`` and its port B
   row from ``zero_row``, which the crossbar selects in place of the read
   row. The macro then sees ``B_MEN`` and ``B_WEN`` high, ``B_REN`` low, all
   mask bits set and zero data, and the bank output register is not loaded.
   Port B reads only during processing, so the two never meet. A zero write
   always targets a sample whose port A write reached the banks at least two
   cycles before, so no cycle accesses one address on both ports.
5. The register block holds ``MIT_CTRL`` and ``MIT_THRESHOLD`` and reads
   ``MIT_COUNT`` from ``zeroed_count``.

Queue
-----

Each flag that has preceding samples to zero queues one run, the address of
the flagged sample and the number ``k`` (1 to 4) of samples before it. The
queue issues one write per cycle, oldest run first, from ``r - 1`` down to
``r - k``. Nothing waits for it but the end of a frame, so the ADC stream,
which has no ready, is never stalled.

The number of writes in the queue is bounded as follows. For each channel,
let ``c`` be the number of its samples since the last zeroed one in the
chirp, at most four, which is what a flag of that channel would queue. An
arriving sample adds at most one to the sum of the four ``c`` and the queued
writes. An unzeroed sample raises its own ``c`` by at most one, a flag moves
its ``c`` into the queue and clears it, and a following sample changes
nothing. While the queue is not empty one write leaves it in every cycle, so
the sum cannot grow. It is at most 16 when the queue starts to fill, and
because the four flags that could bring it there fall in four different
cycles, three writes leave in between. At most 13 writes wait at a time.

An exhaustive search of every reachable queue, on an abstraction that also
lets any sample restart its chirp, finds at most four runs and 13 writes. The
worst case is four channels that flag their last sample of a chirp in four
consecutive cycles. The queue therefore holds four runs. When the last sample
of a frame has been queued at most 13 writes remain, so ``pending`` falls at
most 14 cycles after the frame's last port A write.

Frame start, discard and reset
------------------------------

Each channel starts afresh at its range 0 sample, so nothing of one chirp or
frame reaches the next. A frame start empties the queue when it reaches the
second stage, and no zero write is issued in that cycle, so no zero write of
an earlier frame can reach the banks once the new frame's first port A write
has been made. A frame that the ingest discards needs no signal of its own.
Its queued writes go on into its own samples, which are never processed,
until the next frame start empties the queue. A core reset empties the queue
and clears ``MIT_COUNT`` and the stored settings.
