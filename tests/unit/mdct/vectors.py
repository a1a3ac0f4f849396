# ============================================================================
# vectors.py : memory images and expected spectrum for the MDCT testbench
# ============================================================================

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import mdct
from fixed import to_unsigned
from memories import Memories

CHANNEL = 1


def frame(case):
    rng = random.Random(case)
    if case == 0:
        return [rng.randint(-32768, 32767) for _ in range(1024)]
    if case == 1:
        return [int(32767 * math.sin(2 * math.pi * 997.0 * s / 48000.0)) for s in range(1024)]
    if case == 2:
        return [32767 if (s // 3) % 2 else -32768 for s in range(1024)]
    return [int(rng.gauss(0.0, 300.0)) for _ in range(1024)]


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cases = [(0, 300), (1, 0), (2, 511), (3, 137)]
    for case, pcm_base in cases:
        mem = Memories()
        mdct.tables(mem)
        for sample, value in enumerate(frame(case)):
            mem.pcm_set(CHANNEL, sample, value)
        ctx = {"pcm_base": pcm_base}
        pcm = list(mem.words["pcm%d" % CHANNEL])
        mdct.run(mem, CHANNEL, ctx)
        prefix = out / ("case%d" % case)
        Path(str(prefix) + "_pcm.hex").write_text("".join("%08x\n" % word for word in pcm))
        Path(str(prefix) + "_win.hex").write_text("".join("%016x\n" % word for word in mem.words["win"]))
        Path(str(prefix) + "_expect.hex").write_text(
            "".join("%06x\n" % to_unsigned(value, 24) for value in mem.spectrum()))
        Path(str(prefix) + "_base.txt").write_text("%d\n" % pcm_base)
        print("case %d: pcm_base %d, model estimate %s" % (case, pcm_base, ctx["mdct_cycles"]))


main()
