# ============================================================================
# accuracy.py : MDCT model range and accuracy against the exact transform
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import fixed
import mdct
from memories import Memories

LIMIT_OPERAND = 1 << 23
LIMIT_OUTPUT = 2 ** 21.41
LIMIT_SNR_DB = 80.0

largest = {"operand": 0, "result": 0}


def checked_pre_add(a, b, pre):
    value = (a, a + b, a - b, b - a)[pre]
    largest["operand"] = max(largest["operand"], abs(value))
    return fixed.pre_add(a, b, pre)


def checked_result(total, shift):
    value = fixed.round_shift(fixed.wrap(total, 48), shift)
    largest["result"] = max(largest["result"], abs(value))
    return fixed.lane_result(total, shift)


def exact(samples, window):
    basis = [[math.cos(math.pi / 480 * (n + 0.5 + 240) * (k + 0.5)) for n in range(960)] for k in range(480)]
    weighted = [window[n] * samples[n] for n in range(960)]
    return [sum(row[n] * weighted[n] for n in range(960)) / 8.0 for row in basis]


def transform(samples):
    mem = Memories()
    mdct.tables(mem)
    for s in range(960):
        mem.pcm_set(0, (s - 480) % 1024, samples[s])
    mdct.run(mem, 0, {"pcm_base": 0})
    return mem.spectrum()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--radix5-shift", type=int, default=None)
    args = parser.parse_args()
    if args.radix5_shift is not None:
        mdct.PASSES[5] = mdct.PASSES[5][:4] + (args.radix5_shift,) + mdct.PASSES[5][5:]
    mdct.pre_add = checked_pre_add
    mdct.lane_result = checked_result

    window = [mdct.q15(mdct.window(n)) / 32768.0 for n in range(960)]
    rng = random.Random(7)
    signals = {
        "noise": [rng.randint(-32768, 32767) for _ in range(960)],
        "tone": [int(32767 * math.sin(2 * math.pi * 1000.5 * n / 48000.0)) for n in range(960)],
    }
    for k in (0, 1, 20, 239, 479):
        signals["matched %d" % k] = [
            32767 if window[n] * math.cos(math.pi / 480 * (n + 0.5 + 240) * (k + 0.5)) >= 0 else -32768
            for n in range(960)]

    failures = 0
    for name, samples in signals.items():
        spectrum = transform(samples)
        reference = exact(samples, window)
        error = math.sqrt(sum((spectrum[k] - reference[k]) ** 2 for k in range(480)) / 480)
        power = math.sqrt(sum(value ** 2 for value in reference) / 480)
        snr = 20 * math.log10(power / max(error, 1e-9))
        print("%-12s peak 2^%.2f  error %.2f rms  %.1f dB" % (
            name, math.log2(max(abs(v) for v in spectrum)), error, snr))
        if snr < LIMIT_SNR_DB:
            failures += 1
    print("largest pre-added operand 2^%.2f, largest result 2^%.2f" % (
        math.log2(largest["operand"]), math.log2(largest["result"])))
    if largest["operand"] >= LIMIT_OPERAND or largest["result"] > LIMIT_OUTPUT:
        failures += 1
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


sys.exit(main())
