# ============================================================================
# memories.py : memory images of the encoder
# ============================================================================

from fixed import wrap, to_unsigned

SIZES = {
    "pcm0": (512, 32),
    "pcm1": (512, 32),
    "pitch0": (512, 16),
    "pitch1": (512, 16),
    "spec0": (256, 48),
    "spec1": (256, 48),
    "spec2": (256, 48),
    "spec3": (256, 48),
    "win": (512, 64),
    "ctx": (512, 64),
    "freq": (512, 64),
    "bits": (512, 64),
    "qspec": (256, 32),
    "fbuf0": (256, 32),
    "fbuf1": (256, 32),
}

REGIONS = {
    "mdct": ("win", 0, 481),
    "ltpf": ("win", 482, 511),
    "coder_ctx": ("ctx", 0, 511),
    "coder_freq": ("freq", 0, 255),
    "sns_codebooks": ("freq", 256, 511),
    "coder_bits": ("bits", 0, 447),
    "tns_sns_tables": ("bits", 448, 511),
}


class Memories:
    def __init__(self):
        self.words = {name: [0] * depth for name, (depth, width) in SIZES.items()}

    def read(self, name, address):
        return self.words[name][address]

    def write(self, name, address, value, mask=None):
        depth, width = SIZES[name]
        value = to_unsigned(value, width)
        if mask is None:
            self.words[name][address] = value
        else:
            old = self.words[name][address]
            self.words[name][address] = (old & ~mask) | (value & mask)

    # spectrum in the canonical layout
    def spectrum_get(self, k):
        word = k >> 1
        bank = word & 3
        raw = self.words["spec%d" % bank][word >> 2]
        return wrap(raw >> (24 * (k & 1)), 24)

    def spectrum_set(self, k, value):
        word = k >> 1
        bank = word & 3
        mask = 0xFFFFFF << (24 * (k & 1))
        self.write("spec%d" % bank, word >> 2, to_unsigned(value, 24) << (24 * (k & 1)), mask)

    def spectrum(self):
        return [self.spectrum_get(k) for k in range(480)]

    # PCM history, sample s of a channel
    def pcm_get(self, channel, sample):
        word = self.words["pcm%d" % channel][(sample >> 1) & 511]
        return wrap(word >> (16 * (sample & 1)), 16)

    def pcm_set(self, channel, sample, value):
        shift = 16 * (sample & 1)
        self.write("pcm%d" % channel, (sample >> 1) & 511, to_unsigned(value, 16) << shift, 0xFFFF << shift)

    def region_check(self, region, used_words):
        name, first, last = REGIONS[region]
        for address in used_words:
            if address < first or address > last:
                raise ValueError("table of %s leaves its region at word %d" % (region, address))
