# ============================================================================
# fixed.py : fixed-point helpers shared by the stage models
# ============================================================================

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat24(value):
    return sat(value, 24)


def round_shift(value, shift):
    if shift > 0:
        value += 1 << (shift - 1)
    return value >> shift


def lane_result(total, shift):
    # sum of exact products in the 48-bit accumulator, rounded once
    return sat24(round_shift(wrap(total, 48), shift))


def pre_add(a, b, pre):
    if pre == 0:
        operand = a
    elif pre == 1:
        operand = a + b
    elif pre == 2:
        operand = a - b
    else:
        operand = b - a
    return sat24(operand)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack16(values):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, 16) << (16 * index)
    return word


def unpack16(word, count=4):
    return [wrap(word >> (16 * index), 16) for index in range(count)]
