# ============================================================================
# frame_reader.py : frame parser and spectral decoder
# ============================================================================

import coder


class BitReader:
    def __init__(self, data):
        self.data = data
        self.nbytes = len(data)
        self.position = 0

    def bit_at(self, f):
        return (self.data[f >> 3] >> (7 - (f & 7))) & 1

    def backward(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit_at(8 * self.nbytes - 1 - self.position)
            self.position += 1
        return value


class RangeDecoder:
    def __init__(self, data):
        self.data = data
        self.next = 0
        self.range = coder.RANGE_INIT
        self.code = 0
        self.shifts = 0
        for _ in range(3):
            self.code = (self.code << 8) | self.byte()

    def byte(self):
        value = self.data[self.next] if self.next < len(self.data) else 0
        self.next += 1
        return value

    def decode(self, mem, state):
        base = coder.freq_base(mem, state)
        step = self.range >> coder.PRECISION
        for symbol in range(coder.SYMBOLS):
            cum, freq = coder.freq_entry(mem, base, symbol)
            if step * cum <= self.code < step * (cum + freq):
                break
        else:
            raise ValueError("code outside every symbol interval")
        self.code -= step * cum
        self.range = step * freq
        while self.range < coder.RANGE_MIN:
            self.range <<= 8
            self.code = ((self.code << 8) | self.byte()) & 0xFFFFFF
            self.shifts += 1
        return symbol

    def forward_bytes(self):
        return self.shifts + (1 if self.range >= (1 << 17) else 2)


def read(data, nbytes, mem):
    if len(data) != nbytes:
        raise ValueError("frame length %d, expected %d" % (len(data), nbytes))
    bits = BitReader(data)
    side = {}
    for name, width in (("lastnz", 8), ("lsb_mode", 1), ("global_gain", 8), ("tns_active", 2),
                        ("pitch_present", 1), ("sns_vq", 16), ("ltpf_active", 1),
                        ("pitch_index", 9), ("noise_level", 3)):
        side[name] = bits.backward(width)
    coef = 0
    for number in range(2):
        active = (side["tns_active"] >> (1 - number)) & 1
        coef = (coef << 40) | (bits.backward(40) if active else 0)
    side["tns_coef"] = coef
    if side["pitch_present"] != 1 or side["lastnz"] > 240:
        raise ValueError("bad side information")

    decoder = RangeDecoder(data)
    q = [0] * 480
    m1 = 0
    m2 = 0
    escapes = 0
    for t in range(side["lastnz"]):
        level = 0
        a_low = 0
        b_low = 0
        symbol = decoder.decode(mem, coder.base_state(t, m1, m2))
        while symbol == coder.ESCAPE:
            lsbs = bits.backward(2)
            a_low |= (lsbs >> 1) << level
            b_low |= (lsbs & 1) << level
            level += 1
            symbol = decoder.decode(mem, coder.escape_state(level))
        escapes |= int(level > 0)
        a = ((symbol & 3) << level) | a_low
        b = ((symbol >> 2) << level) | b_low
        if level and max(a, b) < 4:
            raise ValueError("escape on a small tuple %d" % t)
        values = []
        for magnitude in (a, b):
            values.append(-magnitude if magnitude and bits.backward(1) else magnitude)
        q[2 * t] = values[0]
        q[2 * t + 1] = values[1]
        m2 = m1
        m1 = coder.magnitude_class(a, b)
    if side["lastnz"] and q[2 * side["lastnz"] - 2] == 0 and q[2 * side["lastnz"] - 1] == 0:
        raise ValueError("last tuple is zero")
    if escapes != side["lsb_mode"]:
        raise ValueError("lsb_mode does not match the escapes")

    forward = decoder.forward_bytes()
    gap = 8 * nbytes - 8 * forward - bits.position
    if gap < 0:
        raise ValueError("streams overlap by %d bits" % -gap)
    nres = min(sum(1 for value in q if value), gap)
    residual = [bits.bit_at(8 * forward + index) for index in range(nres)]
    for index in range(nres, gap):
        if bits.bit_at(8 * forward + index):
            raise ValueError("nonzero bit after the residual bits")
    return {"q": q, "side": side, "residual": residual, "forward_bytes": forward,
            "backward_bits": bits.position}
