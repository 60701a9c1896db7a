import os
import re
import sys
import tomllib

import numpy as np
import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import rce_model as model
from rce_model import ParameterSet


def tone_frame(amplitude, range_bin, doppler_bin, channel, noise=64, seed=3):
    return gen_cases.make_frame(seed, noise, [(amplitude, range_bin, doppler_bin, channel)])


def run_standard(frame, sin_sign=1):
    window = model.window_image(gen_cases.window_coefficients())
    cube = model.ingest_frame(frame)
    result = model.process(cube, window, model.standard_program() + [ParameterSet()] * 10, sin_sign)
    return result, window


def map_by_bins(result):
    """Magnitudes indexed by (channel, Doppler bin, range bin)."""
    cube = np.zeros((4, 32, 64), dtype=np.int64)
    for beat, data in enumerate(result.beats):
        lane0 = model.beat_addresses(beat)
        for lane, address in enumerate((lane0, lane0 | 16)):
            location = model.location_of(address)
            cube[location >> 16, (location >> 8) & 31, location & 63] = (data >> (16 * lane)) & 0xFFFF
    return cube


def float_map(frame, window):
    samples = np.array([model.unpack_sample(word) for word in frame], dtype=float)
    complex_samples = (samples[:, 0] + 1j * samples[:, 1]).reshape(32, 4, 64)
    range_window = np.array([model.window_coefficient(window, n) for n in range(64)]) / 32768
    doppler_window = np.array([model.window_coefficient(window, 64 + n) for n in range(32)]) / 32768
    weighted = complex_samples * range_window[None, None, :] * doppler_window[:, None, None]
    spectrum = np.fft.fft(np.fft.fft(weighted, axis=2), axis=0) / 2048
    high = np.maximum(abs(spectrum.real), abs(spectrum.imag))
    low = np.minimum(abs(spectrum.real), abs(spectrum.imag))
    return np.transpose(high + 0.375 * low, (1, 0, 2))


def peak_at(result, range_bin, doppler_bin, channel):
    return result.statistics.location == range_bin | doppler_bin << 8 | channel << 16


TONES = [(16000, 10, 7, 2), (12000, 63, 31, 0), (20000, 1, 16, 3)]


@pytest.mark.parametrize("tone", TONES)
def test_tone_lands_in_its_bins(tone):
    frame = tone_frame(*tone)
    result, window = run_standard(frame)
    assert len(result.beats) == 4096
    assert peak_at(result, *tone[1:])
    expected = float_map(frame, window)
    measured = map_by_bins(result)
    assert measured.max() == result.statistics.peak
    assert np.all(abs(measured - expected) <= 0.001 * expected + 3)


def test_wrong_twiddle_sign_moves_peak():
    frame = tone_frame(*TONES[0])
    result, window = run_standard(frame, sin_sign=-1)
    assert not peak_at(result, *TONES[0][1:])
    expected = float_map(frame, window)
    assert not np.all(abs(map_by_bins(result) - expected) <= 0.001 * expected + 3)


def test_map_beat_order_matches_interface():
    program = model.standard_program()
    beats = []
    for legs in program[5].butterflies():
        beats += legs
    for beat, address in enumerate(beats):
        assert address == model.beat_addresses(beat)
        c, q, g, k = beat >> 8, (beat >> 5) & 7, (beat >> 1) & 15, beat & 1
        location = model.location_of(address)
        assert location >> 16 == q >> 1
        assert (location >> 8) & 31 == (c >> 2) + 4 * (c % 4) + 16 * k
        assert location & 63 == 16 * (g % 4) + 4 * (g >> 2) + 2 * (q % 2)
        assert model.location_of(address | 16) == location + 1


def test_standard_program_is_legal_and_sized():
    for parameter_set in model.standard_program():
        assert parameter_set.broken_rule() == 0
        assert parameter_set.issue_cycles(lanes=2) == 4096
        assert parameter_set.issue_cycles(lanes=1) == 8192
        assert ParameterSet.decode(parameter_set.encode()).encode() == parameter_set.encode()


def test_lanes_use_different_banks():
    for parameter_set in model.standard_program() + gen_cases.chain_program():
        step = 1 << parameter_set.lane_bit
        for legs in parameter_set.butterflies():
            for address in legs:
                assert model.bank_of(address) != model.bank_of((address + step) & model.ADDRESS_MASK)


def test_swizzle_is_one_to_one():
    places = {(model.bank_of(a), model.row_of(a)) for a in range(model.SAMPLES)}
    assert len(places) == model.SAMPLES


def test_twiddle_table():
    assert model.COS_TABLE[0] == 32768
    assert model.COS_TABLE[32] == -32768
    assert model.SIN_TABLE[16] == 32768
    assert model.COS_TABLE[8] == model.SIN_TABLE[8] == 23170


def test_rounding_and_saturation():
    assert model.window_multiply((-32768, 32767), -32768) == (32767, -32767)
    assert model.window_multiply((3, -3), 16384) == (2, -1)
    assert model.twiddle_scale((131071, -131072), 0, 0) == (32767, -32768)
    assert model.twiddle_scale((6, -6), 0, 2) == (2, -1)
    assert model.magnitude(-32768, -32768) == 45056


def test_parameter_rules():
    for program, index, rule in gen_cases.bad_programs():
        padded = program + [ParameterSet()] * (model.SETS - len(program))
        result = model.process([0] * model.SAMPLES, [0] * model.WINDOW_WORDS, padded)
        assert (result.event, result.error_set, result.error_rule) == (model.EVENT_PARAMETER, index, rule)
    unused = ParameterSet((4, 1, 1, 1), (1, 0, 3, 0), lane_bit=2)
    assert unused.broken_rule() == 0
    assert ParameterSet((4, 4), (1, 2), lane_bit=5).broken_rule() == 2
    assert ParameterSet((4, 4), (1, 4), base=2, lane_bit=5).broken_rule() == 2
    assert ParameterSet((4, 4), (1, 4), base=16, lane_bit=5).broken_rule() == 0
    assert ParameterSet((4, 4), (4, 1), base=1, lane_bit=5).broken_rule() == 2
    assert ParameterSet((4, 4), (4, 1), base=16, lane_bit=5).broken_rule() == 0


def test_sets_that_would_hide_a_hazard():
    """Leg 3 of BASE 16 with leg stride 16 carries into bit 6, so with the leg bits masked it no longer
    matches leg 0, and a pending write of 64 from the pass before would go unseen."""
    leg_bits = model.loop_bits(4, 16)
    carried = ParameterSet((4,), (16,), base=16, lane_bit=0)
    legs = next(carried.butterflies())
    assert legs == [16, 32, 48, 64]
    assert legs[3] & ~leg_bits != legs[0] & ~leg_bits
    assert carried.broken_rule() == 2
    assert ParameterSet((4, 8), (16, 4), lane_bit=0).broken_rule() == 2
    cases = gen_cases.bad_programs()
    for program, index, rule in cases[-2:]:
        assert (index, rule) == (1, 2)
        assert program[1].magnitude_en and not program[0].magnitude_en
        last_legs = list(program[0].butterflies())[-1]
        assert last_legs[-1] == 64
    assert cases[-2][0][1].encode() == ParameterSet((4,), (16,), base=16, lane_bit=0, scale=1, butterfly_en=1,
                                                    twiddle_en=1, magnitude_en=1, last=1).encode()


def test_rule_check_fails_on_a_bad_set():
    good = gen_cases.check_program()[0]
    assert good.broken_rule() == 0
    good.lane_bit = 3
    assert good.broken_rule() == 3


def stream_events(ingest, stream):
    events = []
    for sample in stream:
        events += ingest.sample(*sample)
    return events


def test_ingest_good_frame_in_any_order():
    frame = gen_cases.frame_w()
    for order in ("round_robin", "blocked", "reversed", "mixed"):
        assert model.ingest_frame(frame, order) == frame


def test_ingest_outcomes():
    frame = gen_cases.frame_w()
    stream = model.frame_stream(frame)

    ingest = model.Ingest()
    assert stream_events(ingest, stream[1:300]) == []
    assert stream_events(ingest, stream[:1000] + stream) == [(model.EVENT_FORMAT, {model.CAUSE_SHORT_FRAME}),
                                                             ("stored", None)]
    assert ingest.cube == frame
    assert stream_events(ingest, stream[:5]) == [(model.EVENT_OVERRUN, None)]

    ingest = model.Ingest()
    missing = list(stream)
    missing[512] = missing[512][:2] + (0, 0)
    assert stream_events(ingest, missing) == [(model.EVENT_FORMAT, {model.CAUSE_CHIRP_START})]

    ingest = model.Ingest()
    misplaced = list(stream)
    misplaced[300] = misplaced[300][:2] + (1, 0)
    assert stream_events(ingest, misplaced) == [(model.EVENT_FORMAT, {model.CAUSE_CHIRP_START})]

    ingest = model.Ingest()
    overflow = model.frame_stream(frame, "blocked")
    overflow[256 + 192] = (overflow[256 + 192][0], 2, 0, 0)
    assert stream_events(ingest, overflow) == [(model.EVENT_FORMAT, {model.CAUSE_CHANNEL_OVERFLOW})]

    ingest = model.Ingest()
    both = model.frame_stream(frame, "blocked")
    both[256 + 192] = (both[256 + 192][0], 2, 1, 0)
    assert stream_events(ingest, both) == [(model.EVENT_FORMAT, {model.CAUSE_CHIRP_START,
                                                                 model.CAUSE_CHANNEL_OVERFLOW})]

    ingest = model.Ingest()
    assert stream_events(ingest, stream + stream[1:200]) == [("stored", None)]
    assert ingest.cube == frame


def reachable_exponents():
    """Every twiddle exponent that the fields of a set allow: ((k * t) << TWIDDLE_SHIFT) mod 64 for
    each leg k below COUNT0, span index t below 2**min(SPAN_LOG2, 4) and TWIDDLE_SHIFT from 0 to 7.
    This is a superset of what legal sets reach, so its complement is never reached."""
    exponents = {0}
    for count0 in (2, 4):
        for span_log2 in range(8):
            for shift in range(8):
                for leg in range(count0):
                    for span_index in range(1 << min(span_log2, 4)):
                        exponents.add(((leg * span_index) << shift) % 64)
    return exponents


def twiddle_exclusions():
    """Exponents of the twiddle table's case items that the coverage check excludes."""
    with open(os.path.join(ROOT, "signoff", "rce-common.toml"), "rb") as handle:
        config = tomllib.load(handle)
    texts = []
    for entry in config.get("coverage", {}).get("exclude", []):
        if entry["module"] == "rce_twiddle":
            texts += entry["text"]
    return texts


def twiddle_case_items():
    with open(os.path.join(ROOT, "rtl", "rce_twiddle.sv")) as handle:
        return [line.strip() for line in handle if re.match(r"\s*6'd\d+: (cosine|sine) =", line)]


def exclusion_faults(texts, items, reachable):
    """Ways in which excluded texts differ from the unreachable case items."""
    faults = []
    excluded = set()
    for text in texts:
        match = re.fullmatch(r"6'd(\d+):", text)
        if not match:
            faults.append("text %r names no exponent" % text)
            continue
        hits = [item for item in items if text in item]
        if len(hits) != 2:
            faults.append("text %r matches %d case items, not the cosine and the sine" % (text, len(hits)))
        excluded.add(int(match.group(1)))
    unreachable = set(range(64)) - reachable
    if excluded - unreachable:
        faults.append("reachable exponents excluded: %s" % sorted(excluded - unreachable))
    if unreachable - excluded:
        faults.append("unreachable exponents not excluded: %s" % sorted(unreachable - excluded))
    return faults


def test_unreachable_twiddle_exponents():
    items = twiddle_case_items()
    assert len(items) == 128
    reachable = reachable_exponents()
    assert len(reachable) == 39
    assert exclusion_faults(twiddle_exclusions(), items, reachable) == []


def test_twiddle_exclusion_check_fails_on_a_bad_list():
    items = twiddle_case_items()
    reachable = reachable_exponents()
    texts = twiddle_exclusions()
    assert exclusion_faults(texts + ["6'd45:"], items, reachable)
    assert exclusion_faults(texts[1:], items, reachable)
    assert exclusion_faults(texts + ["6'd4"], items, reachable)


def test_chain_program_saturates_the_window():
    """The window set of the chain program reads samples of -32768 in I and in Q, with coefficient -32768."""
    window = model.window_image(gen_cases.window_coefficients())
    cube = model.ingest_frame(gen_cases.frame_w())
    program = gen_cases.chain_program()
    model.run_pass(cube, window, program[0], model.Result())
    window_set = program[1]
    assert window_set.window_en and window_set.fft_log2 == 0 and window_set.broken_rule() == 0
    assert model.window_coefficient(window, window_set.window_base) == -32768
    step = 1 << window_set.lane_bit
    samples = [model.unpack_sample(cube[(address + lane * step) & model.ADDRESS_MASK])
               for legs in window_set.butterflies() for address in legs for lane in range(2)]
    assert any(real == -32768 for real, _ in samples)
    assert any(imag == -32768 for _, imag in samples)
    assert model.window_multiply((-32768, -32768), -32768) == (32767, 32767)


def test_boundary_program():
    """Set B's first butterfly reads 1 and 5, which set A writes in its last issue."""
    magnitude_pass, set_a, set_b = gen_cases.boundary_program()
    assert all(parameter_set.broken_rule() == 0 for parameter_set in (magnitude_pass, set_a, set_b))
    assert magnitude_pass.magnitude_en and not magnitude_pass.last
    assert magnitude_pass.issue_cycles(lanes=2) >= 8
    written = {address + lane * (1 << set_a.lane_bit) for legs in set_a.butterflies() for address in legs
               for lane in range(2)}
    assert written == {0, 1, 4, 5}
    legs = next(set_b.butterflies())
    assert {legs[0], legs[0] + (1 << set_b.lane_bit)} == {1, 5}
