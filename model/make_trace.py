#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_trace.py
# Generates the trace_*.hex files in tests/cases
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

from dfe_model import BLOCK_WORDS, CONTROL, CTLE_COEF, LANES, make_input_word, run

BLOCKS = 8
SEED   = 0x0DFE_2026

# The negative post-cursors are chosen so that the CTLE pole leaves a short
# response (about 120, 20, 10, 2 and -4 LSB at the slicer) that four taps cover.
CHANNEL = [80, -20, -10, -7, -6]
NOISE   = 3

# a = 0.75, b0 = 1.5, b1 = -0.5, with both adaptation steps at 1
REGISTERS = {
    CONTROL:   0x0000_0113,
    CTLE_COEF: 0x00E0_60C0,
}

# Taps and level keep their reset values (0 and 128) and are not written,
# because a write would also replace the first update's result for block 2.
# The testbench must let at least 40 core cycles pass between the CTLE_COEF
# write and the first input word, or block 0 runs with the reset CTLE set.

# The mask is meant for state words. Data words are compared in full.
MASK = ((1 << 320) - 1) ^ (((1 << 48) - 1) << 48)


def lcg(seed):
    while True:
        seed = (1664525 * seed + 1013904223) & 0xFFFF_FFFF
        yield seed


def input_words():
    draw = lcg(SEED)
    symbols = [0] * len(CHANNEL)
    words = []
    for _ in range(BLOCKS * BLOCK_WORDS):
        samples = []
        for _ in range(LANES):
            symbols = [2 * (next(draw) >> 31) - 1] + symbols[:-1]
            x = sum(c * s for c, s in zip(CHANNEL, symbols))
            x += (next(draw) >> 16) % (2 * NOISE + 1) - NOISE
            samples.append(max(-512, min(511, x)))
        words.append(make_input_word(samples, next(draw)))
    return words


def write_trace(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    words = input_words()

    with open(folder / "trace_regs.hex", "w") as f:
        for address, value in REGISTERS.items():
            f.write(f"{address:02X} {value:08X}\n")

    with open(folder / "trace_in.hex", "w") as f:
        for word in words:
            f.write(f"{word:048X}\n")

    with open(folder / "trace_out.hex", "w") as f:
        for last, word in run(words, REGISTERS):
            f.write(f"{last:X} {word:080X}\n")

    with open(folder / "trace_mask.hex", "w") as f:
        f.write(f"{MASK:080X}\n")


if __name__ == "__main__":
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    write_trace(sys.argv[1] if len(sys.argv) > 1 else default)
