"""Samples are kept by address, since the bank swizzle is one-to-one and is
not seen at the ports."""

import math

ADDRESS_BITS = 13
SAMPLES = 1 << ADDRESS_BITS
ADDRESS_MASK = SAMPLES - 1
SETS = 16
WINDOW_WORDS = 256
CHIRP_SAMPLES = 256
CHANNEL_SAMPLES = 64

EVENT_FRAME_DONE = 0
EVENT_OVERRUN = 1
EVENT_FORMAT = 2
EVENT_PARAMETER = 3

CAUSE_SHORT_FRAME = 0
CAUSE_CHIRP_START = 1
CAUSE_CHANNEL_OVERFLOW = 2


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_sample(word):
    return to_signed16(word >> 16), to_signed16(word)


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS_TABLE = [round_away(32768 * math.cos(2 * math.pi * e / 64)) for e in range(64)]
SIN_TABLE = [round_away(32768 * math.sin(2 * math.pi * e / 64)) for e in range(64)]


def sample_address(chirp, channel, range_bin):
    return (chirp << 8) | (channel << 6) | range_bin


def bank_of(address):
    bank = (address ^ (address >> 3) ^ (address >> 6) ^ (address >> 9)) & 7
    return bank ^ ((address >> 12) & 1)


def row_of(address):
    return address >> 3


# bin numbers of the standard program

def range_bin(position):
    return 16 * (position & 3) + 4 * ((position >> 2) & 3) + (position >> 4)


def doppler_bin(position):
    return (position >> 3) + 4 * ((position >> 1) & 3) + 16 * (position & 1)


def location_of(address):
    return (range_bin(address & 63)
            | (doppler_bin(address >> 8) << 8)
            | (((address >> 6) & 3) << 16))


def beat_addresses(beat):
    """Lane 0 address of a beat of the standard map stream."""
    block = beat >> 8
    group = (beat >> 5) & 7
    pair = (beat >> 1) & 15
    leg = beat & 1
    return (block << 9) | (leg << 8) | (group << 5) | pair


# parameter sets

class ParameterSet:
    FIELDS = ("base", "lane_bit", "fft_shift", "fft_log2", "span_log2",
              "twiddle_shift", "scale", "window_en", "butterfly_en",
              "twiddle_en", "magnitude_en", "last", "window_base")

    def __init__(self, counts=(1, 1, 1, 1), strides=(1, 1, 1, 1), reserved=0, **fields):
        for name in self.FIELDS:
            setattr(self, name, fields.pop(name, 0))
        if fields:
            raise TypeError("unknown fields %s" % sorted(fields))
        self.counts = list(counts) + [1] * (4 - len(counts))
        self.strides = list(strides) + [1] * (4 - len(strides))
        self.reserved = reserved

    def encode(self):
        word0 = (self.base & 0x1FFF
                 | (self.lane_bit & 0xF) << 16
                 | (self.fft_shift & 0xF) << 20
                 | (self.fft_log2 & 0x7) << 24
                 | (self.span_log2 & 0x7) << 28
                 | (self.twiddle_shift & 0x7) << 32
                 | (self.scale & 0x3) << 36
                 | (self.window_en & 1) << 40
                 | (self.butterfly_en & 1) << 41
                 | (self.twiddle_en & 1) << 42
                 | (self.magnitude_en & 1) << 43
                 | (self.last & 1) << 44
                 | (self.window_base & 0x1FF) << 48)
        loops = [(self.counts[n] & 0x3FFF) | (self.strides[n] & 0x1FFF) << 16 for n in range(4)]
        word1 = loops[0] | loops[1] << 32
        word2 = loops[2] | loops[3] << 32
        return [word0, word1, word2, self.reserved]

    @classmethod
    def decode(cls, words):
        word0, word1, word2, word3 = words
        fields = dict(
            base=word0 & 0x1FFF,
            lane_bit=(word0 >> 16) & 0xF,
            fft_shift=(word0 >> 20) & 0xF,
            fft_log2=(word0 >> 24) & 0x7,
            span_log2=(word0 >> 28) & 0x7,
            twiddle_shift=(word0 >> 32) & 0x7,
            scale=(word0 >> 36) & 0x3,
            window_en=(word0 >> 40) & 1,
            butterfly_en=(word0 >> 41) & 1,
            twiddle_en=(word0 >> 42) & 1,
            magnitude_en=(word0 >> 43) & 1,
            last=(word0 >> 44) & 1,
            window_base=(word0 >> 48) & 0x1FF)
        halves = [word1 & 0xFFFFFFFF, word1 >> 32, word2 & 0xFFFFFFFF, word2 >> 32]
        counts = [half & 0x3FFF for half in halves]
        strides = [(half >> 16) & 0x1FFF for half in halves]
        return cls(counts, strides, word3, **fields)

    def broken_rule(self):
        """Number of the first rule that the set breaks, or 0."""
        if self.counts[0] not in (2, 4):
            return 1
        for count, stride in zip(self.counts, self.strides):
            if count == 0:
                return 2
            if count > 1 and not (is_power_of_two(count) and is_power_of_two(stride)):
                return 2
        used = 0
        for count, stride in zip(self.counts, self.strides):
            if count > 1:
                bits = loop_bits(count, stride)
                if used & bits:
                    return 2
                used |= bits
        if self.base & used:
            return 2
        if self.lane_bit >= ADDRESS_BITS or (self.base >> self.lane_bit) & 1:
            return 3
        if (used >> self.lane_bit) & 1:
            return 3
        return 0

    def butterflies(self):
        """Lane 0 leg addresses of every butterfly, in issue order."""
        for i3 in range(self.counts[3]):
            for i2 in range(self.counts[2]):
                for i1 in range(self.counts[1]):
                    start = (self.base + i1 * self.strides[1] + i2 * self.strides[2]
                             + i3 * self.strides[3])
                    yield [(start + leg * self.strides[0]) & ADDRESS_MASK
                           for leg in range(self.counts[0])]

    def issue_cycles(self, lanes=2):
        return self.counts[0] * self.counts[1] * self.counts[2] * self.counts[3] * (3 - lanes)


def loop_bits(count, stride):
    """Mask of the address bits that a loop sets."""
    low = stride.bit_length() - 1
    return ((1 << (count.bit_length() - 1)) - 1) << low


def is_power_of_two(value):
    return value > 0 and value & (value - 1) == 0


def program_image(sets):
    """Parameter memory as 128 bus words (bus address order)."""
    image = [0] * (SETS * 8)
    for index, parameter_set in enumerate(sets):
        for word, value in enumerate(parameter_set.encode()):
            image[8 * index + 2 * word] = value & 0xFFFFFFFF
            image[8 * index + 2 * word + 1] = value >> 32
    return image


def decode_program(image):
    sets = []
    for index in range(SETS):
        words = [image[8 * index + 2 * w] | image[8 * index + 2 * w + 1] << 32 for w in range(4)]
        sets.append(ParameterSet.decode(words))
    return sets


def standard_program():
    common = dict(butterfly_en=1, twiddle_en=1, scale=2)
    range_fft = dict(fft_shift=0, fft_log2=6, lane_bit=6, **common)
    doppler_fft = dict(fft_shift=8, fft_log2=5, **common)
    return [
        ParameterSet((4, 16, 64), (16, 1, 128), span_log2=4, twiddle_shift=0,
                     window_en=1, window_base=0, **range_fft),
        ParameterSet((4, 4, 4, 64), (4, 1, 16, 128), span_log2=2, twiddle_shift=2, **range_fft),
        ParameterSet((4, 16, 64), (1, 4, 128), span_log2=0, twiddle_shift=4, **range_fft),
        ParameterSet((4, 8, 128), (2048, 256, 2), span_log2=3, twiddle_shift=1,
                     window_en=1, window_base=64, lane_bit=0, **doppler_fft),
        ParameterSet((4, 2, 4, 128), (512, 256, 2048, 2), span_log2=1, twiddle_shift=3,
                     lane_bit=0, **doppler_fft),
        ParameterSet((2, 16, 8, 16), (256, 1, 32, 512), span_log2=0, twiddle_shift=0,
                     lane_bit=4, magnitude_en=1, last=1,
                     **dict(common, scale=1), fft_shift=8, fft_log2=5),
    ]


def hann_window(length):
    return [round_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * n / length))) for n in range(length)]


def window_image(coefficients):
    """Window memory words from a list of up to 512 coefficients."""
    padded = list(coefficients) + [0] * (2 * WINDOW_WORDS - len(coefficients))
    return [(padded[2 * n] & 0xFFFF) | (padded[2 * n + 1] & 0xFFFF) << 16 for n in range(WINDOW_WORDS)]


def window_coefficient(image, index):
    word = image[(index & 511) >> 1]
    return to_signed16(word >> 16 if index & 1 else word)


# data path

def magnitude(real, imag):
    high = max(abs(real), abs(imag))
    low = min(abs(real), abs(imag))
    return high + (low >> 2) + (low >> 3)


def butterfly(legs, radix4, enabled):
    if not enabled:
        return list(legs)
    if radix4:
        (r0, i0), (r1, i1), (r2, i2), (r3, i3) = legs
        return [
            (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
            (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
            (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
            (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
        ]
    (r0, i0), (r1, i1) = legs
    return [(r0 + r1, i0 + i1), (r0 - r1, i0 - i1)]


def twiddle_scale(value, exponent, scale, sin_sign=1):
    real, imag = value
    cosine = COS_TABLE[exponent]
    sine = sin_sign * SIN_TABLE[exponent]
    product_real = real * cosine + imag * sine
    product_imag = imag * cosine - real * sine
    shift = 15 + scale
    bias = 1 << (14 + scale)
    return sat16((product_real + bias) >> shift), sat16((product_imag + bias) >> shift)


def window_multiply(value, coefficient):
    real, imag = value
    return (sat16((real * coefficient + (1 << 14)) >> 15),
            sat16((imag * coefficient + (1 << 14)) >> 15))


class Statistics:
    def __init__(self):
        self.clear()

    def clear(self):
        self.peak = 0
        self.location = 0
        self.sum = 0
        self.histogram = [0] * 32
        self.seen = False

    def add(self, value, address):
        if not self.seen or value > self.peak:
            self.peak = value
            self.location = location_of(address)
            self.seen = True
        self.sum = (self.sum + value) & 0xFFFFFFFF
        bin_index = value >> 11
        self.histogram[bin_index] = (self.histogram[bin_index] + 1) & 0xFFFF


class Result:
    def __init__(self):
        self.beats = []
        self.statistics = Statistics()
        self.event = EVENT_FRAME_DONE
        self.error_set = 0
        self.error_rule = 0
        self.issue_cycles = 0


def run_pass(cube, window, parameter_set, result, sin_sign=1):
    radix4 = parameter_set.counts[0] == 4
    lane_step = 1 << parameter_set.lane_bit
    position_mask = (1 << parameter_set.fft_log2) - 1
    span_mask = (1 << min(parameter_set.span_log2, 4)) - 1
    for lane0_legs in parameter_set.butterflies():
        lane_legs = [lane0_legs, [(a + lane_step) & ADDRESS_MASK for a in lane0_legs]]
        span_index = (lane0_legs[0] >> parameter_set.fft_shift) & span_mask
        outputs = []
        for legs in lane_legs:
            values = []
            for leg, address in enumerate(legs):
                value = unpack_sample(cube[address])
                if parameter_set.window_en:
                    position = (lane0_legs[leg] >> parameter_set.fft_shift) & position_mask
                    coefficient = window_coefficient(window, parameter_set.window_base + position)
                    value = window_multiply(value, coefficient)
                values.append(value)
            mixed = butterfly(values, radix4, parameter_set.butterfly_en)
            scaled = []
            for leg, value in enumerate(mixed):
                exponent = 0
                if parameter_set.twiddle_en:
                    exponent = ((leg * span_index) << parameter_set.twiddle_shift) % 64
                scaled.append(twiddle_scale(value, exponent, parameter_set.scale, sin_sign))
            outputs.append(scaled)
        if parameter_set.magnitude_en:
            for leg in range(len(lane0_legs)):
                lane0 = magnitude(*outputs[0][leg])
                lane1 = magnitude(*outputs[1][leg])
                result.statistics.add(lane0, lane_legs[0][leg])
                result.statistics.add(lane1, lane_legs[1][leg])
                result.beats.append(lane0 | lane1 << 16)
        else:
            for lane in range(2):
                for leg, address in enumerate(lane_legs[lane]):
                    cube[address] = pack_sample(*outputs[lane][leg])


def process(cube, window, program, sin_sign=1):
    """Runs a program on a stored frame. The cube list is changed in place."""
    result = Result()
    for index in range(SETS):
        parameter_set = program[index]
        rule = parameter_set.broken_rule()
        if rule:
            result.event = EVENT_PARAMETER
            result.error_set = index
            result.error_rule = rule
            return result
        result.issue_cycles += parameter_set.issue_cycles()
        run_pass(cube, window, parameter_set, result, sin_sign)
        if parameter_set.last:
            break
    return result


# ingest

class Ingest:
    """Frame and chirp tracking of the sample stream.

    busy tells whether a frame is stored or in processing, which the caller
    keeps, since it depends on RUN and on processing time.
    """

    def __init__(self, cube=None):
        self.cube = cube if cube is not None else [0] * SAMPLES
        self.reset()

    def reset(self):
        self.in_frame = False
        self.count = 0
        self.channel_counts = [0] * 4
        self.busy = False

    def sample(self, data, channel, chirp_start, frame_start):
        """Returns a list of (event, causes) and writes the cube."""
        events = []
        if frame_start:
            if self.busy:
                self.in_frame = False
                return [(EVENT_OVERRUN, None)]
            if self.in_frame:
                events.append((EVENT_FORMAT, {CAUSE_SHORT_FRAME}))
            self.in_frame = True
            self.count = 0
            self.channel_counts = [0] * 4
        elif not self.in_frame:
            return events
        else:
            begins_chirp = self.count % CHIRP_SAMPLES == 0
            if begins_chirp:
                self.channel_counts = [0] * 4
            causes = set()
            if chirp_start != begins_chirp:
                causes.add(CAUSE_CHIRP_START)
            if self.channel_counts[channel] == CHANNEL_SAMPLES:
                causes.add(CAUSE_CHANNEL_OVERFLOW)
            if causes:
                self.in_frame = False
                return [(EVENT_FORMAT, causes)]
        chirp = self.count // CHIRP_SAMPLES
        self.cube[sample_address(chirp, channel, self.channel_counts[channel])] = data
        self.channel_counts[channel] += 1
        self.count += 1
        if self.count == SAMPLES:
            self.in_frame = False
            self.busy = True
            events.append(("stored", None))
        return events


def frame_stream(frame, order="round_robin"):
    """(data, channel, chirp_start, frame_start) for every sample of a frame."""
    stream = []
    for chirp in range(32):
        for index in range(CHIRP_SAMPLES):
            channel, range_index = interleave(order, chirp, index)
            data = frame[sample_address(chirp, channel, range_index)]
            stream.append((data, channel, int(index == 0 and chirp > 0), int(chirp == 0 and index == 0)))
    return stream


def interleave(order, chirp, index):
    if order == "blocked":
        return index >> 6, index & 63
    if order == "reversed":
        return 3 - (index & 3), index >> 2
    if order == "mixed":
        if chirp % 3 == 0:
            return index >> 6, index & 63
        if chirp % 3 == 1:
            return 3 - (index & 3), index >> 2
    return index & 3, index >> 2


def ingest_frame(frame, order="round_robin"):
    """Cube written by one good frame."""
    ingest = Ingest()
    for data, channel, chirp_start, frame_start in frame_stream(frame, order):
        ingest.sample(data, channel, chirp_start, frame_start)
    assert ingest.busy
    return ingest.cube
