#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lira_model import (BASELINE, BINS, CENTROID, CLAMPED, COEF_BASE, COMMIT, CTRL, DROPPED,
                        ERROR, EST_OFFSET, EST_SCALE, FIT_STATUS, GAIN, ID, ID_VALUE, INIT_CYCLES,
                        INIT_OFFSET, INIT_SCALE, LANES, PHASES, PUSH_COUNT, PUSHES, REFERENCE,
                        SPECTRA, STATUS, TAPS, STORED_TAPS, COEF_PAIRS, THRESHOLD, WINDOW, WINDOW_CYCLES, ScenarioError)
from script import FULL, Script, render, run_variants

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# MEMORY BIST
# Edges of core_clk counted from the first that samples mbist_en high, as the interface gives them
MBIST_LIMIT = 3000
BIST_END = 2569
BIST_GAP = 7         # cycles of mbist_en low before a run that follows another
FAULT_KINDS = {"coef": 1, "sum": 2, "delay": 3}


def delay_fault_edge(address, value):
    """A delay SRAM bit stuck at 1 fails the r0 of the first ascending element, one stuck at 0
    the r1 of the second."""
    return (262 if value else 774) + 2 * address


def sram_fault(kind, macro, address, bit, value, partition=0):
    return value << 32 | bit << 24 | address << 16 | macro << 8 | partition << 4 | FAULT_KINDS[kind]


# COEFFICIENTS

def fractional_bank():
    bank = {}
    for phase in range(PHASES):
        fraction = phase / PHASES
        ideal = []
        for k in range(TAPS):
            distance = k - (TAPS // 2 - 1) - fraction
            sinc = 1.0 if distance == 0 else math.sin(math.pi * distance) / (math.pi * distance)
            taper = (0.42 + 0.5 * math.cos(math.pi * distance / 4)
                     + 0.08 * math.cos(math.pi * distance / 2))
            ideal.append(sinc * taper)
        total = sum(ideal)
        taps = [round(value / total * 16384) for value in ideal]
        centre = TAPS // 2 - 1
        taps[centre if fraction < 0.5 else centre + 1] += 16384 - sum(taps)
        taps += [0] * (STORED_TAPS - TAPS)
        assert sum(abs(tap) for tap in taps) <= 2 * 16384
        bank[phase] = taps
    return bank


FRACTIONAL_BANK = fractional_bank()

# Phase 0 only, well beyond an absolute sum of 2.0, so that results saturate both ways.
STRESS_BANK = {0: [-15000, 21000, -17000, 30000, 26000, -19000, 12000, -30001]}


def coefficient_word(taps, pair):
    return (taps[2 * pair + 1] & 0xFFFF) << 16 | (taps[2 * pair] & 0xFFFF)


def load(script, bank, phases=None):
    for phase in sorted(bank if phases is None else phases):
        for pair in range(COEF_PAIRS):
            script.write(COEF_BASE + 4 * phase + pair, coefficient_word(bank[phase], pair))


# STIMULUS

def dense(rng):
    return bytearray(rng.getrandbits(8) for _ in range(BINS))


def quiet(samples, rng, start, width, ceiling):
    for position in range(start, min(start + width, 1024)):
        samples[position] = rng.randint(0, ceiling)


def gaussian(samples, rng, center, height, sigma, floor, jitter=3):
    for position in range(math.floor(center - 4 * sigma), math.ceil(center + 4 * sigma) + 1):
        level = height * math.exp(-0.5 * ((position - center) / sigma) ** 2)
        if level >= 1:
            samples[position] = min(255, floor + round(level) + rng.randint(0, jitter))


def triangle(samples, center, height, half_width, floor):
    for distance in range(1 - half_width, half_width):
        samples[center + distance] = floor + height * (half_width - abs(distance)) // half_width


def words_of(samples):
    return [bytes(samples[LANES * c:LANES * (c + 1)]) for c in range(len(samples) // LANES)]


def random_words(rng, count):
    return [bytes(rng.getrandbits(8) for _ in range(LANES)) for _ in range(count)]


def window(start, width, enable=1):
    return enable << 31 | (width - 1) << 16 | start


def reference(position):
    return round(position * 64)


def fit_status(valid, kind, clamped=0):
    return valid | kind << 4 | clamped << 8


def transient(script, rng, samples, gap=8):
    script.words(random_words(rng, gap), push=False)
    script.words(words_of(samples))
    script.words(random_words(rng, gap), push=False)


def opening(script, bank, phases=None):
    script.wait_ready()
    load(script, bank, phases)
    script.write(CTRL, 1)


def first_spectrum(script, rng, push_count, settings=()):
    """One-push spectrum; the next spectrum's push count is written while this one closes."""
    transient(script, rng, dense(rng))
    for address, value in settings:
        script.write(address, value)
    script.write(PUSH_COUNT, push_count)
    script.wait_drained()


def pushes_at_last_beat(script, rng, offsets):
    """Pushes in the given cycles, counted from the one sampled at the clock edge that transfers
    the drain's last beat, on random words that run a window past the last push."""
    lead = max(0, -min(offsets))
    script.last_beat(lead)
    words = random_words(rng, lead + max(offsets) + WINDOW_CYCLES + 8)
    for cycle, word in enumerate(words):
        script.data(word, cycle - lead in offsets)


# SCENARIOS

def workload():
    rng = random.Random(0x1001)
    script = Script("workload")
    opening(script, FRACTIONAL_BANK)

    baseline = 160
    windows = [(80, 48), (330, 48), (590, 48), (880, 48)]
    references = [104.0, 354.0, 614.0, 904.0]
    settings = [(BASELINE, baseline), (THRESHOLD, 300), (GAIN, 1)]
    for i, (start, width) in enumerate(windows):
        settings += [(WINDOW[i], window(start, width)), (REFERENCE[i], reference(references[i]))]
    settings.append((COMMIT, 1))

    def drifting(number):
        samples = dense(rng)
        scale = 1 + (0.8 + 0.15 * number) * 1e-4
        offset = 0.35 + 0.08 * number
        for (start, width), position in zip(windows, references):
            quiet(samples, rng, start, width, baseline)
            gaussian(samples, rng, position * scale + offset, 90, 2.5, baseline)
        return samples

    script.ready_mode(0)
    transient(script, rng, drifting(0))
    for address, value in settings:
        script.write(address, value)
    script.write(PUSH_COUNT, 8)
    script.wait_drained()

    script.mark(0)
    script.read_nb(ID, expect=ID_VALUE)
    script.words(random_words(rng, 8), push=False)
    for number in range(1, 9):
        script.words(words_of(drifting(number)))
    script.words(random_words(rng, 8), push=False)
    script.mark(1)
    script.wait_reg()
    script.wait_drained()

    script.read(DROPPED, expect=0)
    script.read(CLAMPED, expect=0)
    script.read(PUSHES, expect=0)
    script.read(SPECTRA, expect=2)
    script.read(FIT_STATUS, expect=fit_status(0xF, 2))
    script.read(EST_OFFSET)
    script.read(EST_SCALE)
    script.read(STATUS, mask=0x3F, expect=0x01)
    script.end()
    return script


def offset_sweep():
    rng = random.Random(0x1002)
    script = Script("offset_sweep")
    opening(script, STRESS_BANK)

    # At offsets -47 and -46 the first tap of a window falls in the last lane and in lane 0 of a
    # word, at the oldest end of the sample window. Each half of the sweep passes through both.
    rising = [-48, -47, -46] + list(range(-40, 49, 8))
    falling = list(range(40, -41, -8)) + [-46, -47, -48]
    offsets = rising + falling

    baseline = 16
    start, width, position = 300, 128, 364
    first_spectrum(script, rng, len(offsets), [
        (BASELINE, baseline), (GAIN, 0), (THRESHOLD, 100),
        (WINDOW[0], window(start, width)), (REFERENCE[0], reference(position)), (COMMIT, 1)])

    script.words(random_words(rng, 8), push=False)
    for number, offset in enumerate(offsets):
        # One idle word at the turn moves the falling half to the other push parity, so both
        # ends of the sweep are resampled at both delays.
        if number == len(rising):
            script.words(random_words(rng, 1), push=False)
        samples = dense(rng)
        quiet(samples, rng, start, width, baseline)
        triangle(samples, position + offset, 200, 6, baseline)
        script.words(words_of(samples))
    script.words(random_words(rng, 8), push=False)
    script.wait_drained()

    script.read(EST_OFFSET, expect=(-48 << 16) & 0xFFFFFF)
    script.read(EST_SCALE, expect=0)
    script.read(FIT_STATUS, expect=fit_status(1, 1))
    script.read(CLAMPED, expect=0)
    script.read(DROPPED, expect=0)
    script.read(SPECTRA, expect=2)
    script.end()
    return script


def push_gaps():
    rng = random.Random(0x1003)
    script = Script("push_gaps")
    opening(script, STRESS_BANK)
    first_spectrum(script, rng, 9)

    # Cycles from the previous push; the push 511 cycles after an accepted one is dropped.
    gaps = [512, 513, 515, 514, 511, 1, 516, 513, 513]
    pushes = [0]
    for gap in gaps:
        pushes.append(pushes[-1] + gap)
    length = pushes[-1] + WINDOW_CYCLES
    stream = random_words(rng, length)
    marks = set(pushes)
    accepted = [0]
    for cycle in pushes[1:]:
        if cycle - accepted[-1] >= WINDOW_CYCLES:
            accepted.append(cycle)
    for cycle in accepted:
        stream[cycle:cycle + WINDOW_CYCLES] = words_of(dense(rng))

    script.words(random_words(rng, 8), push=False)
    for cycle, word in enumerate(stream):
        script.data(word, cycle in marks)
    script.words(random_words(rng, 8), push=False)
    script.wait_drained()

    script.read(DROPPED, expect=1)
    script.read(PUSHES, expect=0)
    script.read(SPECTRA, expect=2)
    script.end()
    return script


def closing():
    rng = random.Random(0x1004)
    script = Script("closing")
    opening(script, STRESS_BANK)

    # counting push, then a push exactly one window later
    script.words(random_words(rng, 8), push=False)
    script.words(words_of(dense(rng)))
    script.words(random_words(rng, 8))
    script.write(PUSH_COUNT, 0)
    script.read(DROPPED, expect=1)
    script.read(STATUS, mask=0x04, expect=0x04)
    script.wait_drained()
    script.read(SPECTRA, expect=1)

    # drain_now written while window data flows
    script.words(random_words(rng, 8), push=False)
    script.words(words_of(dense(rng)))
    second = words_of(dense(rng)[:100 * LANES] + bytearray((WINDOW_CYCLES - 100) * LANES))
    script.words(second[:100])
    script.write_nb(CTRL, 3)
    script.words(second[100:], push=False)
    script.zeros(8)
    script.wait_reg()
    script.words(random_words(rng, 16))
    script.read(DROPPED, expect=2)
    script.wait_drained()
    script.read(SPECTRA, expect=2)
    script.read(PUSHES, expect=0)

    # drain_now in the first cycle after a core reset
    script.core_reset(16)
    script.write(CTRL, 3)
    script.words(random_words(rng, 8))
    script.wait_drained()
    script.read(DROPPED, expect=1)
    script.read(SPECTRA, expect=1)

    # the count after the reset is PUSH_COUNT's reset value of 1
    script.write(CTRL, 0)
    load(script, STRESS_BANK)
    script.write(CTRL, 1)
    transient(script, rng, dense(rng))
    script.wait_drained()
    script.read(SPECTRA, expect=2)
    script.read(DROPPED, expect=1)

    # count taken at the first accepted push: written 2 before it and 1 after it, so the
    # spectrum closes at its second push
    script.write(PUSH_COUNT, 2)
    transient(script, rng, dense(rng))
    script.write(PUSH_COUNT, 1)
    script.read(PUSHES, expect=1)
    script.read(STATUS, mask=0x04, expect=0)
    transient(script, rng, dense(rng))
    script.read(PUSHES, expect=2)
    script.read(STATUS, mask=0x04, expect=0x04)

    # pushes in every cycle around the last beat's transfer: the push sampled at its edge is
    # the first accepted, and its spectrum closes at once
    pushes_at_last_beat(script, rng, range(-4, 5))
    script.read(DROPPED, expect=9)
    script.read(PUSHES, expect=1)
    script.read(SPECTRA, expect=3)

    # pushes in every cycle up to the one before the transfer are all dropped
    pushes_at_last_beat(script, rng, range(-4, 0))
    script.read(DROPPED, expect=13)
    script.read(PUSHES, expect=0)
    script.read(STATUS, mask=0x0C, expect=0)

    # a single push one cycle after the transfer
    transient(script, rng, dense(rng))
    pushes_at_last_beat(script, rng, [1])
    script.read(PUSHES, expect=1)
    script.wait_drained()
    script.read(DROPPED, expect=13)
    script.read(SPECTRA, expect=6)
    script.end()
    return script


def core_reset():
    rng = random.Random(0x1005)
    script = Script("core_reset")
    opening(script, STRESS_BANK)

    # reset during a window, with a write in flight
    script.words(random_words(rng, 8), push=False)
    script.words(words_of(dense(rng))[:200])
    script.write_nb(THRESHOLD, 0xAB)
    script.words(random_words(rng, 3), push=False)
    script.core_reset(16)
    script.wait_reg()
    script.read(THRESHOLD, expect=0xAB)
    script.read(PUSHES, expect=0)
    script.read(CTRL, expect=0)
    script.read(STATUS, mask=0x3E, expect=0)
    script.wait_ready()

    # reset during a drain, with a write in flight
    load(script, STRESS_BANK)
    script.write(CTRL, 1)
    transient(script, rng, dense(rng), gap=0)
    script.words(random_words(rng, 8))
    script.read(DROPPED, expect=1)
    script.wait_beats(1000)
    script.write_nb(BASELINE, 0x5A)
    script.zeros(2)
    script.core_reset(16)
    script.wait_reg()
    script.read(BASELINE, expect=0x5A)
    script.read(DROPPED, expect=0)
    script.read(SPECTRA, expect=0)

    # access in the first cycle after a reset
    script.write(PUSH_COUNT, 5)
    script.core_reset(16)
    script.read(PUSH_COUNT, expect=1)
    script.read(ID, expect=ID_VALUE)

    # clean spectrum
    script.wait_ready()
    load(script, STRESS_BANK)
    script.write(CTRL, 1)
    transient(script, rng, dense(rng))
    script.wait_drained()
    script.read(SPECTRA, expect=1)
    script.read(DROPPED, expect=0)

    # one-cycle reset during a window, then a push at the latest ready time
    # The partition's reset then lasts only a few cycles, too few for the window's stages to empty
    # on their own, so the next spectrum shows any stage that the reset does not clear.
    script.words(random_words(rng, 8), push=False)
    script.words(words_of(dense(rng))[:300])
    script.core_reset(1)
    script.write_nb(CTRL, 1)
    script.zeros(INIT_CYCLES)
    script.words(words_of(dense(rng)))
    script.words(random_words(rng, 8), push=False)
    script.wait_reg()
    script.read(DROPPED, expect=0)
    script.wait_drained()
    script.read(SPECTRA, expect=1)
    script.end()
    return script


def reg_reset():
    rng = random.Random(0x1006)
    script = Script("reg_reset")
    opening(script, STRESS_BANK)
    first_spectrum(script, rng, 3)

    # Reset in the middle of the second window; its samples are zero from there on, so the
    # length of the reset does not change the spectrum.
    script.words(random_words(rng, 8), push=False)
    script.words(words_of(dense(rng)))
    second = dense(rng)[:160 * LANES] + bytearray((WINDOW_CYCLES - 160) * LANES)
    second_words = words_of(second)
    script.words(second_words[:160])
    script.write_nb(THRESHOLD, 0x1234)
    script.words(second_words[160:163], push=False)
    script.reg_reset(4)
    script.read_either(THRESHOLD, 0, 0x1234)
    script.zeros(560)
    script.words(words_of(dense(rng)))
    script.words(random_words(rng, 8), push=False)
    script.wait_drained()
    script.read(PUSHES, expect=0)
    script.read(DROPPED, expect=0)
    script.read(SPECTRA, expect=2)

    # access in the first cycle after a reset of an idle port
    script.reg_reset(4)
    script.write(GAIN, 7)
    script.read(GAIN, expect=7)
    script.write(THRESHOLD, 0)
    script.read(THRESHOLD, expect=0)

    # Reset during a coefficient read, the longest core access, at offsets from before the
    # request reaches the core to after its acknowledge returns. A write in the first cycle
    # after the reset must land, and the next read must return its value.
    script.write(CTRL, 0)
    for number, delay in enumerate((0, 16, 24, 32, 40, 48, 56)):
        pair = number % COEF_PAIRS
        script.read_nb(COEF_BASE | pair << 8 | pair, expect=coefficient_word(STRESS_BANK[0], pair))
        script.zeros(delay)
        script.reg_reset(1)
        script.write(BASELINE, 0x11 * (number + 1))
        script.read(BASELINE, expect=0x11 * (number + 1))

    # A read taken during the init sweep is held until the sweep ends, so it is still in the
    # core long after the reset, and the write must wait for the core's busy level.
    script.core_reset(16)
    script.read_nb(COEF_BASE | 2 << 8 | 1, expect=coefficient_word(STRESS_BANK[0], 1))
    script.zeros(40)
    script.reg_reset(1)
    script.write(BASELINE, 0x5A)
    script.read(BASELINE, expect=0x5A)
    script.read(ERROR, expect=0)
    script.end()
    return script


def peaks():
    rng = random.Random(0x1007)
    script = Script("peaks")
    opening(script, FRACTIONAL_BANK)
    first_spectrum(script, rng, 0)

    baseline = 20

    def measured(settings, peak_list, status, reads, status_mask=FULL):
        for address, value in settings:
            script.write(address, value)
        script.write(COMMIT, 1)
        script.read(COMMIT, mask=0x3, expect=0x1)
        samples = dense(rng)
        quiet(samples, rng, 0, 1024, baseline)
        for center, height in peak_list:
            gaussian(samples, rng, center, height, 2.0, baseline)
        transient(script, rng, samples)
        script.read(COMMIT, mask=0x1, expect=0)
        script.read(FIT_STATUS, mask=status_mask, expect=status)
        for i in reads:
            script.read(CENTROID[i])
        script.read(EST_OFFSET)
        script.read(EST_SCALE)

    def drift(position):
        return position * (1 + 2e-4) + 0.6

    # no valid peak: every area is below the threshold
    measured([(BASELINE, baseline), (THRESHOLD, 2000), (GAIN, 0),
              (WINDOW[0], window(100, 40)), (REFERENCE[0], reference(120)),
              (WINDOW[1], window(300, 40)), (REFERENCE[1], reference(320))],
             [(drift(120), 30), (drift(320), 30)], fit_status(0, 0), [0, 1], status_mask=0x3F)

    # one valid peak, one enabled window without signal
    measured([(THRESHOLD, 200)], [(drift(120), 120)], fit_status(1, 1), [0, 1])

    # two valid peaks on distinct references
    measured([(WINDOW[1], window(300, 40, 0)),
              (WINDOW[2], window(600, 64)), (REFERENCE[2], reference(630))],
             [(drift(120), 120), (drift(630), 110)], fit_status(0b0101, 2), [0, 2])

    # four valid peaks, the last window ending at bin 1023
    measured([(GAIN, 1), (WINDOW[1], window(300, 40)),
              (WINDOW[3], window(960, 64)), (REFERENCE[3], reference(1000))],
             [(drift(120), 120), (drift(320), 100), (drift(630), 110), (drift(1000), 90)],
             fit_status(0xF, 2), [0, 1, 2, 3])

    # empty window at threshold 0
    measured([(THRESHOLD, 0), (GAIN, 0), (WINDOW[2], window(600, 64, 0)),
              (WINDOW[3], window(960, 64, 0))],
             [(drift(120), 120)], fit_status(1, 1), [0, 1])

    # two windows on one reference position
    measured([(THRESHOLD, 200), (WINDOW[1], window(140, 30)), (REFERENCE[1], reference(120))],
             [(121.3, 120), (152.6, 100)], fit_status(0b0011, 1), [0, 1])

    # window cut off at bin 1023
    measured([(GAIN, 2), (WINDOW[1], window(300, 40, 0)),
              (WINDOW[3], window(1000, 128)), (REFERENCE[3], reference(1011))],
             [(drift(120), 120), (drift(1011), 100)], fit_status(0b1001, 2), [0, 3])

    # three valid peaks and one under the threshold
    measured([(GAIN, 3), (THRESHOLD, 400),
              (WINDOW[1], window(300, 40)), (REFERENCE[1], reference(320)),
              (WINDOW[2], window(600, 64)),
              (WINDOW[3], window(960, 64)), (REFERENCE[3], reference(1000))],
             [(drift(120), 120), (drift(320), 100), (drift(630), 20), (drift(1000), 90)],
             fit_status(0b1011, 2), [0, 1, 2, 3])

    # window from an odd start bin to an even end bin
    measured([(WINDOW[1], window(301, 40))],
             [(drift(120), 120), (drift(320), 100), (drift(630), 110), (drift(1000), 90)],
             fit_status(0xF, 2), [0, 1, 2, 3])

    half_written(script, rng, baseline)

    script.read(CLAMPED, expect=0)
    script.write(CTRL, 3)
    script.wait_drained()
    script.read(SPECTRA, expect=2)
    script.end()
    return script


def half_written(script, rng, baseline):
    """One peak in use with pushes back to back, while the host moves its window from 200 to
    600 and its reference from 230 to 630 in two writes and then commits."""
    for address, value in [(BASELINE, baseline), (THRESHOLD, 200), (GAIN, 2),
                           (WINDOW[0], window(200, 64)), (REFERENCE[0], reference(230)),
                           (WINDOW[1], window(301, 40, 0)), (WINDOW[2], window(600, 64, 0)),
                           (WINDOW[3], window(960, 64, 0)), (INIT_OFFSET, 0), (INIT_SCALE, 0),
                           (COMMIT, 3)]:
        script.write(address, value)

    # Both lock masses are in every transient. Register accesses start only between
    # transients, whose first and last words are zero, since a timing variant may let a
    # non-blocking start take a cycle of zeros.
    def lock_masses():
        samples = dense(rng)
        quiet(samples, rng, 0, 1024, baseline)
        for center in (230.25, 630.25):
            gaussian(samples, rng, center, 120, 2.0, baseline)
        samples[:LANES] = bytes(LANES)
        samples[-LANES:] = bytes(LANES)
        return words_of(samples)

    # The window write lands after the first push, and the reference write and the commit
    # each after the push that follows them, so three pushes come between the two writes
    # and the sixth push is the first to take the new set.
    steps = [
        lambda: script.write_nb(WINDOW[0], window(600, 64)),
        lambda: script.read_nb(EST_OFFSET),
        lambda: script.read_nb(CENTROID[0]),
        lambda: script.write_nb(REFERENCE[0], reference(630)),
        lambda: script.write_nb(COMMIT, 1),
        lambda: script.read_nb(EST_OFFSET),
        lambda: script.read_nb(CENTROID[0]),
        lambda: script.read_nb(FIT_STATUS, expect=fit_status(1, 1)),
    ]
    for step in steps:
        script.wait_reg()
        step()
        script.words(lock_masses())
    script.wait_reg()

    script.read(COMMIT, mask=0x1, expect=0)
    script.read(CENTROID[0])
    script.read(EST_OFFSET)
    script.read(EST_SCALE, expect=0)


def clamps():
    rng = random.Random(0x1008)
    script = Script("clamps")
    opening(script, FRACTIONAL_BANK)
    first_spectrum(script, rng, 0)

    baseline = 20
    limit_offset = 48 << 16

    def measured(settings, peak_list, status, offset=None, scale=None, clamped=None):
        status_mask = FULL if status & 0x30 else 0x3F
        for address, value in settings:
            script.write(address, value)
        samples = dense(rng)
        for start, width in ((0, 400), (600, 424)):
            quiet(samples, rng, start, width, baseline)
        for center in peak_list:
            gaussian(samples, rng, center, 120, 2.0, baseline)
        transient(script, rng, samples)
        script.read(FIT_STATUS, mask=status_mask, expect=status)
        script.read(EST_OFFSET, expect=None if offset is None else offset & 0xFFFFFF)
        script.read(EST_SCALE, expect=None if scale is None else scale & 0xFFFF)
        script.read(CLAMPED, expect=clamped)

    # offset beyond +48 and -48
    measured([(BASELINE, baseline), (THRESHOLD, 100), (GAIN, 0),
              (WINDOW[0], window(200, 100)), (REFERENCE[0], reference(210)), (COMMIT, 1)],
             [275.0], fit_status(1, 1, 1), limit_offset, 0, 1)
    measured([(REFERENCE[0], reference(290)), (COMMIT, 1)],
             [215.0], fit_status(1, 1, 1), -limit_offset, 0, 2)

    # scale and offset beyond together, both signs
    measured([(WINDOW[0], window(130, 60)), (REFERENCE[0], reference(100)),
              (WINDOW[2], window(940, 60)), (REFERENCE[2], reference(900)), (COMMIT, 1)],
             [155.0, 965.0], fit_status(0b0101, 2, 1), limit_offset, 8192, 3)
    measured([(WINDOW[0], window(70, 60)), (REFERENCE[0], reference(150)),
              (WINDOW[2], window(860, 60)), (REFERENCE[2], reference(950)), (COMMIT, 1)],
             [95.0, 885.0], fit_status(0b0101, 2, 1), -limit_offset, -8192, 4)

    # initial estimate loaded by the commit, an enabled window without signal
    measured([(WINDOW[2], window(860, 60, 0)),
              (INIT_OFFSET, -344064 & 0xFFFFFF), (INIT_SCALE, -1234 & 0xFFFF), (COMMIT, 3)],
             [], fit_status(0, 0), -344064, -1234, 4)

    # initial estimate beyond the limits, then a fit in the same transient
    script.write(INIT_OFFSET, 0x7FFFFF)
    script.write(INIT_SCALE, 0x8000)
    script.write(COMMIT, 1)
    script.read(COMMIT, mask=0x3, expect=0x1)
    measured([(GAIN, 1), (WINDOW[0], window(200, 100)), (REFERENCE[0], reference(210)),
              (COMMIT, 3)],
             [220.0], fit_status(1, 1), None, -8192, 4)

    # scale alone beyond its limit
    measured([(GAIN, 0), (WINDOW[0], window(180, 60)), (REFERENCE[0], reference(200)),
              (WINDOW[2], window(780, 60)), (REFERENCE[2], reference(800)), (COMMIT, 1)],
             [201.0, 804.0], fit_status(0b0101, 2, 1), None, 8192, 5)

    script.write(CTRL, 5)
    script.read(CLAMPED, expect=0)
    script.read(CTRL, expect=1)
    script.write(CTRL, 3)
    script.wait_drained()
    script.read(SPECTRA, expect=2)
    script.end()
    return script


def ready_random():
    rng = random.Random(0x1009)
    script = Script("ready_random")
    opening(script, STRESS_BANK)

    script.ready_mode(1, 128, 0x5EED1234)
    transient(script, rng, dense(rng))
    script.wait_beats(1500)
    script.ready_mode(2)
    script.zeros(300)
    script.ready_mode(1, 64, 0x0BADCAFE)
    script.wait_drained()
    script.read(SPECTRA, expect=1)
    script.read(STATUS, mask=0x3E, expect=0)

    # pushes in every cycle around the last beat's transfer, which the bench holds for a few
    # cycles: the push sampled at its edge is the first accepted
    script.ready_mode(1, 128, 0x2468ACE1)
    transient(script, rng, dense(rng))
    pushes_at_last_beat(script, rng, range(-4, 5))
    script.read(DROPPED, expect=8)
    script.read(PUSHES, expect=1)
    pushes_at_last_beat(script, rng, range(-4, 0))
    script.read(DROPPED, expect=12)
    script.read(PUSHES, expect=0)
    script.read(SPECTRA, expect=3)
    script.read(STATUS, mask=0x3E, expect=0)
    script.end()
    return script


def coefficients():
    rng = random.Random(0x100A)
    script = Script("coefficients")
    script.wait_ready()

    script.read(ID, expect=ID_VALUE)
    script.write(0x009, FULL)
    script.read(0x009, expect=0)
    script.read(0x7FF, expect=0)
    script.write(0x00C, FULL)
    script.read(0x00C, expect=0)

    bank = {}
    for phase in range(PHASES):
        bank[phase] = [rng.randint(-32768, 32767) for _ in range(STORED_TAPS)]
    bank[17][0] = -32768
    bank[17][7] = 32767
    load(script, bank)

    partition_base = {p: COEF_BASE | p << 8 for p in range(4)}
    for phase in range(PHASES):
        for pair in range(COEF_PAIRS):
            script.read(partition_base[2] + 4 * phase + pair,
                        expect=coefficient_word(bank[phase], pair))
    for partition in (0, 1, 3):
        for phase in rng.sample(range(PHASES), 6):
            pair = rng.randrange(4)
            script.read(partition_base[partition] + 4 * phase + pair,
                        expect=coefficient_word(bank[phase], pair))

    # unmapped pages beside the register and coefficient pages
    script.write(BASELINE, 0xA5)
    for page in (0x400, 0xC00):
        script.read(page | BASELINE, expect=0)
        script.read(page | 4 * 6 + 1, expect=0)
        script.write(page | BASELINE, 0x3C)
        script.write(page | 4 * 6 + 1, 0x0BAD0BAD)
    script.read(BASELINE, expect=0xA5)
    for partition in range(4):
        script.read(partition_base[partition] + 4 * 6 + 1, expect=coefficient_word(bank[6], 1))

    # rejected while enable is set
    target = COEF_BASE + 4 * 5 + 2
    script.write(CTRL, 1)
    script.read(partition_base[1] + 4 * 5 + 2, expect=0)
    script.read(ERROR, expect=1)
    script.read(STATUS, mask=0x20, expect=0x20)
    script.write(ERROR, 1)
    script.read(ERROR, expect=0)
    script.write(target, 0x12345678)
    script.read(ERROR, expect=1)
    script.write(ERROR, 0)
    script.read(ERROR, expect=1)
    script.write(ERROR, 1)
    script.read(ERROR, expect=0)

    # rejected while only closing holds, the drain being stalled
    script.ready_mode(2)
    transient(script, rng, dense(rng))
    script.write(PUSH_COUNT, 0)
    script.write(CTRL, 0)
    script.zeros(800)
    script.read(STATUS, mask=0x0E, expect=0x0C)
    script.write(target, 0x12345678)
    script.read(ERROR, expect=1)
    script.write(ERROR, 1)
    script.ready_mode(0)
    script.wait_drained()

    # rejected while only a window is in flight
    script.write(CTRL, 1)
    script.words(random_words(rng, 8), push=False)
    script.words(random_words(rng, 8))
    script.write(CTRL, 0)
    script.read(partition_base[3] + 4 * 9 + 1, expect=0)
    script.read(STATUS, mask=0x2E, expect=0x22)
    script.write(target, 0x12345678)
    script.zeros(800)
    script.read(STATUS, mask=0x0E, expect=0)
    script.write(ERROR, 1)
    script.read(STATUS, mask=0x3F, expect=0x01)
    script.read(partition_base[3] + 4 * 9 + 1, expect=coefficient_word(bank[9], 1))
    script.write(CTRL, 3)
    script.wait_drained()
    script.write(CTRL, 0)

    # nothing changed by the rejected writes
    script.read(partition_base[3] + 4 * 5 + 2, expect=coefficient_word(bank[5], 2))
    script.read(partition_base[0] + 4 * 5 + 2, expect=coefficient_word(bank[5], 2))
    script.read(SPECTRA, expect=2)
    script.end()
    return script


def mbist():
    rng = random.Random(0x100B)
    script = Script("mbist")
    script.wait_ready()
    script.mbist(MBIST_LIMIT, BIST_END, hold=200)
    script.core_reset(8)
    opening(script, STRESS_BANK)
    transient(script, rng, dense(rng))
    script.wait_drained()
    script.read(SPECTRA, expect=1)
    script.read(DROPPED, expect=0)

    # spectrum in test mode, where every reset follows its pin
    script.test_mode(1)
    script.core_reset(8)
    script.reg_reset(4)
    script.read(ID, expect=ID_VALUE)
    script.wait_ready()
    script.write(CTRL, 1)
    transient(script, rng, dense(rng))
    script.wait_drained()
    script.read(SPECTRA, expect=1)
    script.test_mode(0)
    script.end()
    return script


def mbist_faults():
    """One stuck-at bit at a time in each kind of SRAM, runs back to back with no core reset."""
    script = Script("mbist_faults")
    script.wait_ready()

    # A partition bit stuck at 0 shows only to the r1 reads, so an engine that skips them misses it
    runs = [
        (sram_fault("coef", 0, 37, 21, 0, partition=0), BIST_END),
        (sram_fault("sum", 0, 200, 50, 0, partition=1), BIST_END),
        (sram_fault("delay", 2, 93, 14, 1), delay_fault_edge(93, 1)),
        (sram_fault("delay", 1, 5, 30, 0), delay_fault_edge(5, 0)),
        (0, None),
    ]
    for number, (fault, fail) in enumerate(runs):
        if number:
            script.cycles(BIST_GAP)
        script.mbist(MBIST_LIMIT, BIST_END, hold=20, fail=fail, fault=fault)

    script.core_reset(8)
    script.wait_ready()
    script.read(SPECTRA, expect=0)
    script.end()
    return script


SCENARIOS = [workload, offset_sweep, push_gaps, closing, core_reset, reg_reset, peaks, clamps,
             ready_random, coefficients, mbist, mbist_faults]


# CHECKS ON THE STIMULUS

def check_statistics(name, statistics):
    kinds = statistics["fit_kinds"]
    if name == "workload" and kinds.count(2) < 8:
        raise ScenarioError("workload: fewer than eight fits of kind 2")
    if name == "offset_sweep" and (statistics["shift_min"], statistics["shift_max"]) != (-48, 48):
        raise ScenarioError("offset_sweep: the shift does not reach -48 and +48")
    if name == "clamps" and (statistics["shift_min"], statistics["shift_max"]) != (-52, 51):
        raise ScenarioError("clamps: the shift does not reach its extremes")
    if name in ("offset_sweep", "push_gaps", "ready_random"):
        if not statistics["saturated_high"] or not statistics["saturated_low"]:
            raise ScenarioError(f"{name}: results do not saturate both ways")


# DRIVER

def build(builder):
    script = builder()
    outcome = run_variants(script)
    check_statistics(script.name, outcome.statistics)
    return script, outcome


def main():
    parser = argparse.ArgumentParser(description="Write the bench scenarios with their expected values.")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    arguments = parser.parse_args()

    builders = {builder.__name__: builder for builder in SCENARIOS}
    names = arguments.names or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"unknown scenario {', '.join(unknown)}")

    os.makedirs(arguments.out, exist_ok=True)
    print(f"{'scenario':<14}{'lines':>8}{'cycles':>9}{'drains':>8}{'reads':>7}  phases  shift")
    for name in names:
        script, outcome = build(builders[name])
        lines = render(script, outcome)
        with open(os.path.join(arguments.out, name + ".hex"), "w") as output:
            output.write("\n".join(lines) + "\n")
        statistics = outcome.statistics
        reads = sum(1 for c in script.commands if c.name.startswith("READ"))
        print(f"{name:<14}{len(lines):>8}{outcome.cycles:>9}{len(outcome.drains):>8}{reads:>7}"
              f"  {len(statistics['phases']):>6}  {statistics['shift_min']}..{statistics['shift_max']}")


if __name__ == "__main__":
    main()
