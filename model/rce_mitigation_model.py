"""Samples are given by their 13-bit cube address {chirp, channel, range} and
their 32-bit word (I in [31:16], Q in [15:0]), in the order of the stream."""

from collections import deque, namedtuple

CHANNELS = 4
NEIGHBOURS = 4
LEAD_SAMPLES = 4
QUEUE_DEPTH = 4
LATENCY = 2
FAR = 2 * NEIGHBOURS + 1

Outputs = namedtuple("Outputs", "zero_sample zero_write pending count")


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def magnitude(word):
    real = abs(to_signed16(word >> 16))
    imag = abs(to_signed16(word))
    high = max(real, imag)
    low = min(real, imag)
    return high + (low >> 2) + (low >> 3)


def average_shift(range_index):
    if range_index == 1:
        return 1
    if range_index < LEAD_SAMPLES:
        return 2
    return 3


def scaled_magnitude(threshold, level):
    """Threshold (Q4.4) times the magnitude, in magnitude units, rounded down."""
    return (threshold * level) >> 4


def next_limit(limit, scaled, range_index):
    if range_index == 0:
        return scaled
    shift = average_shift(range_index)
    return limit + ((scaled - limit + (1 << (shift - 1))) >> shift)


class Mitigation:
    """Flags and zeroing in stream order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = False
        self.threshold = 0
        self.limits = [0] * CHANNELS
        self.distances = [FAR] * CHANNELS
        self.count = 0

    def sample(self, address, word, frame_start=False, enable=False, threshold=0):
        """Returns whether the sample is written as zero, and the addresses that
        its flag zeroes through port B, in write order. enable and threshold are
        taken on a frame start only."""
        if frame_start:
            self.enable = bool(enable)
            self.threshold = threshold & 0xFF
            self.count = 0
        channel = (address >> 6) & 3
        range_index = address & 63
        level = magnitude(word)
        limit = self.limits[channel]
        distance = NEIGHBOURS + 1 if range_index == 0 else self.distances[channel]

        flagged = self.enable and range_index >= LEAD_SAMPLES and level > limit
        follower = distance <= NEIGHBOURS
        clean = distance - NEIGHBOURS - 1 if flagged and not follower else 0

        if not flagged:
            self.limits[channel] = next_limit(limit, scaled_magnitude(self.threshold, level), range_index)
        self.distances[channel] = 1 if flagged else min(distance + 1, FAR)

        zero = flagged or follower
        self.count += int(zero) + clean
        return zero, [address - k for k in range(1, clean + 1)]


class ZeroQueue:
    """Runs of preceding neighbours, drained one port B write per cycle."""

    def __init__(self):
        self.runs = deque()
        self.done = 0

    def __len__(self):
        return len(self.runs)

    def writes(self):
        return sum(len(run) for run in self.runs) - self.done

    def clock(self, run=(), flush=False):
        """One cycle. Returns the address whose zero write this cycle issues, or
        None. A frame start flushes the queue and issues nothing."""
        if flush:
            self.runs.clear()
            self.done = 0
            return None
        issued = None
        if self.runs:
            head = self.runs[0]
            issued = head[self.done]
            self.done += 1
            if self.done == len(head):
                self.runs.popleft()
                self.done = 0
        if run:
            self.runs.append(list(run))
        return issued


class MitigationUnit:
    """rce_mitigation cycle by cycle. clock() takes the inputs of one cycle and
    returns the outputs that they give LATENCY cycles later."""

    def __init__(self):
        self.mitigation = Mitigation()
        self.queue = ZeroQueue()
        self.most_runs = 0
        self.most_writes = 0

    def clock(self, sample=None, enable=False, threshold=0):
        """sample is None or (address, word, frame_start)."""
        zero = False
        run = []
        flush = False
        if sample is not None:
            address, word, frame_start = sample
            zero, run = self.mitigation.sample(address, word, frame_start, enable, threshold)
            flush = frame_start
        issued = self.queue.clock(run, flush)
        self.most_runs = max(self.most_runs, len(self.queue))
        self.most_writes = max(self.most_writes, self.queue.writes())
        pending = issued is not None or len(self.queue) > 0
        return Outputs(zero, issued, pending, self.mitigation.count)


def mitigate(samples, enable=True, threshold=0x40):
    """samples: (address, word) of one frame in stream order, the first being
    its frame start. Returns the words left in the banks by address, and
    MIT_COUNT."""
    mitigation = Mitigation()
    written = {}
    for index, (address, word) in enumerate(samples):
        zero, run = mitigation.sample(address, word, index == 0, enable, threshold)
        written[address] = 0 if zero else word
        for target in run:
            written[target] = 0
    return written, mitigation.count
