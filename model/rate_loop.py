# ============================================================================
# rate_loop.py : global gain, quantization and bit count
# ============================================================================

from fixed import to_unsigned, unpack16
import coder

# u_bits_ram words of the quantizer gain mantissas
GAIN_BASE = 384
GAINS = 256
GAIN_STEPS = 8

# u_qspec_ram words
LEVEL_WORDS = 30
BLOCKS = 60
QMAX = 32767


def mantissa(step):
    # nearest integer to 2^(15 - step/8)
    power = 120 - step
    low = 0
    high = 1 << 16
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** 8 <= (1 << power):
            low = middle
        else:
            high = middle
    if (2 * low + 1) ** 8 <= (1 << (power + 8)):
        low += 1
    return low


def tables(mem):
    for word in range(GAINS // 4):
        value = 0
        for lane in range(4):
            value |= mantissa((4 * word + lane) % GAIN_STEPS) << (16 * lane)
        mem.write("bits", GAIN_BASE + word, value)
    mem.region_check("coder_bits", range(GAIN_BASE, GAIN_BASE + GAINS // 4))


def block_level(peak):
    if peak == 0:
        return 0
    n = peak.bit_length() - 1
    return 16 * n + (((peak << 4) >> n) & 15) + 16


def estimate(levels, gain):
    return sum(max(0, level - 2 * gain) for level in levels)


def gain_entry(mem, gain):
    return (mem.read("bits", GAIN_BASE + (gain >> 2)) >> (16 * (gain & 3))) & 0xFFFF


def quantize_one(x, mult, gain):
    shift = 15 + (gain >> 3)
    product = abs(x) * mult + (3 << (shift - 3))
    magnitude = min(product >> shift, QMAX)
    residual = (product >> (shift - 1)) & 1
    fraction = product >> (shift - 4)
    return (-magnitude if x < 0 else magnitude), residual, fraction


def quantize(mem, x, gain):
    mult = gain_entry(mem, gain)
    q = []
    residual = []
    noise_sum = 0
    noise_count = 0
    run_sum = 0
    run_count = 0
    for k in range(480):
        value, bit, fraction = quantize_one(x[k], mult, gain)
        q.append(value)
        if value != 0:
            residual.append(bit)
            noise_sum += run_sum
            noise_count += run_count
            run_sum = 0
            run_count = 0
        else:
            run_sum += fraction
            run_count += 1
    for word in range(240):
        mem.write("qspec", word, to_unsigned(q[2 * word], 16) | (to_unsigned(q[2 * word + 1], 16) << 16))
    words = [0] * 15
    for index, bit in enumerate(residual):
        words[index >> 5] |= bit << (index & 31)
    for word in range(15):
        if 32 * word < len(residual):
            mem.write("qspec", coder.RESIDUAL_BASE + word, words[word])
    return residual, noise_sum, noise_count


def count(mem, budget):
    # bits of the prefix up to each nonzero tuple, and the longest prefix that fits
    result = {"lastnz_full": 0, "total_full": 0, "lastnz": 0, "nres": 0, "lsb_mode": 0, "symbols": 0}
    sixteenths = 0
    backward = 0
    nonzero = 0
    escapes = 0
    m1 = 0
    m2 = 0
    for t in range(240):
        q0, q1 = coder.read_pair(mem, t)
        items, levels = coder.tuple_symbols(t, q0, q1, m1, m2)
        for state, symbol, value, bits in items:
            sixteenths += coder.bit_cost(mem, state, symbol)
            backward += bits
        result["symbols"] += len(items)
        nonzero += int(q0 != 0) + int(q1 != 0)
        escapes |= int(levels > 0)
        m2 = m1
        m1 = coder.magnitude_class(abs(q0), abs(q1))
        if q0 != 0 or q1 != 0:
            total = ((sixteenths + 15) >> 4) + backward
            result["lastnz_full"] = t + 1
            result["total_full"] = total
            if total <= budget:
                result["lastnz"] = t + 1
                result["nres"] = nonzero
                result["lsb_mode"] = escapes
    return result


def noise(noise_sum, noise_count):
    level = 0
    if noise_count == 0:
        return 0
    for step in (4, 2, 1):
        if 2 * (level + step) * noise_count <= noise_sum:
            level += step
    return level


def run(mem, channel, ctx):
    x = mem.spectrum()
    budget = 8 * ctx["nbytes"] - coder.side_bits(ctx["tns_active"]) - coder.TERMINATION_BITS

    levels = [block_level(max(abs(v) for v in x[8 * b:8 * b + 8])) for b in range(BLOCKS)]
    for word in range(LEVEL_WORDS):
        mem.write("qspec", word, levels[2 * word] | (levels[2 * word + 1] << 16))

    stored = []
    for word in range(LEVEL_WORDS):
        stored.extend(unpack16(mem.read("qspec", word), 2))
    gain = 0
    for step in (128, 64, 32, 16, 8, 4, 2, 1):
        if 7 * estimate(stored, gain + step - 1) > 8 * budget:
            gain += step

    residual, noise_sum, noise_count = quantize(mem, x, gain)
    result = count(mem, budget)
    passes = 1
    cycles = cycle_estimate(result["symbols"], 0)
    if result["total_full"] > budget and gain < GAINS - 1:
        gain += 1
        residual, noise_sum, noise_count = quantize(mem, x, gain)
        result = count(mem, budget)
        passes = 2
        cycles = cycle_estimate(result["symbols"], cycles)
    mem.write("qspec", coder.RESIDUAL_COUNT, result["nres"])

    ctx["global_gain"] = gain
    ctx["lastnz"] = result["lastnz"]
    ctx["lsb_mode"] = result["lsb_mode"]
    ctx["noise_level"] = noise(noise_sum, noise_count)
    ctx["residual"] = residual[:result["nres"]]
    ctx["rate_passes"] = passes
    ctx["rate_budget"] = budget
    ctx["rate_bits"] = result["total_full"]
    ctx["rate_cycles"] = cycles
    return cycles


def cycle_estimate(symbols, earlier):
    # levels and bisection once, then a quantization and a count per pass
    if earlier == 0:
        earlier = 250 + 8 * 36 + 10
    return earlier + 560 + symbols
