import sys
import traceback

import numpy as np

from efate_model import (
    BINS,
    CHIPS,
    MAP_LIMIT,
    AmbiguousStream,
    ChipInput,
    Map,
    MarginError,
    Settings,
    chip_word,
    correlate,
    dwell_map,
    interpolate,
    lfsr_fill,
    phasor_table,
    quarter_wave,
    round6,
    sat511,
    scheduled_pass_sum,
)

UNIT = [[0, 64, 0, 0]] * 16


def check(what, got, want):
    if got != want:
        raise AssertionError(f"{what}: got {got}, expected {want}")


def expect_failure(error, action):
    try:
        action()
    except error:
        return
    raise AssertionError(f"expected {error.__name__}")


def settings_for(periods, code, shift=0, phase=0):
    return Settings(periods, code, [shift << 16] * 8, [0] * 8, [phase] * 8, [0] * 8, UNIT)


def rate_stream(periods, period_cycles, counts=None):
    eights = period_cycles - 8 * CHIPS
    gaps = [7 + ((k + 1) * eights // CHIPS - k * eights // CHIPS) for k in range(CHIPS)]
    stream = []
    for p in range(periods):
        count = CHIPS if counts is None else counts[p]
        stream += [(gaps[k % CHIPS], int(k == 0), p) for k in range(count)]
    return stream


def test_phasor_table():
    quarter = quarter_wave()
    cosine, sine = phasor_table()
    check("Q[0], Q[32], Q[64]", (quarter[0], quarter[32], quarter[64]), (0, 1447, 2047))
    check("Q[1]", quarter[1], 50)
    check("phase 0", (cosine[0], sine[0]), (2047, 0))
    check("phase 64", (cosine[64], sine[64]), (0, 2047))
    check("phase 192", (cosine[192], sine[192]), (0, -2047))
    check("phase 160", (cosine[160], sine[160]), (-1447, -1447))


def test_sample_rounding():
    check("round6", [int(round6(v)) for v in (31, 32, -32, -33, -96, -97)], [0, 1, 0, -1, -1, -2])
    x = np.array([[-128] * CHIPS, [127] * CHIPS])
    y, clipped = interpolate(x, 0, [0, 64, 0, 0])
    check("unit coefficient on -128", (int(y[0, 0]), int(y[1, 0]), clipped), (-128, 127, 0))
    y, clipped = interpolate(x, 0, [127, 127, 127, 127])
    check("sat511", (int(y[0, 0]), int(y[1, 0]), clipped), (-511, 511, 2 * CHIPS))
    check("sat511 limits", list(sat511(np.array([-600, 600]))), [-511, 511])


def test_lanes_agree():
    rng = np.random.default_rng(7)
    for _ in range(3):
        code = rng.integers(0, 2, CHIPS)
        y = rng.integers(-511, 512, (2, CHIPS))
        direct = correlate(y, code)
        check("LANES 4", scheduled_pass_sum(y, code, 4).tolist(), direct.tolist())
        check("LANES 6", scheduled_pass_sum(y, code, 6).tolist(), direct.tolist())


def test_formula_by_loops():
    rng = np.random.default_rng(9)
    code = [int(v) for v in rng.integers(0, 2, CHIPS)]
    chips = [int(v) for v in rng.integers(0, 1 << 16, CHIPS)]
    taps = [int(v) for v in rng.integers(-128, 128, 4)]
    delay = 1021 << 16 | 0x5000
    settings = Settings(1, code, [delay] * 8, [0] * 8, [0x9A00] * 8, [0] * 8, [taps] * 16)
    result, _ = dwell_map(settings, [(0, chips)])
    cosine, sine = phasor_table()
    x = [[(word & 0xFF) - 256 * (word >> 7 & 1) for word in chips], [(word >> 8) - 256 * (word >> 15) for word in chips]]
    for r in (0, 1, 255, 511):
        total = []
        for part in range(2):
            y = []
            for m in range(CHIPS):
                v = sum(taps[t] * x[part][(m + 1021 - 1 + t) % CHIPS] for t in range(4))
                y.append(max(-511, min(511, (v + 32) // 64)))
            total.append(sum((1 - 2 * code[j]) * y[(j + r) % CHIPS] for j in range(CHIPS)))
        real = (total[0] * cosine[0x9A] - total[1] * sine[0x9A] + 2048) // 4096
        imag = (total[0] * sine[0x9A] + total[1] * cosine[0x9A] + 2048) // 4096
        check(f"bin {r}", (int(result.sums[2, 0, r]), int(result.sums[2, 1, r])), (real, imag))


def test_point_target():
    rng = np.random.default_rng(8)
    code = rng.integers(0, 2, CHIPS)
    signs = 1 - 2 * code
    chips = [chip_word(100 * signs[(m - 77) % CHIPS], 0) for m in range(CHIPS)]
    result, _ = dwell_map(settings_for(1, code, shift=5), [(0, chips)], lanes=(4, 6))
    magnitude = np.abs(result.sums[3, 0])
    check("peak bin", int(np.argmax(magnitude)), 72)
    check("peak value", int(result.sums[3, 0, 72]), (102400 * 2047 + 2048) >> 12)
    check("peak value by hand", int(result.sums[3, 0, 72]), 51175)


def test_one_code_block():
    code = [i % 2 if i < 16 else 0 for i in range(CHIPS)]
    chips = [chip_word(i + 1, -(i + 1)) if i < 16 else 0 for i in range(CHIPS)]
    result, _ = dwell_map(settings_for(1, code, phase=0x4000), [(0, chips)], lanes=(4, 6))
    words = result.words()
    check("bin 0", (int(result.sums[0, 0, 0]), int(result.sums[0, 1, 0])), (-4, -4))
    check("bin 1", (int(result.sums[0, 0, 1]), int(result.sums[0, 1, 1])), (5, 5))
    check("bin 511", (int(result.sums[7, 0, 511]), int(result.sums[7, 1, 511])), (68, 68))
    check("word h 0 bin 0", f"{words[0]:016x}", "0000fffffcfffffc")
    check("word h 0 bin 1", f"{words[1]:016x}", "0004000005000005")
    check("word h 7 bin 511", f"{words[7 * BINS + 511]:016x}", "3ffc000044000044")


def test_wrong_expectation_fails():
    code = [i % 2 if i < 16 else 0 for i in range(CHIPS)]
    chips = [chip_word(i + 1, -(i + 1)) if i < 16 else 0 for i in range(CHIPS)]
    result, _ = dwell_map(settings_for(1, code, phase=0x4000), [(0, chips)])
    expect_failure(AssertionError, lambda: check("bin 0", int(result.sums[0, 0, 0]), -3))


def test_saturation_is_sticky():
    result = Map()
    step = np.zeros((8, 2, BINS), dtype=np.int64)
    step[0, 0, 0] = 5_000_000
    step[0, 1, 0] = -5_000_000
    result.add(step)
    check("first period overwrites", (int(result.sums[0, 0, 0]), bool(result.flags.any())), (5_000_000, False))
    result.add(step)
    check("clamped", (int(result.sums[0, 0, 0]), int(result.sums[0, 1, 0])), (MAP_LIMIT, -MAP_LIMIT))
    result.add(-step)
    check("sticky", (int(result.sums[0, 0, 0]), bool(result.flags[0, 0, 0]), bool(result.flags[0, 1, 0])), (MAP_LIMIT - 5_000_000, True, True))
    check("other bins", int(result.flags.sum()), 2)
    check("word flags", result.words()[0] >> 48 & 3, 3)


def test_lfsr_fill():
    bits = lfsr_fill(0xB400 << 16 | 1)
    check("first chips", bits[:12], [1] + [0] * 10 + [1])
    check("seed 0", sum(lfsr_fill(0xB400 << 16)), 0)


def test_chip_input():
    steady = ChipInput(3).run(rate_stream(3, 8800))
    check("steady", ([p for p, _ in steady.results[0]["accepted"]], steady.counters["dropped"]), ([0, 1, 2], 0))

    cut = ChipInput(3).run(rate_stream(4, 8800, counts=[500, CHIPS, CHIPS, 1]))
    check("short", ([p for p, _ in cut.results[0]["accepted"]], cut.counters), ([1, 2], {"dropped": 1, "skipped": 0, "discarded": 0, "errors": 1}))

    stream = rate_stream(2, 8800, counts=[CHIPS + 20, CHIPS])
    late = ChipInput(2).run(stream)
    check("late", late.counters, {"dropped": 0, "skipped": 0, "discarded": 20, "errors": 2})

    burst = [(0, int(k % CHIPS == 0), 0) for k in range(3 * CHIPS)]
    full = ChipInput(3).run(burst)
    check("no buffer", ([p for p, _ in full.results[0]["accepted"]], full.counters["errors"]), ([0, 1], 4))


def test_bad_streams_fail():
    expect_failure(MarginError, lambda: ChipInput(3).run(rate_stream(3, 8400)))
    burst = [(0, int(k % CHIPS == 0), 0) for k in range(2 * CHIPS)] + [(0, 1, 0)] * 2 + [(0, 0, 0)] * 40
    expect_failure(AmbiguousStream, lambda: ChipInput(5).run(burst))


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: ok")
        except Exception:
            failed += 1
            print(f"{test.__name__}: FAILED")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
