# ----------------------------------------------------------------------------
# dfe_model.py
# Bit-exact reference model of the dfe_engine datapath
# ----------------------------------------------------------------------------

from collections import namedtuple

LANES       = 16
BLOCK_WORDS = 128

# ---- Register addresses -----------------------------------------------------

CONTROL    = 0x01
CTLE_COEF  = 0x03
DATA_LEVEL = 0x05
TAP_BASE   = 0x08

RESET_VALUES = {
    CONTROL:    0x0000_0113,
    CTLE_COEF:  0x0000_4000,
    DATA_LEVEL: 0x0000_0080,
}


# ---- Number formats ---------------------------------------------------------

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


# ---- Input word -------------------------------------------------------------

def split_input_word(word):
    samples = [signed(word >> (10 * i), 10) for i in range(LANES)]
    return samples, (word >> 160) & 0xFFFF_FFFF


def make_input_word(samples, markers):
    word = markers << 160
    for i, x in enumerate(samples):
        word |= (x & 0x3FF) << (10 * i)
    return word


# ---- CTLE -------------------------------------------------------------------

CtleSet = namedtuple("CtleSet", "a b0 b1 power")


def powers(a):
    power = {1: 4 * a}
    for d in range(2, LANES + 1):
        power[d] = (power[d - 1] * power[1] + 512) >> 10
    return power


def ctle_set(register):
    a = register & 0xFF
    return CtleSet(a, signed(register >> 8, 8), signed(register >> 16, 8), powers(a))


def ctle_word(samples, x_prev, y_last, coef):
    """CTLE values y of one word in 1/4 LSB, continuing from x_prev and y_last."""
    earlier = [x_prev] + samples[:-1]
    v = [(coef.b0 * x + coef.b1 * x1) >> 4 for x, x1 in zip(samples, earlier)]

    # pole prefix
    for level in range(4):
        size = 2 << level
        before = list(v)
        for start in range(0, LANES, size):
            p = start + size // 2 - 1
            for i in range(p + 1, start + size):
                v[i] = sat(before[i] + ((coef.power[i - p] * before[p]) >> 10), 16)

    # state
    return [sat(v[i] + ((coef.power[i + 1] * y_last) >> 10), 16) for i in range(LANES)]


def ctle_sample(y):
    return sat((y + 4) >> 3, 9)


def slicer_value(y):
    return sat((y + 2) >> 2, 11)


# ---- DFE --------------------------------------------------------------------

def thresholds(taps):
    """T(h) for every history h, where bit k-1 of h is the decision k UI back."""
    return [sum((2 * ((h >> k) & 1) - 1) * c for k, c in enumerate(taps))
            for h in range(1 << len(taps))]


def dfe_word(z, history, threshold):
    """Look-ahead slicing of one word: decisions, lane histories, history out."""
    count = len(threshold)

    # comparators
    above = [[int(value >= t) for t in threshold] for value in z]

    # one speculative chain per entering history
    chains = []
    for start in range(count):
        h, decisions, lane_history = start, [], []
        for i in range(LANES):
            lane_history.append(h)
            decisions.append(above[i][h])
            h = ((h << 1) | above[i][h]) & (count - 1)
        chains.append((decisions, lane_history, h))

    return chains[history]


def equalized_sample(e):
    return sat((e + 2) >> 2, 8)


# ---- Adaptation -------------------------------------------------------------

def lms_correlate(z, decisions, lane_history, threshold, level, taps_n):
    """Sign-sign correlations of one word: C(1..N) and C(L)."""
    tap_correlation, level_correlation = [0] * taps_n, 0
    for value, d, h in zip(z, decisions, lane_history):
        s = 2 * d - 1
        g = 1 if value - threshold[h] - s * level >= 0 else -1
        level_correlation += g * s
        for k in range(taps_n):
            tap_correlation[k] += g * (2 * ((h >> k) & 1) - 1)
    return tap_correlation, level_correlation


def lms_update(taps, level, tap_correlation, level_correlation, control, overrides=None):
    """Next set from the set in force and one block's correlations."""
    tap_step = (control >> 4) & 0xF if control & 1 else 0
    level_step = (control >> 8) & 0xF if control & 2 else 0
    taps = [sat(c + tap_step * sign(C), 9) for c, C in zip(taps, tap_correlation)]
    level = min(max(level + level_step * sign(level_correlation), 0), 1023)

    # register overrides win
    for address, value in (overrides or {}).items():
        if address == DATA_LEVEL:
            level = value & 0x3FF
        elif 0 <= address - TAP_BASE < len(taps):
            taps[address - TAP_BASE] = signed(value, 9)
    return taps, level


# ---- Drop counts ------------------------------------------------------------

DROP_COUNT_LIMIT = 0xFFFF


def drop_count(dropped):
    """Count read after that many drops since the core reset; it stops at 0xFFFF."""
    return min(dropped, DROP_COUNT_LIMIT)


def drops_register(input_dropped, output_dropped):
    return drop_count(input_dropped) | drop_count(output_dropped) << 16


# ---- Output words -----------------------------------------------------------

def pack_data_word(ctle_samples, equalized, decisions, markers):
    word = markers << 288
    for i in range(LANES):
        word |= (ctle_samples[i] & 0x1FF) << (9 * i)
        word |= (equalized[i] & 0xFF) << (144 + 8 * i)
        word |= decisions[i] << (272 + i)
    return word


def pack_state_word(block, history, y_last, last_sample, coef, taps, level, input_dropped=0):
    """State word with bits 95:64 left 0 and no output drops or lost state words."""
    fields = [
        (0,   16, block),
        (48,  16, drop_count(input_dropped)),
        (96,   8, history),
        (104, 16, y_last),
        (120, 16, last_sample),
        (136,  8, coef.a),
        (144,  8, coef.b0),
        (152,  8, coef.b1),
        (208, 10, level),
        (224,  8, len(taps)),
    ]
    fields += [(160 + 9 * k, 9, c) for k, c in enumerate(taps)]

    word = 0
    for lsb, width, value in fields:
        word |= (value & ((1 << width) - 1)) << lsb
    return word


# ---- Engine -----------------------------------------------------------------

def run(words, registers=None, writes=None, taps_n=4):
    """Output words (mem_last, mem_data) for a stream of valid input words.

    registers holds the writes made before traffic, writes[b] those made
    during block b. A CTLE_COEF write in writes[b] is in force from block
    b+1, a TAP or DATA_LEVEL write from block b+2, and CONTROL sets the
    steps of the update at the end of block b.
    """
    if taps_n not in (3, 4, 5):
        raise ValueError(f"SPECULATED_TAPS must be 3, 4 or 5, not {taps_n}")

    register_file = dict(RESET_VALUES)
    register_file.update(registers or {})
    writes = writes or {}

    def overrides(written):
        return {a: v for a, v in written.items() if a == DATA_LEVEL or a >= TAP_BASE}

    # sets for blocks 0 and 1
    coef = ctle_set(register_file[CTLE_COEF])
    taps = [signed(register_file.get(TAP_BASE + k, 0), 9) for k in range(taps_n)]
    level = register_file[DATA_LEVEL] & 0x3FF
    taps_next, level_next = list(taps), level

    # the read of block 0's first word takes and clears every override
    pending = {}

    x_prev = y_last = history = 0
    out = []

    for block, start in enumerate(range(0, len(words), BLOCK_WORDS)):
        threshold = thresholds(taps)
        tap_correlation, level_correlation = [0] * taps_n, 0

        for word in words[start:start + BLOCK_WORDS]:
            samples, markers = split_input_word(word)
            y = ctle_word(samples, x_prev, y_last, coef)
            x_prev, y_last = samples[-1], y[-1]

            z = [slicer_value(v) for v in y]
            decisions, lane_history, history = dfe_word(z, history, threshold)
            equalized = [value - threshold[h] for value, h in zip(z, lane_history)]

            word_taps, word_level = lms_correlate(z, decisions, lane_history, threshold,
                                                  level, taps_n)
            tap_correlation = [c + w for c, w in zip(tap_correlation, word_taps)]
            level_correlation += word_level

            word_out = pack_data_word([ctle_sample(v) for v in y],
                                      [equalized_sample(e) for e in equalized],
                                      decisions, markers)
            out.append((0, word_out))

        if len(words) - start < BLOCK_WORDS:
            break

        # block boundary
        written = writes.get(block, {})
        register_file.update(written)
        if CTLE_COEF in written:
            coef = ctle_set(register_file[CTLE_COEF])
        pending.update(overrides(written))

        word_out = pack_state_word(block, history, y_last, x_prev, coef, taps_next, level_next)
        out.append((1, word_out))

        update = lms_update(taps_next, level_next, tap_correlation, level_correlation,
                            register_file[CONTROL], pending)
        pending = {}
        taps, level = taps_next, level_next
        taps_next, level_next = update

    return out
