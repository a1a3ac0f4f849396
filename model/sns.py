# ============================================================================
# sns.py : spectral noise shaping reference model
# ============================================================================

from math import floor

from fixed import lane_result, unpack16, wrap
import scalar

BANDS = 64
SCALES = 16

# u_freq_ram words
BOOK1_BASE = 256
BOOK2_BASE = 384

# u_bits_ram words
GAIN_BASE = 464
GAIN_COUNT = 192
GAIN_OFFSET = 48

NOISE_FLOOR = 3072
TILT = 32
SCALE_LIMIT = 8192

# interpolation weights in eighths, (lower scale factor, upper scale factor)
INTERP_WEIGHTS = ((3, 5), (1, 7), (7, 1), (5, 3))


def band_start(band):
    if band <= 24:
        return 4 * band
    if band <= 48:
        return 96 + 8 * (band - 24)
    return 288 + 12 * (band - 48)


def group_band(group):
    # band of the four bins 4 group to 4 group + 3
    if group < 24:
        return group
    if group < 72:
        return 24 + (group - 24) // 2
    return 48 + (group - 72) // 3


def generator(seed):
    state = seed
    while True:
        state = (1103515245 * state + 12345) & 0x7FFFFFFF
        yield state


def codebooks():
    values = generator(1)
    stage1 = [[((next(values) >> 8) & 0xFFF) - 2048 for _ in range(8)] for _ in range(64)]
    stage2 = [[((next(values) >> 12) & 0xFF) - 128 for _ in range(16)] for _ in range(64)]
    return stage1, stage2


def gain(index):
    return min(32767, floor(4096 * 2.0 ** ((GAIN_OFFSET - index) / 16) + 0.5))


def tables(mem):
    stage1, stage2 = codebooks()
    used = []
    for entry in range(64):
        for half in range(2):
            word = 0
            for slot in range(4):
                word |= (stage1[entry][4 * half + slot] & 0xFFFF) << (16 * slot)
            mem.write("freq", BOOK1_BASE + 2 * entry + half, word)
            used.append(BOOK1_BASE + 2 * entry + half)
    for entry in range(64):
        for half in range(2):
            word = 0
            for slot in range(8):
                word |= (stage2[entry][8 * half + slot] & 0xFF) << (8 * slot)
            mem.write("freq", BOOK2_BASE + 2 * entry + half, word)
            used.append(BOOK2_BASE + 2 * entry + half)
    mem.region_check("sns_codebooks", used)

    used = []
    for word in range(GAIN_COUNT // 4):
        value = 0
        for slot in range(4):
            value |= gain(4 * word + slot) << (16 * slot)
        mem.write("bits", GAIN_BASE + word, value)
        used.append(GAIN_BASE + word)
    mem.region_check("tns_sns_tables", used)


def book1_value(mem, entry, dim):
    word = mem.read("freq", BOOK1_BASE + 2 * entry + dim // 4)
    return unpack16(word)[dim % 4]


def book2_value(mem, entry, dim):
    word = mem.read("freq", BOOK2_BASE + 2 * entry + dim // 8)
    return 4 * wrap(word >> (8 * (dim % 8)), 8)


def band_energies(x):
    energies = []
    for band in range(BANDS):
        total = 0
        for k in range(band_start(band), band_start(band + 1)):
            total += x[k] * (x[k] >> 8)
        energies.append(wrap(total, 48))
    return energies


def downsample(energies):
    padded = [energies[0]] + energies + [energies[-1]]
    weights = (1, 3, 4, 4, 3, 1)
    return [sum(w * padded[4 * i + j] for j, w in enumerate(weights)) for i in range(SCALES)]


def scale_factors(sums):
    logs = [scalar.log2(value) for value in sums]
    floor_level = max(logs) - NOISE_FLOOR
    tilted = [max(value, floor_level) + TILT * i for i, value in enumerate(logs)]
    mean = sum(tilted) >> 4
    return [max(-SCALE_LIMIT, min(SCALE_LIMIT - 1, value - mean)) for value in tilted]


def search(target, candidate, count):
    best = 0
    best_distance = None
    for entry in range(count):
        distance = 0
        for dim, value in enumerate(target):
            difference = value - candidate(entry, dim)
            distance += difference * difference
        if best_distance is None or distance < best_distance:
            best, best_distance = entry, distance
    return best


def quantize(mem, factors):
    index_a = search(factors[:8], lambda e, d: book1_value(mem, e, d), 32)
    index_b = search(factors[8:], lambda e, d: book1_value(mem, 32 + e, d), 32)
    first = [book1_value(mem, index_a, d) for d in range(8)]
    first += [book1_value(mem, 32 + index_b, d) for d in range(8)]
    residual = [f - q for f, q in zip(factors, first)]
    index_s = search(residual, lambda e, d: book2_value(mem, e, d), 64)
    quantized = [q + book2_value(mem, index_s, d) for d, q in enumerate(first)]
    return (index_a << 11) | (index_b << 6) | index_s, quantized


def gain_indices(quantized):
    indices = []
    for band in range(BANDS):
        i, j = divmod(band, 4)
        lower, upper = INTERP_WEIGHTS[j]
        if j < 2:
            pair = (quantized[max(i - 1, 0)], quantized[i])
        else:
            pair = (quantized[i], quantized[min(i + 1, SCALES - 1)])
        value = lane_result(lower * pair[0] + upper * pair[1], 8)
        indices.append(max(0, min(GAIN_COUNT - 1, value + GAIN_OFFSET)))
    return indices


def run(mem, channel, ctx):
    x = mem.spectrum()
    sums = downsample(band_energies(x))
    factors = scale_factors(sums)
    ctx["sns_vq"], quantized = quantize(mem, factors)
    indices = gain_indices(quantized)
    for k in range(480):
        index = indices[group_band(k >> 2)]
        word = mem.read("bits", GAIN_BASE + index // 4)
        mem.spectrum_set(k, lane_result(x[k] * unpack16(word)[index % 4], 12))
    return cycles()


def cycles():
    # start to done at four lanes, the same for every frame
    logs = SCALES * (scalar.LATENCY[scalar.LOG2] + 2) + 20
    return logs + 48 + 141 + 4 + 269 + 6 + 202
