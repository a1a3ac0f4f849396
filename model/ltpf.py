# ============================================================================
# ltpf.py : resampling, high-pass and pitch search
# ============================================================================

from math import floor, pi, sin

import scalar
from fixed import lane_result, pack16, sat, wrap

# resampling filter, 192 kHz
TAPS = 30
PHASES = 4
FILTER_LENGTH = TAPS * PHASES
CUTOFF_HZ = 6000.0
UP_RATE_HZ = 192000.0
FILTER_WORD = 482
RESAMPLE_SHIFT = 15

# high-pass pole, 1 - 2^-6
HIGHPASS_SHIFT = 6

# 6.4 kHz open-loop search
WINDOW = 64
LAG_MIN = 17
LAG_MAX = 114

# 12.8 kHz refinement
REFINE_SPAN = 8
REFINE_START = 320

# 2 log2(0.6) in 1/256 units, rounded up
THRESHOLD = -377


def filter_taps():
    taps = []
    band = 2.0 * CUTOFF_HZ / UP_RATE_HZ
    centre = (FILTER_LENGTH - 1) / 2.0
    for k in range(FILTER_LENGTH):
        offset = k - centre
        window = sin(pi * (k + 0.5) / FILTER_LENGTH) ** 2
        value = PHASES * band * window
        if offset != 0.0:
            value *= sin(pi * band * offset) / (pi * band * offset)
        taps.append(floor(value * 32768.0 + 0.5))
    return taps


def tables(mem):
    taps = filter_taps()
    used = []
    for word in range(TAPS):
        address = FILTER_WORD + word
        mem.write("win", address, pack16(taps[4 * word:4 * word + 4]))
        used.append(address)
    mem.region_check("ltpf", used)


# ============================================================================
# Memory layout
# ============================================================================

def frame_block(pcm_base):
    # frame count modulo 4, from pcm_base = 240 n mod 512
    return (-(pcm_base >> 4)) & 3


def layout(pcm_base, channel):
    block = frame_block(pcm_base)
    history = 128 * ((block + 2) & 3)
    scratch = 128 * ((block + channel) & 3)
    return history, scratch


def read16(mem, name, address):
    return wrap(mem.read(name, address & 511), 16)


def write16(mem, name, address, value):
    mem.write(name, address & 511, value)


# ============================================================================
# Stage
# ============================================================================

def resample(mem, channel, pcm_base, taps):
    first = 2 * pcm_base
    values = []
    for m in range(-1, 128):
        position = 15 * m
        centre = position >> 2
        phase = position & 3
        total = 0
        for tap in range(TAPS):
            sample = mem.pcm_get(channel, first + centre - tap)
            total += taps[4 * tap + phase] * sample
        values.append(sat(lane_result(total, RESAMPLE_SHIFT), 16))
    return values


def weight(value, lag):
    # 1 - band / 16 for band = (lag - 17) / 16, from shifted copies
    band = (lag - LAG_MIN) >> 4
    weighted = value
    for bit, shift in ((4, 2), (2, 3), (1, 4)):
        if band & bit:
            weighted -= value >> shift
    return weighted


def correlate(current, lagged, lag):
    return sum(current(n) * lagged(n - lag) for n in range(WINDOW))


def analyse(mem, channel, pcm_base):
    own = "pitch%d" % channel
    other = "pitch%d" % (1 - channel)
    history, scratch = layout(pcm_base, channel)
    taps = [wrap(mem.read("win", FILTER_WORD + word) >> (16 * phase), 16)
            for word in range(TAPS) for phase in range(PHASES)]

    # resampling and high-pass
    resampled = resample(mem, channel, pcm_base, taps)
    previous_in = resampled[0]
    previous_out = read16(mem, own, history + 255)
    older_out = 0
    for m in range(128):
        value = resampled[m + 1]
        out = sat(value - previous_in + previous_out - (previous_out >> HIGHPASS_SHIFT), 16)
        write16(mem, own, history + 256 + m, out)
        if m >= 64:
            write16(mem, other, scratch + 128 + m, out)
        if m & 1:
            k = 128 + (m >> 1)
            decimated = (older_out + 2 * previous_out + out + 2) >> 2
            write16(mem, own, history + 256 + k, decimated)
            write16(mem, other, scratch + k, decimated)
        previous_in = value
        older_out = previous_out
        previous_out = out

    # 6.4 kHz signal from the older history
    for k in range(14, 128):
        left = read16(mem, own, history + 2 * k - 1)
        centre = read16(mem, own, history + 2 * k)
        right = read16(mem, own, history + 2 * k + 1)
        write16(mem, other, scratch + k, (left + 2 * centre + right + 2) >> 2)

    # open-loop search
    best_lag = LAG_MIN
    best = None
    for lag in range(LAG_MIN, LAG_MAX + 1):
        value = correlate(lambda n: read16(mem, own, history + 384 + n),
                          lambda n: read16(mem, other, scratch + 128 + n), lag)
        value = weight(value, lag)
        if best is None or value > best:
            best = value
            best_lag = lag

    # refinement
    current = lambda n: read16(mem, other, scratch + 192 + n)
    lagged = lambda n: read16(mem, own, history + REFINE_START + n)
    pitch = 2 * best_lag - REFINE_SPAN
    best = None
    for lag in range(2 * best_lag - REFINE_SPAN, 2 * best_lag + REFINE_SPAN + 1):
        value = correlate(current, lagged, lag)
        if best is None or value > best:
            best = value
            pitch = lag

    # normalized correlation against the threshold
    energy_lagged = sum(lagged(n - pitch) ** 2 for n in range(WINDOW))
    energy_current = sum(current(n) ** 2 for n in range(WINDOW))
    score = 2 * scalar.log2(best) - scalar.log2(energy_current) - scalar.log2(energy_lagged)
    active = int(best > 0 and score >= THRESHOLD)
    return active, pitch, best_lag


def run(mem, channel, ctx):
    ctx["ltpf_active"], ctx["pitch_index"], _ = analyse(mem, channel, ctx["pcm_base"])
    return cycles(4)


def cycles(lanes):
    # start to done: groups of lanes outputs or lags, phase changes, scores
    width = ((3 + 15 * (lanes - 1)) >> 2) + 1
    resample_groups = -(-129 // lanes)
    search_groups = -(-(LAG_MAX - LAG_MIN + 1) // lanes)
    refine_groups = -(-(2 * REFINE_SPAN + 1) // lanes)
    total = resample_groups * (TAPS - 1 + width)
    total += (search_groups + refine_groups + 1) * (WINDOW + lanes - 1)
    total += 4 * (12 + lanes)
    # the weighted compare ends one cycle later when a last group is full
    total += int(search_groups * lanes == LAG_MAX - LAG_MIN + 1)
    total += int(refine_groups * lanes == 2 * REFINE_SPAN + 1)
    total += 3 * (scalar.LATENCY[scalar.LOG2] + 1)
    return total
