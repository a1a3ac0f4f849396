# ============================================================================
# scalar.py : divider, log2 and inverse square root
# ============================================================================

from math import isqrt as integer_sqrt

from fixed import wrap

DIV = 0
LOG2 = 1
ISQRT = 2

# cycles from the start pulse to the done pulse
LATENCY = {DIV: 19, LOG2: 11, ISQRT: 57}

MASK48 = (1 << 48) - 1


def div(x, y):
    x = wrap(x, 48)
    y &= MASK48
    if y == 0:
        return 32767 if x >= 0 else -32768
    quotient = (abs(x) << 15) // y
    if x < 0:
        return max(-32768, -quotient)
    return min(32767, quotient)


def log2(x):
    x &= MASK48
    if x == 0:
        return 0
    exponent = x.bit_length() - 1
    if exponent <= 15:
        mantissa = x << (15 - exponent)
    else:
        mantissa = x >> (exponent - 15)
    fraction = 0
    for _ in range(8):
        mantissa = (mantissa * mantissa) >> 15
        fraction <<= 1
        if mantissa >= 1 << 16:
            fraction |= 1
            mantissa >>= 1
    return exponent * 256 + fraction


def isqrt(x):
    root = integer_sqrt(x & MASK48)
    if root == 0:
        return 0x7FFFFFFF
    return min(0x7FFFFFFF, (1 << 38) // root)


def compute(op, x, y=0):
    if op == DIV:
        return div(x, y)
    if op == LOG2:
        return log2(x)
    if op == ISQRT:
        return isqrt(x)
    raise ValueError("scalar op %d is not defined" % op)


def result_word(op, x, y=0):
    # the 32-bit sc_result port, results sign-extended
    return compute(op, x, y) & 0xFFFFFFFF
