#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-checks of the dfe_engine reference model
# ----------------------------------------------------------------------------

import random
import re
import sys
import tempfile
from pathlib import Path

from dfe_model import (BLOCK_WORDS, CONTROL, CTLE_COEF, DATA_LEVEL, DROP_COUNT_LIMIT, LANES,
                       TAP_BASE, ctle_set, ctle_word, dfe_word, drop_count, drops_register,
                       make_input_word, pack_state_word, run, signed, thresholds)
import make_trace

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ---- Helpers ----------------------------------------------------------------

def channel_words(channel, blocks, seed, noise=3):
    rng = random.Random(seed)
    symbols = [0] * len(channel)
    words = []
    for _ in range(blocks * BLOCK_WORDS):
        samples = []
        for _ in range(LANES):
            symbols = [rng.choice((-1, 1))] + symbols[:-1]
            x = sum(c * s for c, s in zip(channel, symbols))
            samples.append(x + rng.randint(-noise, noise))
        words.append(make_input_word(samples, rng.getrandbits(32)))
    return words


def next_sets(out, taps_n):
    """Taps and level carried by each state word (those of the next block)."""
    sets = []
    for last, word in out:
        if last:
            taps = [signed(word >> (160 + 9 * k), 9) for k in range(taps_n)]
            sets.append((taps, (word >> 208) & 0x3FF))
    return sets


# ---- CTLE -------------------------------------------------------------------

def test_ctle_tracks_float_recursion():
    rng = random.Random(11)
    for register in (0xE060C0, 0x80407F, 0x7FC080, 0x004000):
        coef = ctle_set(register)
        a, b0, b1 = coef.a / 256, coef.b0 / 64, coef.b1 / 64
        peak = 1000
        amplitude = min(511, int(peak * (1 - a) / (abs(b0) + abs(b1))))

        # Six floors of 1/4 LSB a sample grow by the pole's gain, and every
        # product can carry the error of its quantized power.
        power_error = sum(abs(coef.power[d] - 1024 * a ** d) for d in range(1, 17)) / 1024
        budget = 1.5 / (1 - a) + power_error * peak

        x_prev = y_last = 0
        y_float = 0.0
        worst = 0.0
        for _ in range(300):
            samples = [rng.randint(-amplitude, amplitude) for _ in range(LANES)]
            y = ctle_word(samples, x_prev, y_last, coef)
            for x, value in zip(samples, y):
                y_float = a * y_float + b0 * x + b1 * x_prev
                x_prev = x
                worst = max(worst, abs(value / 4 - y_float))
            y_last = y[-1]

        assert worst <= budget, f"CTLE {register:06X}: {worst:.2f} LSB off, budget {budget:.2f}"


# ---- DFE --------------------------------------------------------------------

def serial_dfe(z, taps):
    decisions, equalized = [], []
    for n, value in enumerate(z):
        past = [decisions[n - k] if n >= k else 0 for k in range(1, len(taps) + 1)]
        t = sum((2 * d - 1) * c for d, c in zip(past, taps))
        decisions.append(int(value >= t))
        equalized.append(value - t)
    return decisions, equalized


def test_lookahead_matches_serial_dfe():
    rng = random.Random(12)
    for taps_n in (3, 4, 5):
        for _ in range(20):
            taps = [rng.randint(-256, 255) for _ in range(taps_n)]
            threshold = thresholds(taps)

            # keep most values close to a threshold so that every chain is used
            z = [max(-1024, min(1023, rng.choice(threshold) + rng.randint(-2, 2)))
                 for _ in range(8 * LANES)]

            decisions, equalized, history = [], [], 0
            for start in range(0, len(z), LANES):
                lanes = z[start:start + LANES]
                d, lane_history, history = dfe_word(lanes, history, threshold)
                decisions += d
                equalized += [v - threshold[h] for v, h in zip(lanes, lane_history)]

            assert (decisions, equalized) == serial_dfe(z, taps), f"taps {taps}"


# ---- Adaptation -------------------------------------------------------------

def test_sign_sign_moves_taps_to_post_cursors():
    channel = [100, 30, -15, 10, -6, 4]
    step = 2
    for taps_n in (3, 4, 5):
        target = channel[1:taps_n + 1]
        words = channel_words(channel[:taps_n + 1], 24, seed=taps_n)
        out = run(words, {CTLE_COEF: 0x004000, CONTROL: 0x0203 | step << 4}, taps_n=taps_n)
        sets = next_sets(out, taps_n)

        def distance(taps, level):
            return sum(abs(c - p) for c, p in zip(taps, target)) + abs(level - channel[0])

        assert len(sets) == 24
        assert distance(*sets[-1]) < distance(*sets[0]) / 5
        for taps, level in sets[16:]:
            near = all(abs(c - p) <= 3 * step for c, p in zip(taps, target))
            assert near, f"N={taps_n} taps {taps}"
            assert abs(level - channel[0]) <= 3 * step, f"N={taps_n} level {level}"


def test_override_timing():
    words = channel_words([100, 20, 10, 5], 6, seed=5)
    out = run(words, {CTLE_COEF: 0x004000, TAP_BASE + 2: 0x1F0},
              writes={2: {TAP_BASE: 40, DATA_LEVEL: 90}}, taps_n=3)
    sets = next_sets(out, 3)

    # Each state word carries the set of the following block.
    assert sets[0] == ([0, 0, -16], 128)
    # the first read cleared the override, so block 2 is one update away
    assert abs(sets[1][0][2] + 16) <= 1
    assert sets[2][0][0] != 40
    assert sets[3][0][0] == 40 and sets[3][1] == 90


# ---- Drop counts ------------------------------------------------------------

def test_drop_counts_stop_at_limit():
    assert drops_register(0, 0) == 0
    assert drops_register(0xFFFE, 0x1234) == 0x1234_FFFE
    assert drops_register(0x1_0000, 0xFFFF) == 0xFFFF_FFFF
    assert drops_register(0x2_0003, 0x1_0001) == 0xFFFF_FFFF

    # a wrapping count would fall back to 0 after 0xFFFF drops
    counts = [drop_count(n) for n in range(0xFFF0, 0x3_0000)]
    assert counts == sorted(counts)
    assert counts[-1] == DROP_COUNT_LIMIT

    coef = ctle_set(0x004000)
    for dropped, field in ((0, 0), (0x1234, 0x1234), (0xFFFF, 0xFFFF), (0x1_0000, 0xFFFF), (0x5_4321, 0xFFFF)):
        word = pack_state_word(3, 0, 0, 0, coef, [0, 0, 0], 128, input_dropped=dropped)
        assert (word >> 48) & 0xFFFF == field, f"{dropped} drops: field {(word >> 48) & 0xFFFF:04X}"
        assert word & ~(0xFFFF << 48) == pack_state_word(3, 0, 0, 0, coef, [0, 0, 0], 128)


# ---- Trace files ------------------------------------------------------------

def test_trace_files_match_model():
    formats = {
        "trace_regs.hex": (r"[0-9A-F]{2} [0-9A-F]{8}", 2),
        "trace_in.hex":   (r"[0-9A-F]{48}", make_trace.BLOCKS * BLOCK_WORDS),
        "trace_out.hex":  (r"[01] [0-9A-F]{80}", make_trace.BLOCKS * (BLOCK_WORDS + 1)),
        "trace_mask.hex": (r"[0-9A-F]{80}", 1),
    }
    with tempfile.TemporaryDirectory() as folder:
        make_trace.write_trace(folder)
        for name, (pattern, count) in formats.items():
            lines = (CASES / name).read_text().splitlines()
            assert len(lines) == count, f"{name}: {len(lines)} lines"
            for number, line in enumerate(lines, 1):
                assert re.fullmatch(pattern, line), f"{name}:{number} unparsed"
            fresh = (Path(folder) / name).read_text().splitlines()
            assert lines == fresh, f"{name} differs from the model"

    out = (CASES / "trace_out.hex").read_text().splitlines()
    assert [line[0] for line in out] == (["0"] * BLOCK_WORDS + ["1"]) * make_trace.BLOCKS


if __name__ == "__main__":
    tests = [f for name, f in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
