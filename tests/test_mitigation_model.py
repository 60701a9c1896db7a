import os
import sys
from collections import deque

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases
import rce_mitigation_model as mitigation
import rce_model as model


def word(real, imag=0):
    return model.pack_sample(real, imag)


def channel_run(levels, threshold=0x40, chirp=0, channel=0):
    """One channel's samples of a chirp, ranges 0 upwards, as the only stream."""
    unit = mitigation.Mitigation()
    zeros = []
    runs = []
    limits = []
    for range_index, level in enumerate(levels):
        address = model.sample_address(chirp, channel, range_index)
        zero, run = unit.sample(address, word(level), range_index == 0, True, threshold)
        zeros.append(zero)
        runs.append([target & 63 for target in run])
        limits.append(unit.limits[channel])
    return zeros, runs, limits, unit.count


def spiky_frame(seed, noise, spikes):
    """Noise with short bursts of large samples, each (chirp, channel, first range, length)."""
    frame = gen_cases.make_frame(seed, noise, [])
    for chirp, channel, first, length in spikes:
        for range_index in range(first, min(first + length, 64)):
            frame[model.sample_address(chirp, channel, range_index)] = word(30000, -29000)
    return frame


def stream_of(frame, order):
    return [(model.sample_address(chirp, channel, range_index), frame[model.sample_address(chirp, channel, range_index)])
            for chirp in range(32)
            for channel, range_index in (model.interleave(order, chirp, index) for index in range(256))]


# spec rules restated per channel and chirp, apart from the model's stream bookkeeping

def expected_flags(levels, threshold):
    flags = []
    limit = 0
    for range_index, level in enumerate(levels):
        flagged = range_index >= 4 and level > limit
        flags.append(flagged)
        if flagged:
            continue
        scaled = threshold * level // 16
        if range_index == 0:
            limit = scaled
        else:
            shift = 1 if range_index == 1 else 2 if range_index < 4 else 3
            limit += (scaled - limit + 2 ** (shift - 1)) // 2 ** shift
    return flags


def expected_zeroed(frame, threshold):
    zeroed = set()
    for chirp in range(32):
        for channel in range(4):
            addresses = [model.sample_address(chirp, channel, r) for r in range(64)]
            levels = [mitigation.magnitude(frame[a]) for a in addresses]
            for flagged_range, flagged in enumerate(expected_flags(levels, threshold)):
                if flagged:
                    for r in range(max(0, flagged_range - 4), min(64, flagged_range + 5)):
                        zeroed.add(addresses[r])
    return zeroed


def check_zeroing(frame, written, count, threshold):
    zeroed = expected_zeroed(frame, threshold)
    for address in range(model.SAMPLES):
        assert written[address] == (0 if address in zeroed else frame[address]), hex(address)
    assert count == len(zeroed)


def test_magnitude_is_the_lane_magnitude():
    for real, imag in [(0, 0), (-32768, -32768), (32767, -32768), (-1, 3), (1000, -7), (-5, -40000 & 0x7FFF)]:
        assert mitigation.magnitude(word(real, imag)) == model.magnitude(real, imag)
    assert mitigation.magnitude(word(-32768, -32768)) == 45056


def test_limit_average_and_rounding():
    # threshold 1.0, so the limit is the running mean itself
    _, _, limits, _ = channel_run([100, 201, 150, 50, 125, 120], threshold=0x10)
    assert limits == [100, 151, 151, 126, 126, 125]


def test_flag_zeroes_four_before_and_four_after():
    levels = [100] * 6 + [1000] + [100] * 9
    zeros, runs, limits, count = channel_run(levels)
    assert [r for r, zero in enumerate(zeros) if zero] == [6, 7, 8, 9, 10]
    assert runs[6] == [5, 4, 3, 2]
    assert sum(map(len, runs)) == 4
    assert count == 9
    assert limits[6] == 400


def test_flag_among_followers_extends_the_window():
    levels = [100] * 6 + [1000, 100, 1000] + [100] * 8
    zeros, runs, _, count = channel_run(levels)
    assert [r for r, zero in enumerate(zeros) if zero] == list(range(6, 13))
    assert runs[8] == []
    assert count == 11


def test_preceding_run_stops_at_zeroed_samples():
    levels = [100] * 6 + [1000] + [100] * 5 + [1000] + [100] * 6
    zeros, runs, _, count = channel_run(levels)
    assert runs[12] == [11]
    assert [r for r, zero in enumerate(zeros) if zero] == [6, 7, 8, 9, 10, 12, 13, 14, 15, 16]
    assert count == 15


def test_no_flag_before_the_fifth_sample():
    zeros, runs, _, count = channel_run([10, 30000, 30000, 30000, 100], threshold=0x10)
    assert zeros == [False] * 5
    assert count == 0


def test_first_flag_of_a_chirp_zeroes_only_existing_samples():
    zeros, runs, _, _ = channel_run([100] * 4 + [5000] + [100] * 3)
    assert runs[4] == [3, 2, 1, 0]
    assert zeros[4:] == [True, True, True, True]


def test_disabled_unit_zeroes_nothing():
    frame = spiky_frame(5, 300, [(0, 0, 10, 2), (31, 3, 60, 4)])
    stream = stream_of(frame, "round_robin")
    written, count = mitigation.mitigate(stream, enable=False)
    assert count == 0
    assert all(written[a] == frame[a] for a in range(model.SAMPLES))


def test_threshold_zero_zeroes_every_nonzero_frame():
    frame = gen_cases.make_frame(9, 500, [])
    frame = [w or 1 for w in frame]
    written, count = mitigation.mitigate(stream_of(frame, "blocked"), threshold=0)
    assert count == model.SAMPLES
    assert not any(written.values())


SPIKES = [(0, 0, 4, 1), (0, 1, 30, 3), (0, 2, 60, 4), (0, 3, 63, 1), (1, 0, 4, 2), (7, 2, 20, 1),
          (7, 2, 26, 1), (7, 2, 31, 1), (15, 1, 0, 6), (31, 0, 59, 5), (31, 3, 62, 2)]


@pytest.mark.parametrize("order", ["round_robin", "blocked", "reversed", "mixed"])
@pytest.mark.parametrize("threshold", [0x30, 0x40, 0x80])
def test_zeroing_matches_the_rules_in_any_order(order, threshold):
    frame = spiky_frame(17, 2000, SPIKES)
    written, count = mitigation.mitigate(stream_of(frame, order), threshold=threshold)
    check_zeroing(frame, written, count, threshold)
    assert count > 50


def test_check_fails_on_a_bad_result():
    frame = spiky_frame(17, 2000, SPIKES)
    written, count = mitigation.mitigate(stream_of(frame, "round_robin"))
    zeroed = sorted(a for a in written if written[a] == 0 and frame[a] != 0)
    restored = dict(written)
    restored[zeroed[0]] = frame[zeroed[0]]
    with pytest.raises(AssertionError):
        check_zeroing(frame, restored, count, 0x40)
    with pytest.raises(AssertionError):
        check_zeroing(frame, written, count + 1, 0x40)


# queue bound

def queue_search():
    """Every reachable queue on an abstraction that lets any sample of a channel
    restart its chirp and any sample from the fifth on be flagged. A channel is
    (distance, may flag), the queue the remaining writes of each run."""
    def after(state, kind):
        distance, may_flag = state
        if kind == "restart":
            return (mitigation.NEIGHBOURS + 2, False), 0
        if kind == "flag":
            clean = max(0, distance - mitigation.NEIGHBOURS - 1)
            return (1, True), clean
        following = min(distance + 1, mitigation.FAR)
        return (following, may_flag or following == mitigation.FAR), 0

    start = (((mitigation.NEIGHBOURS + 1, False),) * 4, ())
    seen = {start}
    todo = deque([start])
    most_runs = most_writes = 0
    while todo:
        channels, runs = todo.popleft()
        drained = list(runs)
        if drained:
            drained[0] -= 1
            if drained[0] == 0:
                drained.pop(0)
        choices = [(channels, tuple(drained))]
        for index, state in enumerate(channels):
            for kind in ("restart", "clean") + (("flag",) if state[1] else ()):
                following, clean = after(state, kind)
                updated = list(channels)
                updated[index] = following
                choices.append((tuple(sorted(updated)), tuple(drained + [clean] if clean else drained)))
        for choice in choices:
            if choice not in seen:
                seen.add(choice)
                todo.append(choice)
                most_runs = max(most_runs, len(choice[1]))
                most_writes = max(most_writes, sum(choice[1]))
    return most_runs, most_writes


def test_queue_bound_by_search():
    assert queue_search() == (mitigation.QUEUE_DEPTH, 13)


def test_worst_burst_fills_the_queue_and_drains():
    unit = mitigation.MitigationUnit()
    frame = [word(100)] * model.SAMPLES
    for channel in range(4):
        frame[model.sample_address(0, channel, 63)] = word(20000)
    outputs = [unit.clock((address, data, index == 0), True, 0x40)
               for index, (address, data) in enumerate(stream_of(frame, "round_robin")[:256])]
    assert unit.most_runs == 4
    assert unit.most_writes == 13
    writes = [o.zero_write for o in outputs if o.zero_write is not None]
    for _ in range(16):
        output = unit.clock()
        if output.zero_write is not None:
            writes.append(output.zero_write)
    assert len(writes) == 16
    assert not output.pending
    assert output.count == 20


def test_frame_start_flushes_the_queue():
    unit = mitigation.MitigationUnit()
    stream = stream_of([word(100)] * model.SAMPLES, "blocked")
    for index, (address, data) in enumerate(stream[:20]):
        if address & 63 == 19:
            data = word(20000)
        output = unit.clock((address, data, index == 0), True, 0x40)
    assert output.pending
    output = unit.clock((stream[0][0], stream[0][1], True), True, 0x40)
    assert output.zero_write is None
    assert not output.pending
    assert output.count == 0


# the bench's interference frame

@pytest.mark.parametrize("threshold", [gen_cases.THRESHOLD, gen_cases.LATER_THRESHOLD, 0])
def test_bench_frame_follows_the_rules(threshold):
    frame = gen_cases.frame_m()
    written, count = mitigation.mitigate(stream_of(frame, "round_robin"), threshold=threshold)
    check_zeroing(frame, written, count, threshold)


def test_bench_frame_reaches_the_queue_bound():
    assert gen_cases.store_delay(gen_cases.frame_m(), gen_cases.THRESHOLD) == 14
    assert gen_cases.store_delay(gen_cases.frame_w(), gen_cases.THRESHOLD) == 0


def test_limit_itself_is_not_flagged():
    zeros, _, limits, _ = channel_run([1500] * 4 + [3000] + [100] * 4, threshold=0x20)
    assert limits[3] == 3000
    assert not any(zeros)
    zeros, _, _, _ = channel_run([1500] * 4 + [3001] + [100] * 4, threshold=0x20)
    assert zeros[4:] == [True] * 5
