# ============================================================================
# coder.py : context-adaptive range coder of the quantized spectrum
# ============================================================================

from fixed import unpack16

# alphabet and contexts
ESCAPE = 16
SYMBOLS = 17
STATES = 68
CONTEXTS = 16
FREQ_STRIDE = 9
PRECISION = 10
TOTAL = 1 << PRECISION

# range coder
RANGE_INIT = 0xFFFFFF
RANGE_MIN = 1 << 16
TERMINATION_BITS = 8

# u_bits_ram words
BITS_WORDS = (STATES * SYMBOLS + 3) // 4

# u_qspec_ram words
RESIDUAL_BASE = 240
RESIDUAL_COUNT = 255


def side_bits(tns_active):
    return 49 + 40 * bin(tns_active & 3).count("1")


# contexts
def base_state(t, m1, m2):
    return 16 * min(t >> 6, 3) + min(2 * m1 + m2, 15)


def escape_state(level):
    return 63 + min(level, 4)


def context_of_state(state):
    if state < 64:
        return 6 * (state >> 5) + min((state & 15) >> 1, 5)
    return 12 + state - 64


def magnitude_class(a, b):
    return min(a + b, 15)


def symbol_weights(context):
    # base contexts fall off with the magnitude of the symbol, more steeply
    # after small neighbours; escape contexts favour the escape and a large
    # final symbol
    weights = []
    for symbol in range(SYMBOLS):
        a = symbol & 3
        b = symbol >> 2
        if context < 12:
            slope = 14 - 2 * (context % 6)
            distance = 8 - context % 6 if symbol == ESCAPE else a + b
        else:
            slope = 8
            distance = 0 if symbol == ESCAPE else 4 - max(a, b)
        weights.append(1 << (12 - min(12, (distance * slope) >> 2)))
    return weights


def frequencies(context, descending=False):
    weights = symbol_weights(context)
    total = sum(weights)
    freq = [1 + (weight * (TOTAL - SYMBOLS)) // total for weight in weights]
    freq[0] += TOTAL - sum(freq)
    # symbol 0 at the bottom of the interval, or at the top when descending
    order = range(SYMBOLS - 1, -1, -1) if descending else range(SYMBOLS)
    cum = [0] * SYMBOLS
    position = 0
    for symbol in order:
        cum[symbol] = position
        position += freq[symbol]
    return cum, freq


def cost16(freq):
    # smallest e with 2^(e/16) >= 1024/freq, plus 1/16 bit for the range truncation
    e = 0
    while (1 << e) * freq ** 16 < TOTAL ** 16:
        e += 1
    return e + 1


def tables(mem, descending=False):
    ctx_words = [0] * 512
    for state in range(STATES):
        ctx_words[state >> 2] |= (FREQ_STRIDE * context_of_state(state)) << (16 * (state & 3))
    for word in range(512):
        mem.write("ctx", word, ctx_words[word])
    mem.region_check("coder_ctx", range(512))

    freq_used = []
    for word in range(256):
        mem.write("freq", word, 0)
    for context in range(CONTEXTS):
        cum, freq = frequencies(context, descending)
        for pair in range(FREQ_STRIDE):
            value = 0
            for half in range(2):
                symbol = 2 * pair + half
                if symbol < SYMBOLS:
                    value |= (cum[symbol] | (freq[symbol] << 16)) << (32 * half)
            mem.write("freq", FREQ_STRIDE * context + pair, value)
            freq_used.append(FREQ_STRIDE * context + pair)
    mem.region_check("coder_freq", freq_used)

    bits_words = [0] * BITS_WORDS
    for state in range(STATES):
        cum, freq = frequencies(context_of_state(state))
        for symbol in range(SYMBOLS):
            entry = SYMBOLS * state + symbol
            bits_words[entry >> 2] |= cost16(freq[symbol]) << (16 * (entry & 3))
    for word in range(BITS_WORDS):
        mem.write("bits", word, bits_words[word])
    mem.region_check("coder_bits", range(BITS_WORDS))


# table reads, as the hardware does them
def freq_base(mem, state):
    return unpack16(mem.read("ctx", state >> 2))[state & 3]


def freq_entry(mem, base, symbol):
    word = mem.read("freq", base + (symbol >> 1))
    half = (word >> (32 * (symbol & 1))) & 0xFFFFFFFF
    return half & 0xFFFF, half >> 16


def bit_cost(mem, state, symbol):
    entry = SYMBOLS * state + symbol
    return (mem.read("bits", entry >> 2) >> (16 * (entry & 3))) & 0xFFFF


def read_pair(mem, t):
    word = mem.read("qspec", t)
    return unpack16(word, 2)


# symbols of one tuple: (state, symbol, backward value, backward count)
def tuple_symbols(t, q0, q1, m1, m2):
    a = abs(q0)
    b = abs(q1)
    levels = max(0, (a | b).bit_length() - 2)
    out = []
    for level in range(levels):
        state = base_state(t, m1, m2) if level == 0 else escape_state(level)
        lsbs = (((a >> level) & 1) << 1) | ((b >> level) & 1)
        out.append((state, ESCAPE, lsbs, 2))
    state = base_state(t, m1, m2) if levels == 0 else escape_state(levels)
    symbol = (a >> levels) + 4 * (b >> levels)
    signs = 0
    count = 0
    for value in (q0, q1):
        if value != 0:
            signs = (signs << 1) | int(value < 0)
            count += 1
    out.append((state, symbol, signs, count))
    return out, levels


class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = RANGE_INIT
        self.cache = -1
        self.pending = 0
        self.out = []
        self.shifts = 0

    def shift_low(self):
        carry = self.low >> 24
        if self.low < 0xFF0000 or carry:
            if self.cache >= 0:
                self.out.append((self.cache + carry) & 0xFF)
            for _ in range(self.pending):
                self.out.append((0xFF + carry) & 0xFF)
            self.pending = 0
            self.cache = (self.low >> 16) & 0xFF
        else:
            self.pending += 1
        self.low = (self.low << 8) & 0xFFFFFF
        self.shifts += 1

    def encode(self, cum, freq):
        step = self.range >> PRECISION
        self.low += step * cum
        self.range = step * freq
        while self.range < RANGE_MIN:
            self.range <<= 8
            self.shift_low()

    def finish(self):
        flush = 1 if self.range >= (1 << 17) else 2
        unit = 1 << (24 - 8 * flush)
        self.low = (self.low + unit - 1) & ~(unit - 1)
        for _ in range(flush):
            self.shift_low()
        if self.cache >= 0:
            self.out.append(self.cache)
        self.out.extend([0xFF] * self.pending)
        self.pending = 0
        return self.out


def run(mem, channel, ctx):
    encoder = RangeEncoder()
    backward = []
    m1 = 0
    m2 = 0
    symbols = 0
    for t in range(ctx["lastnz"]):
        q0, q1 = read_pair(mem, t)
        items, levels = tuple_symbols(t, q0, q1, m1, m2)
        for state, symbol, value, count in items:
            cum, freq = freq_entry(mem, freq_base(mem, state), symbol)
            encoder.encode(cum, freq)
            if count:
                backward.append((value, count))
            symbols += 1
        m2 = m1
        m1 = magnitude_class(abs(q0), abs(q1))
    ctx["coder_forward"] = encoder.finish()
    ctx["coder_backward"] = backward
    ctx["coder_symbols"] = symbols
    return cycle_estimate(symbols, len(ctx["coder_forward"]))


def cycle_estimate(symbols, forward_bytes):
    # one symbol a cycle, unless the byte stream is the slower
    return max(symbols, forward_bytes) + 20
