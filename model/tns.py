# ============================================================================
# tns.py : temporal noise shaping reference model
# ============================================================================

from math import floor, pi, sin

from fixed import lane_result, round_shift, sat, sat24, unpack16, wrap
import scalar

RANGES = ((64, 224), (224, 384))
ORDER = 8

# u_bits_ram words
LEVEL_BASE = 448
THRESHOLD_BASE = 453


def level(index):
    return min(32767, floor(32768 * sin((index - 8) * pi / 17) + 0.5))


def threshold(index):
    return floor(32768 * sin((index - 7.5) * pi / 17) + 0.5)


def tables(mem):
    levels = [level(n) for n in range(17)] + [0, 0, 0]
    thresholds = [threshold(n) for n in range(16)]
    used = []
    for word in range(5):
        value = 0
        for slot in range(4):
            value |= (levels[4 * word + slot] & 0xFFFF) << (16 * slot)
        mem.write("bits", LEVEL_BASE + word, value)
        used.append(LEVEL_BASE + word)
    for word in range(4):
        value = 0
        for slot in range(4):
            value |= (thresholds[4 * word + slot] & 0xFFFF) << (16 * slot)
        mem.write("bits", THRESHOLD_BASE + word, value)
        used.append(THRESHOLD_BASE + word)
    mem.region_check("tns_sns_tables", used)


def table_value(mem, base, index):
    return unpack16(mem.read("bits", base + index // 4))[index % 4]


def autocorrelation(x, start, end):
    return [wrap(sum((x[k] >> 8) * x[k + lag] for k in range(start, end - lag)), 48)
            for lag in range(ORDER + 1)]


def normalize(correlation):
    shift = max(0, correlation[0].bit_length() - 22)
    return [sat24(value >> shift) for value in correlation]


def quantize(mem, k):
    index = sum(1 for n in range(16) if k >= table_value(mem, THRESHOLD_BASE, n))
    return index, table_value(mem, LEVEL_BASE, index)


def levinson(mem, r):
    a = [4096] + [0] * ORDER
    error = max(1, r[0])
    indices = []
    levels = []
    for m in range(1, ORDER + 1):
        total = sum(a[i] * r[m - i] for i in range(m))
        rounded = lane_result(total, 12)
        k = scalar.div(-rounded, error)
        index, value = quantize(mem, k)
        indices.append(index)
        levels.append(value)
        update = [round_shift(k * a[m - i], 15) for i in range(m)]
        for i in range(1, m):
            a[i] = sat(a[i] + update[i], 16)
        a[m] = round_shift(k, 3)
        error = max(1, error + round_shift(k * rounded, 15))
    active = 2 * r[0] > 3 * error
    return active, indices, levels


def step_up(levels):
    c = [32768] + [0] * ORDER
    for m in range(1, ORDER + 1):
        update = [round_shift(levels[m - 1] * c[m - i], 15) for i in range(m)]
        for i in range(1, m):
            c[i] += update[i]
        c[m] = levels[m - 1]
    magnitude = 0
    for value in c[1:]:
        magnitude |= abs(value)
    excess = max(0, magnitude.bit_length() - 15)
    taps = [1 << (14 - excess)] + [round_shift(value, 1 + excess) for value in c[1:]]
    return taps, 14 - excess


def run(mem, channel, ctx):
    x = mem.spectrum()
    active_bits = 0
    coef = 0
    for number, (start, end) in enumerate(RANGES):
        r = normalize(autocorrelation(x, start, end))
        active, indices, levels = levinson(mem, r)
        taps, shift = step_up(levels)
        active_bits = (active_bits << 1) | int(active)
        for index in indices:
            coef = (coef << 5) | index
        if active:
            for k in range(start, end):
                total = sum(taps[m] * x[k - m] for m in range(ORDER + 1) if k - m >= start)
                mem.spectrum_set(k, lane_result(total, shift))
    ctx["tns_active"] = active_bits
    ctx["tns_coef"] = coef
    return cycles(active_bits & 1)


def cycles(last_active):
    # start to done at four lanes, set by the recursion of filter 1 and the
    # filtering of filter 1 when it is active
    return 1689 if last_active else 1316
