import functools
import math

import numpy as np

CHIPS = 1024
SLICES = 8
SLICE_BINS = 64
BINS = SLICES * SLICE_BINS
HYPOTHESES = 8
BLOCK = 16
BLOCKS = CHIPS // BLOCK
WORDS = HYPOTHESES * BINS

SAMPLE_LIMIT = 511
MAP_LIMIT = (1 << 23) - 1


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def quarter_wave():
    return [round_half_away(2047 * math.sin(2 * math.pi * i / 256)) for i in range(65)]


def sine_table():
    quarter = quarter_wave()
    table = []
    for u in range(256):
        if u <= 64:
            table.append(quarter[u])
        elif u <= 128:
            table.append(quarter[128 - u])
        elif u <= 192:
            table.append(-quarter[u - 128])
        else:
            table.append(-quarter[256 - u])
    return table


@functools.cache
def phasor_table():
    sine = sine_table()
    cosine = [sine[(u + 64) % 256] for u in range(256)]
    return tuple(cosine), tuple(sine)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round6(value):
    return (value + 32) >> 6


def sat511(value):
    return np.clip(value, -SAMPLE_LIMIT, SAMPLE_LIMIT)


def code_signs(code_bits):
    return 1 - 2 * np.asarray(code_bits, dtype=np.int64)


def chip_samples(chip_data):
    data = np.asarray(chip_data, dtype=np.int64)
    real = ((data & 0xFF) ^ 0x80) - 0x80
    imag = (((data >> 8) & 0xFF) ^ 0x80) - 0x80
    return np.stack([real, imag])


def chip_word(real, imag):
    return (int(real) & 0xFF) | (int(imag) & 0xFF) << 8


class Settings:
    def __init__(self, periods, code_bits, delay_start, delay_rate, phase_start, phase_rate, coefficients):
        self.periods = int(periods)
        self.code_bits = [int(bit) & 1 for bit in code_bits]
        self.delay_start = [int(value) & 0x3FFFFFF for value in delay_start]
        self.delay_rate = [int(value) & 0x3FFFFFF for value in delay_rate]
        self.phase_start = [int(value) & 0xFFFF for value in phase_start]
        self.phase_rate = [int(value) & 0xFFFF for value in phase_rate]
        self.coefficients = [[signed(int(a), 8) for a in taps] for taps in coefficients]
        assert 1 <= periods <= 64
        assert len(self.code_bits) == CHIPS
        assert len(self.coefficients) == 16 and all(len(taps) == 4 for taps in self.coefficients)

    def code_words(self):
        return [sum(self.code_bits[32 * i + n] << n for n in range(32)) for i in range(32)]

    def register_writes(self):
        writes = [(0x00C, self.periods - 1)]
        writes += [(0x100 + 4 * i, word) for i, word in enumerate(self.code_words())]
        for h in range(HYPOTHESES):
            writes.append((0x200 + 16 * h, self.delay_start[h]))
            writes.append((0x204 + 16 * h, self.delay_rate[h]))
            writes.append((0x208 + 16 * h, self.phase_start[h] | self.phase_rate[h] << 16))
        for f, taps in enumerate(self.coefficients):
            writes.append((0x300 + 4 * f, sum((a & 0xFF) << (8 * t) for t, a in enumerate(taps))))
        return writes


def pass_parameters(settings, h, p):
    delay = (settings.delay_start[h] + p * settings.delay_rate[h]) % (1 << 26)
    shift = delay >> 16
    coefficient_set = (delay >> 12) & 0xF
    phase = (settings.phase_start[h] + p * settings.phase_rate[h]) % (1 << 16)
    cosine, sine = phasor_table()
    return {
        "shift": shift,
        "set": coefficient_set,
        "taps": settings.coefficients[coefficient_set],
        "phase": phase,
        "cos": cosine[phase >> 8],
        "sin": sine[phase >> 8],
    }


def interpolate(x, shift, taps):
    m = np.arange(CHIPS)
    total = np.zeros((2, CHIPS), dtype=np.int64)
    for t, a in enumerate(taps):
        total += a * x[:, (m + shift - 1 + t) % CHIPS]
    rounded = round6(total)
    return sat511(rounded), int(np.count_nonzero(np.abs(rounded) > SAMPLE_LIMIT))


def correlate(y, code_bits):
    c = code_signs(code_bits)
    windows = np.lib.stride_tricks.sliding_window_view(np.concatenate([y, y], axis=1), CHIPS, axis=1)
    return windows[:, :BINS, :] @ c


def check_entry_touches(touches, blocks, lap, distance):
    assert len(touches) == BLOCKS
    assert np.all(np.diff(touches) == distance)
    assert blocks[0] == (-lap) % BLOCKS
    assert sorted(blocks) == list(range(BLOCKS))


def lanes4_enumeration():
    q, n, s, lane, i = np.meshgrid(
        np.arange(4), np.arange(256), np.arange(SLICES), np.arange(4), np.arange(BLOCK), indexing="ij"
    )
    j = n % 4
    b = (n // 4 - q) % BLOCKS
    window = lane + i
    assert window.max() == 18
    assert np.all((16 * b + 16 * q + 4 * j) % CHIPS == (4 * n) % CHIPS)
    for lap in range(4):
        for slot in range(4):
            touches = np.arange(slot, 256, 4)
            assert touches[-1] == 252 + slot
            check_entry_touches(touches, (touches // 4 - lap) % BLOCKS, lap, 4)
    return {
        "sample": (64 * s + 4 * n + window) % CHIPS,
        "chip": 16 * b + i,
        "bin": 64 * s + 16 * q + 4 * j + lane,
        "block": b,
    }


def lanes6_enumeration():
    parts = []
    for q, (base, slots, lap_cycles) in enumerate(((0, 6, 384), (36, 5, 320))):
        n, s, lane, i = np.meshgrid(
            np.arange(lap_cycles), np.arange(SLICES), np.arange(6), np.arange(BLOCK), indexing="ij"
        )
        assert lap_cycles == BLOCKS * slots
        b = n // slots
        j = n % slots
        for slot in range(slots):
            touches = np.arange(slot, lap_cycles, slots)
            check_entry_touches(touches, touches // slots, 0, slots)
        k = base + 6 * j + lane
        used = k < SLICE_BINS
        window = 6 * j + lane + i
        assert window.max() == 6 * (slots - 1) + 5 + 15
        parts.append({
            "sample": ((64 * s + base + 16 * b + window) % CHIPS)[used],
            "chip": (16 * b + i)[used],
            "bin": (64 * s + k)[used],
            "block": b[used],
        })
    return {key: np.concatenate([part[key] for part in parts]) for key in ("sample", "chip", "bin", "block")}


@functools.cache
def enumeration(lanes):
    table = lanes4_enumeration() if lanes == 4 else lanes6_enumeration()
    flat = {key: value.reshape(-1) for key, value in table.items()}
    cover = np.zeros((BINS, BLOCKS, BLOCK), dtype=np.int64)
    np.add.at(cover, (flat["bin"], flat["block"], flat["chip"] % BLOCK), 1)
    assert np.all(cover == 1), f"LANES = {lanes}: a bin misses or repeats a code chip"
    assert np.all((flat["sample"] - flat["chip"] - flat["bin"]) % CHIPS == 0)
    return flat


def scheduled_pass_sum(y, code_bits, lanes):
    table = enumeration(lanes)
    c = code_signs(code_bits)
    products = y[:, table["sample"]] * c[table["chip"]][None, :]
    lane_partials = products.reshape(2, -1, BLOCK).sum(axis=2)
    assert np.abs(lane_partials).max() < 1 << 13
    lane_bins = table["bin"].reshape(-1, BLOCK)[:, 0]
    total = [np.bincount(lane_bins, weights=partials, minlength=BINS) for partials in lane_partials]
    return np.rint(np.stack(total)).astype(np.int64)


def rotate(pass_sum, cosine, sine):
    real, imag = pass_sum
    return np.stack([
        (real * cosine - imag * sine + 2048) >> 12,
        (real * sine + imag * cosine + 2048) >> 12,
    ])


def period_result(settings, chip_data, p, lanes=(4,)):
    x = chip_samples(chip_data)
    assert x.shape == (2, CHIPS)
    rotated = np.zeros((HYPOTHESES, 2, BINS), dtype=np.int64)
    saturated = 0
    for h in range(HYPOTHESES):
        parameters = pass_parameters(settings, h, p)
        y, clipped = interpolate(x, parameters["shift"], parameters["taps"])
        saturated += clipped
        pass_sum = correlate(y, settings.code_bits)
        assert np.abs(pass_sum).max() <= 1024 * SAMPLE_LIMIT
        for count in lanes:
            scheduled = scheduled_pass_sum(y, settings.code_bits, count)
            assert np.array_equal(scheduled, pass_sum), f"LANES = {count} schedule differs from P"
        rotated[h] = rotate(pass_sum, parameters["cos"], parameters["sin"])
    assert np.abs(rotated).max() <= MAP_LIMIT
    return rotated, saturated


class Map:
    def __init__(self):
        self.sums = np.zeros((HYPOTHESES, 2, BINS), dtype=np.int64)
        self.flags = np.zeros((HYPOTHESES, 2, BINS), dtype=bool)
        self.periods = 0

    def add(self, rotated):
        if self.periods == 0:
            self.sums = rotated.copy()
            self.flags[:] = False
        else:
            exact = self.sums + rotated
            self.flags |= np.abs(exact) > MAP_LIMIT
            self.sums = np.clip(exact, -MAP_LIMIT, MAP_LIMIT)
        self.periods += 1

    def words(self):
        words = []
        for h in range(HYPOTHESES):
            for r in range(BINS):
                words.append(
                    (int(self.sums[h, 0, r]) & 0xFFFFFF)
                    | (int(self.sums[h, 1, r]) & 0xFFFFFF) << 24
                    | int(self.flags[h, 0, r]) << 48
                    | int(self.flags[h, 1, r]) << 49
                    | r << 50
                    | h << 59
                )
        return words


def dwell_map(settings, accepted, lanes=(4,)):
    result = Map()
    saturated = 0
    for p, chip_data in accepted:
        rotated, clipped = period_result(settings, chip_data, p, lanes)
        result.add(rotated)
        saturated += clipped
    return result, saturated


def lfsr_fill(register):
    state = register & 0xFFFF
    taps = register >> 16 & 0xFFFF
    bits = []
    for _ in range(CHIPS):
        bits.append(state & 1)
        state = (state >> 1) ^ (taps if state & 1 else 0)
    return bits


FIRST_PASS_SPACING = 8320
BUFFER_HOLD = 8320
IDLE_START_LATENCY = 16
LAST_WRITE_AFTER_START = (8300, 8480)
READOUT_CYCLES_PER_WORD = 6
BENCH_START_LATENCY = 2000
DECISION_MARGIN = 200

SHORT = 1
LONG = 2
NO_BUFFER = 4


class MarginError(AssertionError):
    pass


class AmbiguousStream(AssertionError):
    pass


def chip_times(stream):
    times = []
    cycle = -1
    for gap, _, _ in stream:
        cycle += gap + 1
        times.append(cycle)
    return times


class ChipInput:
    def __init__(self, periods, dwells=1):
        self.periods = periods
        self.dwells = dwells
        self.counters = {"dropped": 0, "skipped": 0, "discarded": 0, "errors": 0}
        self.results = []
        self.log = []
        self.buffers = [None, None]
        self.last_first_pass = None
        self.start_written = (-math.inf, -math.inf)
        self.map_sent = None
        self.dwell = None
        self.current = None
        self.closest = math.inf

    def happened(self, cycle, window, event):
        low, high = window
        if cycle >= high + DECISION_MARGIN:
            self.closest = min(self.closest, cycle - high)
            return True
        if cycle <= low - DECISION_MARGIN:
            self.closest = min(self.closest, low - cycle)
            return False
        raise MarginError(f"cycle {cycle} is within {DECISION_MARGIN} cycles of {event} at {low} to {high}")

    def count(self, name, flag=0):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.counters["errors"] |= flag

    def free_buffer(self, cycle):
        for index, state in enumerate(self.buffers):
            if state is None:
                return index
        unsure = None
        for index, state in enumerate(self.buffers):
            if state == "writing":
                continue
            try:
                if self.happened(cycle, state, f"release of buffer {index}"):
                    return index
            except MarginError as error:
                unsure = error
        if unsure is not None:
            raise unsure
        return None

    def end_dwell(self, cycle):
        dwell = self.dwell
        if dwell["accepted"]:
            low, high = dwell["last_first_pass"]
            active = (max(cycle, low + LAST_WRITE_AFTER_START[0]), max(cycle, high + LAST_WRITE_AFTER_START[1]))
        else:
            active = (cycle, cycle)
        dwell["end"] = cycle
        dwell["active_end"] = active
        self.results.append(dwell)
        self.map_sent = (active[0], active[1] + WORDS * READOUT_CYCLES_PER_WORD)
        self.start_written = (active[0], active[1] + BENCH_START_LATENCY) if len(self.results) < self.dwells else None
        self.dwell = None
        if self.current is not None:
            self.current["closed"] = True

    def marker(self, cycle):
        period = self.current
        self.current = None
        if period is not None and not period["closed"]:
            if period["buffer"] is None:
                if len(period["chips"]) < CHIPS:
                    raise AmbiguousStream(f"cycle {cycle}: marker cuts a period that had no buffer")
            elif not period["accepted"]:
                self.buffers[period["buffer"]] = None
                self.count("dropped", SHORT)
                self.log.append((period["start"], period["p"], "short"))
                if period["p"] == self.periods - 1:
                    self.end_dwell(cycle)

        if self.dwell is None:
            if len(self.results) >= self.dwells or self.start_written is None:
                return
            if not self.happened(cycle, self.start_written, "the start command"):
                return
            if self.map_sent is not None and not self.happened(cycle, self.map_sent, "the end of the map readout"):
                self.count("skipped")
                self.log.append((cycle, None, "skipped"))
                return
            self.dwell = {"next": 0, "accepted": [], "start": cycle, "last_first_pass": None}

        p = self.dwell["next"]
        self.dwell["next"] += 1
        buffer = self.free_buffer(cycle)
        self.current = {"p": p, "start": cycle, "buffer": buffer, "chips": [], "accepted": False, "closed": False}
        if buffer is None:
            self.count("dropped", NO_BUFFER)
            self.log.append((cycle, p, "no buffer"))
            if p == self.periods - 1:
                self.end_dwell(cycle)
        else:
            self.buffers[buffer] = "writing"

    def chip(self, cycle, data):
        period = self.current
        if period is None:
            return
        period["chips"].append(data)
        count = len(period["chips"])
        if period["buffer"] is None or period["closed"]:
            if count > CHIPS:
                raise AmbiguousStream(f"cycle {cycle}: chips after chip 1,023 of a period outside the accepted ones")
            return
        if period["accepted"]:
            self.count("discarded", LONG)
            return
        if count < CHIPS:
            return

        period["accepted"] = True
        if self.last_first_pass is None:
            first_pass = (cycle, cycle + IDLE_START_LATENCY)
        else:
            low, high = self.last_first_pass
            first_pass = (max(cycle, low + FIRST_PASS_SPACING), max(cycle + IDLE_START_LATENCY, high + FIRST_PASS_SPACING))
        self.last_first_pass = first_pass
        self.buffers[period["buffer"]] = (first_pass[0] + BUFFER_HOLD, first_pass[1] + BUFFER_HOLD)
        self.dwell["accepted"].append((period["p"], list(period["chips"])))
        self.dwell["last_first_pass"] = first_pass
        self.log.append((period["start"], period["p"], "accepted"))
        if period["p"] == self.periods - 1:
            self.end_dwell(cycle)

    def run(self, stream):
        for cycle, (gap, first, data) in zip(chip_times(stream), stream):
            assert 0 <= gap < 1 << 15
            if first:
                self.marker(cycle)
            self.chip(cycle, data)
        return self
