# ============================================================================
# vectors.py : memory images and expected results of the coding testbench
# ============================================================================

import os
import sys

from cases import CASES, DESCENDING, prepare, random_cases
import coder
import frame_reader
import packer
import rate_loop


def write_case(path, case, corrupt):
    mem, ctx, x, channel = prepare(case)
    tables = {name: list(mem.words[name]) for name in ("ctx", "freq", "bits")}
    banks = [list(mem.words["spec%d" % bank]) for bank in range(4)]

    rate_loop.run(mem, channel, ctx)
    coder.run(mem, channel, ctx)
    packer.run(mem, channel, ctx)
    data = ctx["frame"]
    parsed = frame_reader.read(data, ctx["nbytes"], mem)
    if parsed["q"][:2 * ctx["lastnz"]] != [((w >> s) & 0xFFFF) - ((w >> s) & 0x8000) * 2
                                          for w in mem.words["qspec"][:ctx["lastnz"]] for s in (0, 16)]:
        raise SystemExit("frame reader disagrees with the rate loop in case %s" % case[0])

    base = packer.SLOT_WORDS * ctx["slot"]
    frame_words = [mem.words["fbuf%d" % channel][base + word] for word in range((ctx["nbytes"] + 3) // 4)]
    if corrupt:
        frame_words[len(frame_words) // 2] ^= 0x00000100

    with open(path, "w") as out:
        out.write("param %d %d %d %d %x %d %x %x %x\n" % (
            ctx["nbytes"], ctx["tns_active"], channel, ctx["slot"], ctx["sns_vq"], ctx["ltpf_active"],
            ctx["pitch_index"], ctx["tns_coef"] >> 40, ctx["tns_coef"] & ((1 << 40) - 1)))
        for name in ("ctx", "freq", "bits"):
            for address, value in enumerate(tables[name]):
                out.write("%s %d %x\n" % (name, address, value))
        for bank in range(4):
            for address in range(60):
                out.write("bank %d %d %x\n" % (bank, address, banks[bank][address]))
        for address, value in enumerate(mem.words["qspec"]):
            out.write("qspec %d %x\n" % (address, value))
        out.write("side %d %d %d %d %d\n" % (ctx["global_gain"], ctx["lastnz"], ctx["lsb_mode"],
                                            ctx["noise_level"], len(ctx["coder_forward"])))
        for word, value in enumerate(frame_words):
            out.write("frame %d %x\n" % (base + word, value))
        out.write("end 0 0\n")
    return ctx


def main():
    folder = sys.argv[1]
    corrupt = "--corrupt" in sys.argv
    os.makedirs(folder, exist_ok=True)
    for case in CASES + DESCENDING + random_cases(16, 7):
        ctx = write_case(os.path.join(folder, case[0] + ".txt"), case, corrupt)
        print("%-11s nbytes %3d gain %3d lastnz %3d passes %d forward %3d" % (
            case[0], ctx["nbytes"], ctx["global_gain"], ctx["lastnz"], ctx["rate_passes"],
            len(ctx["coder_forward"])))


if __name__ == "__main__":
    main()
