import heapq
import os
import re


def package_constant(name):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "common", "lira_pkg.sv")
    with open(path) as source:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, source.read())
    if match is None:
        raise RuntimeError(f"{name} not found in {path}")
    return int(match.group(1))


# SIZES
TAPS = package_constant("TAPS")       # taps used by the filter
STORED_TAPS = 8                       # coefficient slots per phase, as the register map holds them
COEF_PAIRS = STORED_TAPS // 2
LANES = 16
PARTS = 4
PART_LANES = 4
PAIRS = 2
PHASES = 64
BINS = 8192
WINDOW_CYCLES = 512
WORDS = WINDOW_CYCLES // 2
BEATS = BINS // 2
LOCK_BINS = 1024
LOCK_WINDOWS = 4
DELAY_CYCLES = 128
INIT_CYCLES = 300
FLUSH_CYCLES = 700

# NUMBER FORMATS
OFFSET_LIMIT = 48 << 16
SCALE_LIMIT = 1 << 13
FIT_SCALE_LIMIT = 65535
RESULT_MIN = -8192
RESULT_MAX = 8191
SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1
MASK32 = 0xFFFFFFFF
LIMIT_WORDS = (SUM_MAX & MASK32, SUM_MIN & MASK32)

# REGISTER MAP
ID = 0x000
CTRL = 0x001
STATUS = 0x002
ERROR = 0x003
PUSH_COUNT = 0x004
PUSHES = 0x005
DROPPED = 0x006
CLAMPED = 0x007
SPECTRA = 0x008
BASELINE = 0x010
THRESHOLD = 0x011
GAIN = 0x012
INIT_OFFSET = 0x013
INIT_SCALE = 0x014
COMMIT = 0x015
WINDOW = (0x018, 0x01A, 0x01C, 0x01E)
REFERENCE = (0x019, 0x01B, 0x01D, 0x01F)
EST_OFFSET = 0x020
EST_SCALE = 0x021
FIT_STATUS = 0x022
CENTROID = (0x024, 0x025, 0x026, 0x027)
COEF_BASE = 0x800
COEF_END = 0xC00

ID_VALUE = 0x4C524131

STAGED_MASKS = {
    BASELINE: 0xFF,
    THRESHOLD: 0xFFFF,
    GAIN: 0xF,
    INIT_OFFSET: 0xFFFFFF,
    INIT_SCALE: 0xFFFF,
}
for _address in WINDOW:
    STAGED_MASKS[_address] = 0x807F03FF
for _address in REFERENCE:
    STAGED_MASKS[_address] = 0xFFFF

ZERO_WORD = bytes(LANES)


class ScenarioError(Exception):
    """A scenario asks for behaviour that the interface does not define."""


# ARITHMETIC

def saturating_add(total, result):
    """A sum at a limit stays there until the drain, any other clamps at the limits."""
    if total in (SUM_MIN, SUM_MAX):
        return total
    return max(SUM_MIN, min(SUM_MAX, total + result))


def at_limit(beat):
    return (beat & MASK32) in LIMIT_WORDS or (beat >> 32) in LIMIT_WORDS


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tdiv(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def clamp(value, limit):
    return max(-limit, min(limit, value))


# FILTER

def filter_output(taps, samples):
    accumulator = 0
    for coefficient, sample in zip(taps, samples):
        accumulator += coefficient * sample
    result = (accumulator + 512) >> 10
    return max(RESULT_MIN, min(RESULT_MAX, result))


def phase_track(offset, scale, cycles=WINDOW_CYCLES):
    deviation = offset << 8
    track = []
    for _ in range(cycles):
        track.append((deviation >> 24, (deviation >> 18) & (PHASES - 1)))
        deviation += scale << 4
    return track


# LOCK-MASS MEASUREMENT AND FIT

def measure_window(samples, start, width_m1, baseline):
    last = min(start + width_m1, LOCK_BINS - 1)
    area = 0
    moment = 0
    for position in range(start, last + 1):
        excess = max(samples[position] - baseline, 0)
        area += excess
        moment += (position - start) * excess
    return area, moment


def centroid(start, area, moment):
    if area == 0:
        return start * 1024
    return start * 1024 + (moment * 1024) // area


def fit(peaks):
    """peaks: (measured m, reference r) of every valid window; returns (kind, F_O, F_K)."""
    count = len(peaks)
    if count == 0:
        return 0, None, None

    references = [reference * 16 for _, reference in peaks]
    deviations = [measured - reference * 16 for measured, reference in peaks]
    sum_r = sum(references)
    sum_d = sum(deviations)
    sum_rd = sum(r * d for r, d in zip(references, deviations))
    sum_rr = sum(r * r for r in references)
    denominator = count * sum_rr - sum_r * sum_r
    numerator = count * sum_rd - sum_r * sum_d

    if denominator == 0:
        return 1, tdiv(sum_d * 64, count), None

    slope = clamp(tdiv(numerator << 24, denominator), FIT_SCALE_LIMIT)
    offset = tdiv((sum_d << 24) - slope * sum_r, count << 18)
    return 2, offset, slope


def blend(offset, scale, kind, fit_offset, fit_scale, gain):
    if kind == 0:
        return offset, scale, False

    raw_offset = offset + ((fit_offset - offset) >> gain)
    new_offset = clamp(raw_offset, OFFSET_LIMIT)
    clamped = new_offset != raw_offset

    new_scale = scale
    if kind == 2:
        raw_scale = scale + ((fit_scale - scale) >> gain)
        new_scale = clamp(raw_scale, SCALE_LIMIT)
        clamped = clamped or new_scale != raw_scale
    return new_offset, new_scale, clamped


# DRAIN ORDER

def beat_source(beat):
    """Partition and drain address {pair, parity, word} of a drain beat."""
    partition = (beat % 8) // 2
    pair = beat % 2
    parity = (beat // 8) % 2
    word = beat // 16
    return partition, (pair << 9) | (parity << 8) | word


def word_bins(partition, pair, parity, word):
    cycle = 2 * word + parity
    low = 16 * cycle + PART_LANES * partition + 2 * pair
    return low, low + 1


# SETTINGS

class Settings:
    """One working set of the lock-mass and blend settings."""

    def __init__(self, staged):
        self.baseline = staged[BASELINE]
        self.threshold = staged[THRESHOLD]
        self.gain = staged[GAIN]
        self.windows = []
        for i in range(LOCK_WINDOWS):
            value = staged[WINDOW[i]]
            self.windows.append((value >> 31 & 1, value & 0x3FF, value >> 16 & 0x7F))
        self.references = [staged[REFERENCE[i]] for i in range(LOCK_WINDOWS)]


class Timing:
    """Latencies that the interface leaves open; scenarios must not depend on them."""

    def __init__(self, **values):
        self.access_land = 10        # access start to its effect in core_clk
        self.access_cycles = 80      # access start to its completion at the bench
        self.replay_land = 30        # core reset release to a replayed access
        self.reg_clock_ratio = 7.75
        self.reg_reset_extra = 4
        self.fit_delay = 90          # accepted push to the new estimate
        self.busy_cycles = FLUSH_CYCLES
        self.drain_latency = 8
        self.init_cycles = 280
        self.mbist_cycles = 2600
        self.marker_cycles = 0       # cycles taken by MARK, READY_MODE and a non-blocking start
        self.wait_slack = 1          # cycles between a met wait condition and the next command
        self.random_ready = "alternate"
        self.push_count_rule = "first_push"
        self.reg_reset_write = "done"
        for name, value in values.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)


# BLOCK

class Transient:

    def __init__(self, push_cycle, settings):
        self.push_cycle = push_cycle
        self.settings = settings
        self.offset = 0
        self.scale = 0


class LiraAcc:
    """Lira-ACC as seen at its ports, one core_clk cycle per tick."""

    def __init__(self, timing=None, strict=True):
        self.timing = timing or Timing()
        self.strict = strict
        self.cycle = 0
        self.command = None
        self.words = {}
        self.coefficients = [[[None] * STORED_TAPS for _ in range(PHASES)] for _ in range(PARTS)]
        self.missing_phases = set()
        self.needs_reset = False
        self.in_reset = False
        self.drains = []
        self.statistics = {
            "accepted": 0, "dropped": 0, "saturated_high": 0, "saturated_low": 0,
            "sums_clamped_high": 0, "sums_clamped_low": 0, "sums_held_high": 0, "sums_held_low": 0,
            "limit_beats": 0,
            "shift_min": None, "shift_max": None, "phases": set(), "fit_kinds": [],
        }
        self._reset_state()
        self._release(0)

    # RESET

    def _reset_state(self):
        self.enable = 0
        self.push_count = 1
        self.staged = {address: 0 for address in STAGED_MASKS}
        self.working = Settings(self.staged)
        self.commit_pending = 0
        self.commit_load = 0
        self.error = 0
        self.sum_saturated = 0
        self.limit_sent = 0
        self.limit_seen = 0
        self.pushes = 0
        self.dropped = 0
        self.clamped = 0
        self.spectra = 0
        self.offset = 0
        self.scale = 0
        self.fit_valid = 0
        self.fit_kind = 0
        self.fit_clamped = 0
        self.centroids = [0] * LOCK_WINDOWS
        self.centroid_defined = [True] * LOCK_WINDOWS
        self.spectrum_count = 1
        self.count_taken = self.timing.push_count_rule != "first_push"
        self.last_push = None
        self.busy_until = 0
        self.closing = False
        self.closing_cause = None
        self.draining = False
        self.drain_beats = None
        self.drain_first = 0
        self.next_beat = 0
        self.events = []
        self.event_sequence = 0
        self.beats_received = 0

    def core_reset(self):
        self.in_reset = True
        self._reset_state()

    def core_release(self):
        self.in_reset = False
        self._release(self.cycle)

    def _release(self, cycle):
        self.ready_cycle = cycle + self.timing.init_cycles
        self.stream_start = cycle
        self.accum = [[[[[0, 0] for _ in range(WORDS)] for _ in range(2)]
                       for _ in range(PAIRS)] for _ in range(PARTS)]
        self.needs_reset = False

    def preload(self, partition, pair, parity, word, value):
        """Sets one sum word as the bench does through its SRAM model, while the engine is idle."""
        if not self.ready() or self.busy() or self.closing:
            raise ScenarioError("sum preload while the engine is not idle")
        self.accum[partition][pair][parity][word] = [sign_extend(value, 32), sign_extend(value >> 32, 32)]

    def mbist(self):
        if self.busy() or self.closing:
            raise ScenarioError("memory BIST started while the engine is active")
        self.coefficients = [[[None] * STORED_TAPS for _ in range(PHASES)] for _ in range(PARTS)]
        self.accum = None
        self.needs_reset = True

    # STATE

    def ready(self):
        return not self.in_reset and not self.needs_reset and self.cycle >= self.ready_cycle

    def busy(self):
        return self.cycle < self.busy_until

    def status(self):
        return (int(self.ready())
                | int(self.busy()) << 1
                | int(self.closing) << 2
                | int(self.draining) << 3
                | self.commit_pending << 4
                | self.error << 5
                | self.sum_saturated << 6)

    # CLOCK

    def tick(self, word=ZERO_WORD, push=False, sum_ready=True):
        if len(word) != LANES:
            raise ValueError("a converter word holds 16 samples")
        if any(word):
            self.words[self.cycle] = bytes(word)

        if not self.in_reset:
            self._run_events()
            self._run_drain(sum_ready)
            if push:
                self._push()

        self.cycle += 1

    def _schedule(self, delay, action, *arguments):
        self.event_sequence += 1
        heapq.heappush(self.events, (self.cycle + delay, self.event_sequence, action, arguments))

    def _run_events(self):
        while self.events and self.events[0][0] <= self.cycle:
            _, _, action, arguments = heapq.heappop(self.events)
            action(*arguments)

    # PUSH ACCEPTANCE

    def _push(self):
        if not self.enable:
            return
        if self.needs_reset:
            raise ScenarioError("push after memory BIST without a core reset")

        spaced = self.last_push is None or self.cycle - self.last_push >= WINDOW_CYCLES
        if not self.ready() or not spaced or self.closing:
            self.dropped = (self.dropped + 1) & MASK32
            self.statistics["dropped"] += 1
            return

        self.statistics["accepted"] += 1
        self.last_push = self.cycle
        self.busy_until = self.cycle + self.timing.busy_cycles

        if self.commit_pending:
            self.working = Settings(self.staged)
            if self.commit_load:
                self.offset = clamp(sign_extend(self.staged[INIT_OFFSET], 24), OFFSET_LIMIT)
                self.scale = clamp(sign_extend(self.staged[INIT_SCALE], 16), SCALE_LIMIT)
            self.commit_pending = 0
            self.commit_load = 0

        if self.pushes == 0 and self.timing.push_count_rule == "first_push" and not self.count_taken:
            self.spectrum_count = self.push_count
            self.count_taken = True
        self.pushes = (self.pushes + 1) & 0xFFFF

        transient = Transient(self.cycle, self.working)
        self._schedule(self.timing.fit_delay, self._fit, transient)
        self._schedule(DELAY_CYCLES, self._window_start, transient)
        self._schedule(600, self._accumulate, transient)

        count = self.push_count if self.timing.push_count_rule == "live" else self.spectrum_count
        if count != 0 and self.pushes == count:
            self._start_closing()

    def _start_closing(self):
        self.closing = True
        self.closing_cause = self.command

    # STREAM

    def word_at(self, cycle):
        if cycle < self.stream_start:
            raise ScenarioError(f"cycle {cycle} precedes the last core reset")
        if cycle >= self.cycle:
            raise ScenarioError(f"cycle {cycle} has not arrived yet")
        return self.words.get(cycle, ZERO_WORD)

    def samples(self, push_cycle, first, count):
        first_word = first >> 4
        last_word = (first + count - 1) >> 4
        stream = b"".join(self.word_at(push_cycle + w) for w in range(first_word, last_word + 1))
        offset = first - first_word * LANES
        return stream[offset:offset + count]

    # ESTIMATE PATH

    def _fit(self, transient):
        settings = transient.settings
        if not any(enabled for enabled, _, _ in settings.windows):
            return

        samples = self.samples(transient.push_cycle, 0, LOCK_BINS)
        peaks = []
        valid = 0
        for i, (enabled, start, width_m1) in enumerate(settings.windows):
            area, moment = measure_window(samples, start, width_m1, settings.baseline)
            self.centroids[i] = centroid(start, area, moment) if area > 0 else 0
            self.centroid_defined[i] = bool(enabled)
            if enabled and area > 0 and area >= settings.threshold:
                valid |= 1 << i
                peaks.append((centroid(start, area, moment), settings.references[i]))

        kind, fit_offset, fit_scale = fit(peaks)
        self.offset, self.scale, clamped = blend(
            self.offset, self.scale, kind, fit_offset, fit_scale, settings.gain)
        self.fit_valid = valid
        self.fit_kind = kind
        self.fit_clamped = int(clamped)
        if clamped:
            self.clamped = (self.clamped + 1) & MASK32
        self.statistics["fit_kinds"].append(kind)

    def _window_start(self, transient):
        transient.offset = self.offset
        transient.scale = self.scale

    # PARTITIONS

    def _accumulate(self, transient):
        if self.accum is None:
            raise ScenarioError("accumulation after memory BIST without a core reset")

        margin = 64
        samples = self.samples(transient.push_cycle, -margin, BINS + 2 * margin)
        track = phase_track(transient.offset, transient.scale)
        statistics = self.statistics

        for cycle, (shift, phase) in enumerate(track):
            statistics["phases"].add(phase)
            if statistics["shift_min"] is None or shift < statistics["shift_min"]:
                statistics["shift_min"] = shift
            if statistics["shift_max"] is None or shift > statistics["shift_max"]:
                statistics["shift_max"] = shift

            for partition in range(PARTS):
                taps = self.coefficients[partition][phase][:TAPS]
                if None in taps:
                    self.missing_phases.add(phase)
                    if self.strict:
                        raise ScenarioError(f"window uses phase {phase}, whose coefficients are not loaded")
                    taps = [0] * TAPS

                for lane in range(PART_LANES):
                    first = 16 * cycle + PART_LANES * partition + lane + shift - (TAPS // 2 - 1)
                    result = filter_output(taps, samples[first + margin:first + margin + TAPS])
                    if result == RESULT_MAX:
                        statistics["saturated_high"] += 1
                    elif result == RESULT_MIN:
                        statistics["saturated_low"] += 1
                    word = self.accum[partition][lane // 2][cycle % 2][cycle // 2]
                    total = word[lane % 2]
                    word[lane % 2] = saturating_add(total, result)
                    if total == SUM_MAX and result < 0:
                        statistics["sums_held_high"] += 1
                    elif total == SUM_MIN and result > 0:
                        statistics["sums_held_low"] += 1
                    elif total + result > SUM_MAX:
                        statistics["sums_clamped_high"] += 1
                    elif total + result < SUM_MIN:
                        statistics["sums_clamped_low"] += 1

    # DRAIN

    def _record_limits(self):
        self.sum_saturated |= self.limit_seen
        self.limit_seen = self.limit_sent
        self.limit_sent = 0

    def _run_drain(self, sum_ready):
        self._record_limits()
        if self.closing and not self.draining and self.ready() and not self.busy():
            self._start_drain()

        if self.draining and self.cycle >= self.drain_first and sum_ready:
            if at_limit(self.drain_beats[self.next_beat]):
                self.limit_sent = 1
                self.statistics["limit_beats"] += 1
            self.beats_received += 1
            self.next_beat += 1
            if self.next_beat == BEATS:
                self._end_spectrum()

    def _start_drain(self):
        beats = []
        for beat in range(BEATS):
            partition, address = beat_source(beat)
            word = self.accum[partition][address >> 9][address >> 8 & 1][address & 0xFF]
            beats.append((word[1] & MASK32) << 32 | (word[0] & MASK32))
            word[0] = 0
            word[1] = 0
        self.drains.append((self.closing_cause, beats))
        self.drain_beats = beats
        self.draining = True
        self.drain_first = self.cycle + self.timing.drain_latency
        self.next_beat = 0

    def _end_spectrum(self):
        self.closing = False
        self.draining = False
        self.spectra = (self.spectra + 1) & MASK32
        self.pushes = 0
        self.spectrum_count = self.push_count
        self.count_taken = self.timing.push_count_rule != "first_push"

    # REGISTER PORT

    def write(self, address, value):
        if self.in_reset:
            raise ScenarioError("register write lands during a core reset")
        value &= MASK32

        if address == CTRL:
            self.enable = value & 1
            if value & 2 and not self.closing:
                self._start_closing()
            if value & 4:
                self.dropped = 0
                self.clamped = 0
                # The clear lands at the next edge, where a recorded limit beat sets the bit again.
                self.sum_saturated = self.limit_seen
        elif address == ERROR:
            if value & 1:
                self.error = 0
        elif address == PUSH_COUNT:
            self.push_count = value & 0xFFFF
        elif address in STAGED_MASKS:
            self.staged[address] = value & STAGED_MASKS[address]
        elif address == COMMIT:
            if value & 1:
                self.commit_pending = 1
                self.commit_load = value >> 1 & 1
        elif COEF_BASE <= address < COEF_END:
            self._coefficient_access(address, value)

    def read(self, address):
        """Returns (value, undefined bits)."""
        if self.in_reset:
            raise ScenarioError("register read lands during a core reset")

        if address == ID:
            return ID_VALUE, 0
        if address == CTRL:
            return self.enable, 0
        if address == STATUS:
            # The bit's value between a limit beat and its record depends on the exact cycle.
            return self.status(), 0x40 if self.limit_sent or self.limit_seen else 0
        if address == ERROR:
            return self.error, 0
        if address == PUSH_COUNT:
            return self.push_count, 0
        if address == PUSHES:
            return self.pushes, 0
        if address == DROPPED:
            return self.dropped, 0
        if address == CLAMPED:
            return self.clamped, 0
        if address == SPECTRA:
            return self.spectra, 0
        if address in STAGED_MASKS:
            return self.staged[address], 0
        if address == COMMIT:
            if self.commit_pending:
                return 1 | self.commit_load << 1, 0
            return 0, 0x2
        if address == EST_OFFSET:
            return self.offset & 0xFFFFFF, 0
        if address == EST_SCALE:
            return self.scale & 0xFFFF, 0
        if address == FIT_STATUS:
            return self.fit_valid | self.fit_kind << 4 | self.fit_clamped << 8, 0
        if address in CENTROID:
            i = CENTROID.index(address)
            return self.centroids[i], 0 if self.centroid_defined[i] else 0xFFFFF
        if COEF_BASE <= address < COEF_END:
            return self._coefficient_access(address, None), 0
        return 0, 0

    def _coefficient_access(self, address, value):
        # An access during the init sweep is held until the sweep ends. Nothing else reaches
        # the coefficients meanwhile, so it has the same effect when it lands.
        if self.needs_reset:
            raise ScenarioError("coefficient access after memory BIST without a core reset")
        if self.enable or self.busy() or self.closing:
            self.error = 1
            return 0

        partition = address >> 8 & 3
        phase = address >> 2 & 0x3F
        pair = address & 3
        if value is None:
            low, high = self.coefficients[partition][phase][2 * pair:2 * pair + 2]
            if low is None or high is None:
                raise ScenarioError(f"read of coefficients never written (phase {phase}, pair {pair})")
            return (high & 0xFFFF) << 16 | (low & 0xFFFF)

        for bank in self.coefficients:
            bank[phase][2 * pair] = sign_extend(value, 16)
            bank[phase][2 * pair + 1] = sign_extend(value >> 16, 16)
        return 0
