# ============================================================================
# model_check.py : rate loop, coder and packer against the frame reader
# ============================================================================

import sys

from cases import CASES, DESCENDING, prepare, random_cases
import coder
import frame_reader
import packer
import rate_loop


def check(case, corrupt=False):
    mem, ctx, x, channel = prepare(case)
    rate_loop.run(mem, channel, ctx)
    coder.run(mem, channel, ctx)
    packer.run(mem, channel, ctx)
    data = ctx["frame"]
    if corrupt:
        data = list(data)
        data[0] ^= 0x10
    parsed = frame_reader.read(data, ctx["nbytes"], mem)

    expected = [0] * 480
    for k in range(2 * ctx["lastnz"]):
        word = mem.read("qspec", k >> 1)
        value = (word >> (16 * (k & 1))) & 0xFFFF
        expected[k] = value - 0x10000 if value & 0x8000 else value
    errors = []
    if parsed["q"] != expected:
        first = next(k for k in range(480) if parsed["q"][k] != expected[k])
        errors.append("q differs from k = %d" % first)
    for name in ("lastnz", "lsb_mode", "global_gain", "tns_active", "sns_vq", "ltpf_active",
                 "pitch_index", "noise_level"):
        if parsed["side"][name] != ctx[name]:
            errors.append("%s %d, expected %d" % (name, parsed["side"][name], ctx[name]))
    active_mask = 0
    for number in range(2):
        if (ctx["tns_active"] >> (1 - number)) & 1:
            active_mask |= ((1 << 40) - 1) << (40 * (1 - number))
    if parsed["side"]["tns_coef"] != ctx["tns_coef"] & active_mask:
        errors.append("tns_coef differs")
    if parsed["forward_bytes"] != len(ctx["coder_forward"]):
        errors.append("forward bytes %d, coder wrote %d" % (parsed["forward_bytes"], len(ctx["coder_forward"])))
    gap = 8 * ctx["nbytes"] - 8 * parsed["forward_bytes"] - parsed["backward_bits"]
    if parsed["residual"] != ctx["residual"][:gap]:
        errors.append("residual bits differ")
    return ctx, parsed, errors


def main():
    failures = 0
    for case in CASES + DESCENDING:
        ctx, parsed, errors = check(case)
        print("%-11s gain %3d lastnz %3d lsb %d noise %d passes %d budget %4d est %4d fwd %3d bwd %4d res %3d"
              % (case[0], ctx["global_gain"], ctx["lastnz"], ctx["lsb_mode"], ctx["noise_level"],
                 ctx["rate_passes"], ctx["rate_budget"], ctx["rate_bits"], parsed["forward_bytes"],
                 parsed["backward_bits"], len(parsed["residual"])))
        for error in errors:
            print("  FAIL", error)
        failures += len(errors) > 0

    sweep = random_cases(150, 99)
    sweep_failures = 0
    for case in sweep:
        try:
            ctx, parsed, errors = check(case)
        except ValueError as error:
            errors = [str(error)]
        if errors:
            print("FAIL", case, errors[0])
            sweep_failures += 1
    print("random sweep: %d frames, %d failed" % (len(sweep), sweep_failures))
    failures += sweep_failures

    # a corrupted frame must be caught
    try:
        ctx, parsed, errors = check(CASES[0], corrupt=True)
    except ValueError as error:
        errors = [str(error)]
    if errors:
        print("corrupted frame rejected:", errors[0])
    else:
        print("FAIL corrupted frame accepted")
        failures += 1

    print("model check", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
