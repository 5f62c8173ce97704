#!/usr/bin/env python3
import copy
import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from lira_model import (BEATS, COEF_BASE, CTRL, DROPPED, LANES, MASK32, PUSH_COUNT, PUSHES, SPECTRA,
                        STATUS, STORED_TAPS, SUM_MAX, SUM_MIN, TAPS, LiraAcc, Timing, at_limit, beat_source,
                        blend, centroid, filter_output, fit, measure_window, phase_track, saturating_add, tdiv,
                        word_bins)

CENTRE = TAPS // 2 - 1
IDENTITY = [16384 if tap == CENTRE else 0 for tap in range(STORED_TAPS)]


# FILTER

def test_filter_rounding():
    assert filter_output(IDENTITY, [200 if tap == CENTRE else 9 for tap in range(8)]) == 3200
    assert filter_output([511, 0, 0, 0, 0, 0, 0, 0], [1] * 8) == 0        # 1023 >> 10
    assert filter_output([512, 0, 0, 0, 0, 0, 0, 0], [1] * 8) == 1        # half rounds up
    assert filter_output([-512, 0, 0, 0, 0, 0, 0, 0], [1] * 8) == 0       # 0 >> 10
    assert filter_output([-513, 0, 0, 0, 0, 0, 0, 0], [1] * 8) == -1      # -1 >> 10
    assert filter_output([-1536, 0, 0, 0, 0, 0, 0, 0], [1] * 8) == -1     # -1024 >> 10
    assert filter_output([-1537, 0, 0, 0, 0, 0, 0, 0], [1] * 8) == -2


def test_filter_saturation():
    assert filter_output([16446, 16447, 0, 0, 0, 0, 0, 0], [255] * 8) == 8191   # 8387715
    assert filter_output([16447, 16448, 0, 0, 0, 0, 0, 0], [255] * 8) == 8191   # 8388225
    assert filter_output([32767] * 8, [255] * 8) == 8191
    assert filter_output([-32768] * 8, [255] * 8) == -8192
    assert filter_output([-16448, -16448, 0, 0, 0, 0, 0, 0], [255] * 8) == -8192


# PHASE ACCUMULATOR

def test_phase_track():
    assert phase_track(98304, 0, 1) == [(1, 32)]          # +1.5 bins
    assert phase_track(-16384, 0, 1) == [(-1, 48)]        # -0.25 bins
    assert phase_track(0, 8192, 3) == [(0, 0), (0, 0), (0, 1)]
    assert phase_track(-(48 << 16), -8192, 512)[-1] == (-52, 0)


# LOCK MASS AND FIT

def test_centroid():
    samples = [0] * 1024
    samples[104:107] = [11, 12, 11]
    area, moment = measure_window(samples, 100, 15, 10)
    assert (area, moment) == (4, 20)
    assert centroid(100, area, moment) == 107520           # bin 105.0
    samples[104:107] = [11, 13, 10]
    assert centroid(100, *measure_window(samples, 100, 15, 10)) == 107264   # bin 104.75


def test_window_cut_at_last_bin():
    samples = [0] * 1024
    samples[1023] = 5
    assert measure_window(samples, 1000, 127, 0) == (5, 115)


def test_fit_kind_1():
    assert fit([]) == (0, None, None)
    # m = 105.0 bins, reference 104.5 bins: offset 0.5 bin
    assert fit([(107520, 6688)]) == (1, 32768, None)
    assert blend(0, 0, 1, 32768, None, 1) == (16384, 0, False)
    # two peaks on one reference: 0.5 and 1.25 bins give 0.875 bin
    assert fit([(107520, 6688), (108288, 6688)]) == (1, 57344, None)
    assert tdiv(-7, 2) == -3 and tdiv(7, -2) == -3 and tdiv(-7, -2) == 3


def test_fit_kind_2():
    # +1 bin at 100 bins and +1.5 bins at 900 bins: slope 6.25e-4, offset 0.9375 bin
    # D = 671088640000, N = 419430400, q = 10485 (10485.76), F_O = 32213032960 / 524288
    kind, offset, scale = fit([(103424, 6400), (923136, 57600)])
    assert (kind, offset, scale) == (2, 61441, 10485)
    assert blend(0, 0, kind, offset, scale, 1) == (30720, 5242, False)


# CLAMPS

def test_clamps():
    limit = 48 << 16
    assert blend(0, 0, 1, 50 << 16, None, 0) == (limit, 0, True)
    assert blend(0, 0, 1, -limit, None, 0) == (-limit, 0, False)
    assert blend(0, 0, 2, 61441, 10485, 0) == (61441, 8192, True)
    assert blend(-limit, -8192, 2, -limit, -20000, 1) == (-limit, -8192, True)
    # slope 0.005: q = 83886 before it saturates at 65535
    assert fit([(103424, 6400), (926720, 57600)])[2] == 65535


# DRAIN ORDER

def test_beat_mapping():
    assert beat_source(0) == (0, 0)
    assert beat_source(5) == (2, 1 << 9)
    assert beat_source(8) == (0, 1 << 8)
    assert beat_source(4095) == (3, 1 << 9 | 1 << 8 | 255)
    assert word_bins(2, 1, 0, 0) == (10, 11)
    for beat in range(BEATS):
        partition, address = beat_source(beat)
        bins = word_bins(partition, address >> 9, address >> 8 & 1, address & 0xFF)
        assert bins == (2 * beat, 2 * beat + 1)


# SUMS

def test_sum_saturation():
    assert saturating_add(SUM_MAX - 100, 4080) == SUM_MAX
    assert saturating_add(SUM_MIN + 100, -4080) == SUM_MIN
    assert saturating_add(SUM_MAX - 4080, 4080) == SUM_MAX
    assert saturating_add(SUM_MAX - 8161, 8160) == SUM_MAX - 1
    assert saturating_add(-100, 4080) == 3980
    assert saturating_add(SUM_MAX, -4080) == SUM_MAX
    assert saturating_add(SUM_MIN, 4080) == SUM_MIN
    assert saturating_add(SUM_MAX, 0) == SUM_MAX
    assert at_limit(0x7FFFFFFF)
    assert at_limit(0x80000000 << 32)
    assert not at_limit(0x80000001 << 32 | 0x7FFFFFFE)


# WHOLE BLOCK

def run_to_ready(model):
    while not model.ready():
        model.tick()


def load_identity(model):
    for pair in range(4):
        model.write(COEF_BASE + pair, (IDENTITY[2 * pair + 1] & 0xFFFF) << 16 | IDENTITY[2 * pair])


def test_one_push_spectrum():
    model = LiraAcc()
    run_to_ready(model)
    load_identity(model)
    model.write(CTRL, 1)

    samples = [position % 251 for position in range(8192)]
    for cycle in range(512):
        model.tick(bytes(samples[LANES * cycle:LANES * (cycle + 1)]), push=cycle == 0)
    model.tick(push=True)                                  # 512 cycles later, while closing
    while model.spectra == 0:
        model.tick()

    beats = model.drains[0][1]
    assert beats[0] == 16 << 32
    assert beats[1] == 48 << 32 | 32
    assert beats[125] == (16 * 0) << 32 | (16 * 250)      # bins 250 and 251
    assert model.read(SPECTRA) == (1, 0)
    assert model.read(PUSHES) == (0, 0)
    assert model.read(DROPPED) == (1, 0)


def test_push_spacing():
    model = LiraAcc(Timing(push_count_rule="live"))
    run_to_ready(model)
    load_identity(model)
    model.write(PUSH_COUNT, 0)
    model.write(CTRL, 1)
    for cycle in range(1200):
        model.tick(push=cycle in (0, 511, 512, 1023))
    assert (model.statistics["accepted"], model.statistics["dropped"]) == (2, 2)
    assert model.read(PUSHES) == (2, 0)


def word_value(low, high):
    return (high & MASK32) << 32 | (low & MASK32)


def test_saturated_bit():
    model = LiraAcc()
    run_to_ready(model)
    load_identity(model)
    model.preload(0, 0, 0, 0, word_value(SUM_MAX - 100, SUM_MIN + 9))
    model.write(CTRL, 1)
    for cycle in range(512):
        model.tick(bytes([255] * LANES), push=cycle == 0)
    while model.spectra == 0:
        model.tick()
    model.tick()
    model.tick()
    assert model.drains[0][1][0] == word_value(SUM_MAX, SUM_MIN + 4089)
    assert model.read(STATUS)[0] & 0x40

    # cleared by clear_counters, set by a sum at a limit with no clamp, cleared by the core reset
    model.write(CTRL, 5)
    assert not model.read(STATUS)[0] & 0x40
    model.preload(3, 1, 1, 255, word_value(SUM_MIN, 0))
    model.write(CTRL, 2)
    while model.spectra == 1:
        model.tick()
    model.tick()
    model.tick()
    assert model.read(STATUS)[0] & 0x40
    model.core_reset()
    model.tick()
    model.core_release()
    assert not model.read(STATUS)[0] & 0x40


def load_centre(model, centre):
    taps = [centre if tap == CENTRE else 0 for tap in range(STORED_TAPS)]
    for pair in range(4):
        model.write(COEF_BASE + pair, (taps[2 * pair + 1] & 0xFFFF) << 16 | (taps[2 * pair] & 0xFFFF))


def clamp_then_recede(first, preload):
    """Two pushes of x = 255, with the centre tap of the first push at the given sign and the
    second at the other, into a word preloaded near a limit. Returns beat 0 and the bit."""
    model = LiraAcc()
    run_to_ready(model)
    model.write(PUSH_COUNT, 0)
    model.preload(0, 0, 0, 0, word_value(preload, 0))
    for centre in (first, -first):
        load_centre(model, centre)
        model.write(CTRL, 1)
        for cycle in range(512):
            model.tick(bytes([255] * LANES), push=cycle == 0)
        model.write(CTRL, 0)
        while model.busy():
            model.tick()
    model.write(CTRL, 2)
    while model.spectra == 0:
        model.tick()
    model.tick()
    model.tick()
    return model.drains[0][1][0], model.read(STATUS)[0] & 0x40


def test_clamp_then_recede():
    assert clamp_then_recede(16384, SUM_MAX - 100) == (word_value(SUM_MAX, 0), 0x40)
    assert clamp_then_recede(-16384, SUM_MIN + 100) == (word_value(SUM_MIN, 0), 0x40)


def test_clear_meets_limit_beat():
    # A clear that lands at edge E + k, against a limit in the last beat transferred at edge E
    model = LiraAcc()
    run_to_ready(model)
    model.preload(3, 1, 1, 255, word_value(SUM_MIN, 0))
    model.write(CTRL, 2)
    while not (model.draining and model.next_beat == BEATS - 1 and model.cycle >= model.drain_first):
        model.tick()
    outcomes = []
    for edge in range(4):
        copied = copy.deepcopy(model)
        for _ in range(edge):
            copied.tick()
        copied.write(CTRL, 4)
        for _ in range(4):
            copied.tick()
        assert copied.spectra == 1
        value, undefined = copied.read(STATUS)
        assert not undefined
        outcomes.append(value >> 6 & 1)
    assert outcomes == [1, 1, 1, 0]


def test_pushes_wrap_without_limit():
    # PUSH_COUNT = 0 from a counter started near its end: PUSHES wraps and nothing closes,
    # and a push count written during the spectrum waits for the next one
    model = LiraAcc()
    run_to_ready(model)
    load_identity(model)
    model.write(PUSH_COUNT, 0)
    model.write(CTRL, 1)
    for push in range(4):
        for cycle in range(512):
            model.tick(push=cycle == 0)
        if push == 0:
            model.write(PUSH_COUNT, 1)
            model.pushes = 65534
        assert not model.closing
    assert model.read(PUSHES) == (1, 0)
    assert model.read(STATUS)[0] & 0x04 == 0


def main():
    failures = 0
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
