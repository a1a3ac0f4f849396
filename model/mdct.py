# ============================================================================
# mdct.py : low-delay MDCT through a 240-point FFT
# ============================================================================

import math

from fixed import lane_result, pre_add, pack16, unpack16, wrap, to_unsigned

N = 480
POINTS = 240

# ============================================================================
# Table layout in u_win_ram
# ============================================================================

WINDOW_BASE = 0
TWIST_BASE = 240
TWIDDLE_BASE = 360
TWIDDLE_COUNT = 178
RADIX3_BASE = 449
RADIX5_BASE = 459

SCRATCH_BASE = 64
UNITY = 1 << 14
HALF = 8
ONE = 12
HALF_SLOTS = (0, 1, 4, 5)


def q14(value):
    return max(-32768, min(32767, math.floor(value * 16384.0 + 0.5)))


def q15(value):
    return max(-32768, min(32767, math.floor(value * 32768.0 + 0.5)))


def window(n):
    # rises over 600 samples, falls over 180 and ends in 180 zeros
    if n < 600:
        return math.sin(0.5 * math.pi * (n + 0.5) / 600.0)
    if n < 780:
        return math.cos(0.5 * math.pi * (n - 600 + 0.5) / 180.0)
    return 0.0


def twist(k):
    angle = -math.pi * (8 * k + 1) / (8.0 * N)
    return q14(math.cos(angle)), q14(math.sin(angle))


def twiddle(m):
    angle = -2.0 * math.pi * m / POINTS
    return q14(math.cos(angle)), q14(math.sin(angle))


def radix3_coefs(n3):
    values = []
    for q in (1, 2):
        angle = -2.0 * math.pi * n3 * q / 15.0
        real = math.cos(angle)
        imag = math.sin(angle)
        root = math.sqrt(3.0) / 2.0
        values += [q14(real), q14(imag), q14(real * root), q14(imag * root)]
    return values


def radix5_coefs():
    return [q14(math.cos(2 * math.pi / 5)), q14(math.cos(4 * math.pi / 5)),
            q14(math.sin(2 * math.pi / 5)), q14(math.sin(4 * math.pi / 5))]


def window_words(n):
    first = [719 - 2 * n, 720 + 2 * n, 239 - 2 * n, 240 + 2 * n]
    second = [238 - 2 * n, 241 + 2 * n, 718 - 2 * n, 721 + 2 * n]
    return ([q15(window(s)) for s in first], [q15(window(s)) for s in second])


def tables(mem):
    words = {}
    for n in range(120):
        first, second = window_words(n)
        words[WINDOW_BASE + 2 * n] = pack16(first)
        words[WINDOW_BASE + 2 * n + 1] = pack16(second)
    for j in range(120):
        words[TWIST_BASE + j] = pack16(list(twist(2 * j)) + list(twist(2 * j + 1)))
    for j in range(TWIDDLE_COUNT // 2):
        words[TWIDDLE_BASE + j] = pack16(list(twiddle(2 * j)) + list(twiddle(2 * j + 1)))
    for n3 in range(5):
        values = radix3_coefs(n3)
        for j in range(2):
            words[RADIX3_BASE + 2 * n3 + j] = pack16(values[4 * j:4 * j + 4])
    words[RADIX5_BASE] = pack16(radix5_coefs())
    mem.region_check("mdct", words.keys())
    for address, value in words.items():
        mem.write("win", address, value)


# ============================================================================
# Passes
# ============================================================================
#
# A term is (a, b, pre, acc, coef). Operand codes are 2 p + h for half h
# (0 real, 1 imaginary) of input word p. Coefficient codes 0 to 7 select
# the job's coefficient slots, HALF to HALF + 3 half of slots 0, 1, 4 and 5
# (an arithmetic shift right by one) and ONE the Q14 unity. An output is
# (kind, dest, terms); kind 0 holds the value as the real half of the next
# output, 1 writes both halves, 2 the low half and 3 the high half.

A, APB, AMB, BMA = 0, 1, 2, 3
SET, ADD, SUB, NEG = 0, 1, 2, 3
HOLD, FULL, LOW, HIGH = 0, 1, 2, 3


def r(p):
    return 2 * p


def i(p):
    return 2 * p + 1


def term(a, b, pre, acc, coef):
    return (a, b, pre, acc, coef)


def single(a, acc, coef):
    return (a, 0, A, acc, coef)


WINDOW_OUTPUTS = [
    (HOLD, 0, [single(i(0), NEG, 0), single(r(1), SUB, 1)]),
    (FULL, 0, [single(i(2), SET, 2), single(r(3), SUB, 3)]),
    (HOLD, 1, [single(r(2), SET, 4), single(i(3), SUB, 5)]),
    (FULL, 1, [single(r(0), NEG, 6), single(i(1), SUB, 7)]),
]

def twist_outputs(post):
    # four points a job, point p in word p with its twist in slots 2p and 2p + 1
    outputs = []
    for p in range(4):
        re, im = 2 * p, 2 * p + 1
        if post:
            outputs.append((LOW, 2 * p, [single(r(p), SET, re), single(i(p), SUB, im)]))
            outputs.append((HIGH, 2 * p + 1, [single(r(p), NEG, im), single(i(p), SUB, re)]))
        else:
            outputs.append((HOLD, p, [single(r(p), SET, re), single(i(p), SUB, im)]))
            outputs.append((FULL, p, [single(r(p), SET, im), single(i(p), ADD, re)]))
    return outputs


PRE_OUTPUTS = twist_outputs(False)
POST_OUTPUTS = twist_outputs(True)


def radix4_outputs():
    outputs = []
    # y0, untwiddled
    outputs.append((HOLD, 0, [term(r(0), r(2), APB, SET, ONE), term(r(1), r(3), APB, ADD, ONE)]))
    outputs.append((FULL, 0, [term(i(0), i(2), APB, SET, ONE), term(i(1), i(3), APB, ADD, ONE)]))
    # y1 = W1 ((x0 - x2) - i (x1 - x3))
    outputs.append((HOLD, 1, [term(r(0), r(2), AMB, SET, 0), term(i(1), i(3), AMB, ADD, 0),
                              term(i(0), i(2), AMB, SUB, 1), term(r(1), r(3), AMB, ADD, 1)]))
    outputs.append((FULL, 1, [term(i(0), i(2), AMB, SET, 0), term(r(1), r(3), AMB, SUB, 0),
                              term(r(0), r(2), AMB, ADD, 1), term(i(1), i(3), AMB, ADD, 1)]))
    # y2 = W2 ((x0 + x2) - (x1 + x3))
    outputs.append((HOLD, 2, [term(r(0), r(2), APB, SET, 2), term(r(1), r(3), APB, SUB, 2),
                              term(i(0), i(2), APB, SUB, 3), term(i(1), i(3), APB, ADD, 3)]))
    outputs.append((FULL, 2, [term(i(0), i(2), APB, SET, 2), term(i(1), i(3), APB, SUB, 2),
                              term(r(0), r(2), APB, ADD, 3), term(r(1), r(3), APB, SUB, 3)]))
    # y3 = W3 ((x0 - x2) + i (x1 - x3))
    outputs.append((HOLD, 3, [term(r(0), r(2), AMB, SET, 4), term(i(1), i(3), AMB, SUB, 4),
                              term(i(0), i(2), AMB, SUB, 5), term(r(1), r(3), AMB, SUB, 5)]))
    outputs.append((FULL, 3, [term(i(0), i(2), AMB, SET, 4), term(r(1), r(3), AMB, ADD, 4),
                              term(r(0), r(2), AMB, ADD, 5), term(i(1), i(3), AMB, SUB, 5)]))
    return outputs


def radix3_outputs():
    outputs = []
    outputs.append((HOLD, 0, [term(r(1), r(2), APB, SET, ONE), single(r(0), ADD, ONE)]))
    outputs.append((FULL, 0, [term(i(1), i(2), APB, SET, ONE), single(i(0), ADD, ONE)]))
    for q in (1, 2):
        a, b, ac, bc = range(4 * (q - 1), 4 * q)
        ah, bh = HALF + 2 * (q - 1), HALF + 2 * q - 1
        sign = ADD if q == 1 else SUB
        other = SUB if q == 1 else ADD
        outputs.append((HOLD, q, [single(r(0), SET, a), single(i(0), SUB, b),
                                  term(r(1), r(2), APB, SUB, ah), term(i(1), i(2), APB, ADD, bh),
                                  term(i(1), i(2), AMB, sign, ac), term(r(1), r(2), AMB, sign, bc)]))
        outputs.append((FULL, q, [single(i(0), SET, a), single(r(0), ADD, b),
                                  term(i(1), i(2), APB, SUB, ah), term(r(1), r(2), APB, SUB, bh),
                                  term(r(1), r(2), AMB, other, ac), term(i(1), i(2), AMB, sign, bc)]))
    return outputs


def radix5_outputs():
    c1, c2, s1, s2 = 0, 1, 2, 3
    # cosine and sine slots with signs of y_q, q = 1 to 4
    table = {
        1: ((c1, c2), (s1, 1, s2, 1)),
        2: ((c2, c1), (s2, 1, s1, -1)),
        3: ((c2, c1), (s2, -1, s1, 1)),
        4: ((c1, c2), (s1, -1, s2, -1)),
    }
    outputs = []
    outputs.append((HOLD, 0, [single(r(0), SET, ONE), term(r(1), r(4), APB, ADD, ONE),
                              term(r(2), r(3), APB, ADD, ONE)]))
    outputs.append((FULL, 0, [single(i(0), SET, ONE), term(i(1), i(4), APB, ADD, ONE),
                              term(i(2), i(3), APB, ADD, ONE)]))
    for q in range(1, 5):
        (cos1, cos2), (sin1, sign1, sin2, sign2) = table[q]
        plus1 = ADD if sign1 > 0 else SUB
        plus2 = ADD if sign2 > 0 else SUB
        minus1 = SUB if sign1 > 0 else ADD
        minus2 = SUB if sign2 > 0 else ADD
        outputs.append((HOLD, q, [single(r(0), SET, ONE),
                                  term(r(1), r(4), APB, ADD, cos1), term(r(2), r(3), APB, ADD, cos2),
                                  term(i(1), i(4), AMB, plus1, sin1), term(i(2), i(3), AMB, plus2, sin2)]))
        outputs.append((FULL, q, [single(i(0), SET, ONE),
                                  term(i(1), i(4), APB, ADD, cos1), term(i(2), i(3), APB, ADD, cos2),
                                  term(r(1), r(4), AMB, minus1, sin1), term(r(2), r(3), AMB, minus2, sin2)]))
    return outputs


# name, jobs, data words and coefficient reads a job, shift, outputs
PASSES = [
    ("window", 120, 4, 2, 9, WINDOW_OUTPUTS),
    ("pre", 60, 4, 2, 15, PRE_OUTPUTS),
    ("radix4a", 60, 4, 3, 16, radix4_outputs()),
    ("radix4b", 60, 4, 3, 16, radix4_outputs()),
    ("radix3", 80, 3, 2, 16, radix3_outputs()),
    ("radix5", 48, 5, 1, 16, radix5_outputs()),
    ("post", 60, 4, 4, 14, POST_OUTPUTS),
]


# ============================================================================
# Job addressing
# ============================================================================

def scratch(index):
    return index & 3, SCRATCH_BASE + (index >> 2)


def canonical(word):
    return word & 3, word >> 2


def position(k):
    q1 = k % 4
    q2 = (k // 4) % 4
    q3 = (k // 16) % 3
    q4 = k // 48
    return 60 * q1 + 15 * q2 + 5 * q3 + q4


def job(name, number, pcm_base):
    """Returns (data reads, coefficient reads, destinations) of one job.
    A data read is ("pcm", address) or ("bank", (bank, address)), a
    coefficient read is (address, half) with half None for a whole word."""
    if name == "window":
        n = number
        down = (pcm_base + 119 - n) & 511
        up = (pcm_base + 120 + n) & 511
        data = [("pcm", down), ("pcm", up), ("pcm", (down - 240) & 511), ("pcm", (up - 240) & 511)]
        coefs = [(WINDOW_BASE + 2 * n, None), (WINDOW_BASE + 2 * n + 1, None)]
        return data, coefs, [scratch(n), scratch(239 - n)]
    if name == "pre":
        points = [4 * number + p for p in range(4)]
        twists = [(TWIST_BASE + 2 * number, None), (TWIST_BASE + 2 * number + 1, None)]
        places = [scratch(n) for n in points]
        return [("bank", place) for place in places], twists, places
    if name == "post":
        # q2 = 0 to 3 for one q1, q3 and q4, with q1 stepping fastest
        first = number % 4 + 16 * ((number // 4) % 3) + 48 * (number // 12)
        points = [first + 4 * p for p in range(4)]
        twists = [(TWIST_BASE + k // 2, k & 1) for k in points]
        places = []
        for k in points:
            places += [canonical(k), canonical(239 - k)]
        return [("bank", scratch(position(k))) for k in points], twists, places
    if name == "radix4a":
        n = number
        indices = [n + 60 * p for p in range(4)]
        coefs = [(TWIDDLE_BASE + (q * n) // 2, (q * n) & 1) for q in (1, 2, 3)]
    elif name == "radix4b":
        n = number % 15
        indices = [60 * (number // 15) + n + 15 * p for p in range(4)]
        coefs = [(TWIDDLE_BASE + (4 * q * n) // 2, (4 * q * n) & 1) for q in (1, 2, 3)]
    elif name == "radix3":
        n = number % 5
        indices = [15 * (number // 5) + n + 5 * p for p in range(3)]
        coefs = [(RADIX3_BASE + 2 * n + j, None) for j in range(2)]
    else:
        indices = [5 * number + p for p in range(5)]
        coefs = [(RADIX5_BASE, None)]
    places = [scratch(index) for index in indices]
    return [("bank", place) for place in places], coefs, places


# ============================================================================
# Run
# ============================================================================

def halves_of_pcm(word):
    return [wrap(word, 16), wrap(word >> 16, 16)]


def halves_of_bank(word):
    return [wrap(word, 24), wrap(word >> 24, 24)]


def run_job(mem, channel, spec, number, pcm_base):
    name, jobs, reads, coef_reads, shift, outputs = spec
    data, coef_list, places = job(name, number, pcm_base)
    operands = []
    for kind, address in data:
        if kind == "pcm":
            operands += halves_of_pcm(mem.read("pcm%d" % channel, address))
        else:
            bank, offset = address
            operands += halves_of_bank(mem.read("spec%d" % bank, offset))
    coefs = []
    for address, half in coef_list:
        values = unpack16(mem.read("win", address))
        coefs += values if half is None else values[2 * half:2 * half + 2]
    held = 0
    for kind, dest, terms in outputs:
        total = 0
        for a, b, pre, acc, coef in terms:
            operand = pre_add(operands[a], operands[b], pre)
            if coef == ONE:
                factor = UNITY
            elif coef >= HALF:
                factor = coefs[HALF_SLOTS[coef - HALF]] >> 1
            else:
                factor = coefs[coef]
            product = operand * factor
            if acc == SET:
                total = product
            elif acc == ADD:
                total = total + product
            elif acc == SUB:
                total = total - product
            else:
                total = -product
            total = wrap(total, 48)
        value = lane_result(total, shift)
        bank, offset = places[dest]
        name_bank = "spec%d" % bank
        if kind == HOLD:
            held = value
        elif kind == FULL:
            mem.write(name_bank, offset, (to_unsigned(value, 24) << 24) | to_unsigned(held, 24))
        elif kind == LOW:
            mem.write(name_bank, offset, to_unsigned(value, 24), 0xFFFFFF)
        else:
            mem.write(name_bank, offset, to_unsigned(value, 24) << 24, 0xFFFFFF << 24)


def round_cycles(spec):
    return sum(len(terms) for kind, dest, terms in spec[5])


def cycle_estimate(lanes=4):
    """Cycles of each pass without stalls: rounds of one job for each pair
    of lanes, each round as long as the products of one lane or as its
    reads, one data word and one table word a cycle."""
    pairs = lanes // 2
    estimate = {}
    for spec in PASSES:
        name, jobs, reads, coef_reads, shift, outputs = spec
        rounds = (jobs + pairs - 1) // pairs
        per_round = max(round_cycles(spec) // 2, pairs * max(reads, coef_reads))
        estimate[name] = rounds * per_round
    return estimate


def run(mem, channel, ctx):
    pcm_base = ctx["pcm_base"] & 511
    for spec in PASSES:
        for number in range(spec[1]):
            run_job(mem, channel, spec, number, pcm_base)
    estimate = cycle_estimate()
    window_cycles = estimate["window"]
    ctx["mdct_cycles"] = (window_cycles, sum(estimate.values()) - window_cycles)
    return sum(estimate.values())
