# ============================================================================
# cases.py : synthetic spectra and frame settings of the coding tests
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from memories import Memories
import coder
import rate_loop


def lcg(seed):
    state = seed & 0xFFFFFFFF
    while True:
        state = (1103515245 * state + 12345) & 0xFFFFFFFF
        yield state >> 8


def spectrum(seed, peak, tilt):
    # noise under a falling envelope, with a few tonal peaks; tilt 0 gives
    # one to six tones over silence
    numbers = lcg(seed)
    if tilt == 0:
        x = [0] * 480
        for _ in range(1 + seed % 6):
            k = next(numbers) % 480
            x[k] = peak if next(numbers) & 1 else -peak
        return x
    x = []
    for k in range(480):
        envelope = max(1, peak >> (k // tilt))
        value = (next(numbers) % (2 * envelope + 1)) - envelope
        if k % 37 == 5:
            value = envelope * 3 // 2
        x.append(max(-(1 << 23), min((1 << 23) - 1, value)))
    return x


# name, seed, peak, tilt, nbytes, tns_active, channel, slot
CASES = [
    ("requant400", 20, 8000000, 300, 400, 3, 0, 0),
    ("small20", 23, 300000, 60, 20, 0, 1, 1),
    ("mid120", 5, 800000, 90, 120, 2, 0, 1),
    ("loud400", 7, 8388607, 200, 400, 1, 1, 0),
    ("silent60", 3, 0, 60, 60, 0, 0, 0),
    ("tones399", 9, 8388607, 0, 399, 1, 0, 1),
    ("tones21", 4, 8388607, 0, 21, 3, 1, 0),
    ("odd22", 31, 50000, 40, 22, 1, 0, 0),
    ("odd333", 32, 3000000, 150, 333, 2, 1, 1),
    ("zero20", 1, 0, 0, 20, 2, 0, 1),
]


# the same cases with symbol 0 at the top of every interval, which gives
# long runs of 0xFF bytes and late carries
DESCENDING = [
    ("descending400", 16, 500000, 200, 400, 3, 0, 1),
    ("descending150", 8, 200000, 100, 150, 0, 1, 0),
]


def random_cases(count, seed):
    numbers = lcg(seed)
    out = []
    for index in range(count):
        nbytes = 20 + next(numbers) % 381
        peak = 1 << (next(numbers) % 24)
        tilt = next(numbers) % 300
        out.append(("random%d" % index, next(numbers) & 0xFFFF, peak, tilt, nbytes,
                    next(numbers) & 3, next(numbers) & 1, next(numbers) & 1))
    return out


def side_inputs(seed):
    numbers = lcg(seed * 7 + 1)
    return {
        "sns_vq": next(numbers) & 0xFFFF,
        "ltpf_active": next(numbers) & 1,
        "pitch_index": next(numbers) & 0x1FF,
        "tns_coef": (next(numbers) << 64) ^ (next(numbers) << 40) ^ (next(numbers) << 16) ^ next(numbers),
    }


def prepare(case):
    name, seed, peak, tilt, nbytes, tns_active, channel, slot = case
    mem = Memories()
    coder.tables(mem, name.startswith("descending"))
    rate_loop.tables(mem)
    x = spectrum(seed, peak, tilt)
    for k, value in enumerate(x):
        mem.spectrum_set(k, value)
    ctx = side_inputs(seed)
    ctx["tns_coef"] &= (1 << 80) - 1
    ctx.update({"nbytes": nbytes, "tns_active": tns_active, "slot": slot})
    return mem, ctx, x, channel
