# ============================================================================
# packer.py : frame assembly in the frame buffer
# ============================================================================

import coder

SLOT_WORDS = 100


def side_fields(ctx):
    fields = [
        (ctx["lastnz"], 8),
        (ctx["lsb_mode"], 1),
        (ctx["global_gain"], 8),
        (ctx["tns_active"], 2),
        (1, 1),
        (ctx["sns_vq"], 16),
        (ctx["ltpf_active"], 1),
        (ctx["pitch_index"], 9),
        (ctx["noise_level"], 3),
    ]
    for number in range(2):
        if (ctx["tns_active"] >> (1 - number)) & 1:
            fields.append(((ctx["tns_coef"] >> (40 * (1 - number))) & ((1 << 40) - 1), 40))
    return fields


def frame_bytes(mem, ctx):
    nbytes = ctx["nbytes"]
    forward = ctx["coder_forward"]
    stream = [0] * (8 * nbytes)
    for index, byte in enumerate(forward):
        for bit in range(8):
            stream[8 * index + bit] = (byte >> (7 - bit)) & 1

    position = 0
    for value, count in side_fields(ctx) + ctx["coder_backward"]:
        for bit in range(count - 1, -1, -1):
            stream[8 * nbytes - 1 - position] = (value >> bit) & 1
            position += 1

    gap = 8 * nbytes - 8 * len(forward) - position
    if gap < 0:
        raise ValueError("frame overflow by %d bits" % -gap)
    nres = min(mem.read("qspec", coder.RESIDUAL_COUNT) & 0x1FF, gap)
    for index in range(nres):
        word = mem.read("qspec", coder.RESIDUAL_BASE + (index >> 5))
        stream[8 * len(forward) + index] = (word >> (index & 31)) & 1

    out = []
    for index in range(nbytes):
        byte = 0
        for bit in range(8):
            byte = (byte << 1) | stream[8 * index + bit]
        out.append(byte)
    return out


def run(mem, channel, ctx):
    data = frame_bytes(mem, ctx)
    base = SLOT_WORDS * ctx.get("slot", 0)
    for word in range((len(data) + 3) // 4):
        value = 0
        for lane in range(4):
            index = 4 * word + lane
            if index < len(data):
                value |= data[index] << (8 * lane)
        mem.write("fbuf%d" % channel, base + word, value)
    ctx["frame"] = data
    return cycle_estimate(ctx)


def cycle_estimate(ctx):
    # gap words after the coder, then the side information
    forward_words = len(ctx["coder_forward"]) // 4
    backward_bits = coder.side_bits(ctx["tns_active"]) + sum(count for value, count in ctx["coder_backward"])
    gap_words = max(0, (ctx["nbytes"] * 8 - backward_bits) // 32 - forward_words + 1)
    return gap_words + 6 + 16
