# ============================================================================
# packets.py : stream beats, configuration and output packets
# ============================================================================

OP_TABLE = 0
OP_BUDGET = 1
OP_COMMIT = 2
OP_STATS = 3

CODE_DONE = 0x00
CODE_HEADER = 0x01
CODE_COUNT = 0x02
CODE_LENGTH = 0x03
CODE_RANGE = 0x04

TABLE_MEMORIES = ("win", "ctx", "freq", "bits")
FRAME_BEATS = 480
BUDGET_RESET = 100
BUDGET_MIN = 20
BUDGET_MAX = 400
SLOT_WORDS = 100
STATUS_FIRST = 200
STATUS_SLOTS = 7
STATUS_SLOT_WORDS = 8
DISCARD_FLAG_BIT = 17

INPUT_END = "F00000000"
OUTPUT_END = "FF00000000"


# ============================================================================
# Input beats: (tuser, tlast, tdata)
# ============================================================================

def header(op, target=0, address=0, count=0):
    return ((op & 15) << 28) | ((target & 3) << 24) | ((address & 511) << 12) | (count & 2047)


def config(op, target=0, address=0, payload=(), count=None):
    if count is None:
        count = len(payload)
    words = [header(op, target, address, count)] + [word & 0xFFFFFFFF for word in payload]
    return [(1, int(index == len(words) - 1), word) for index, word in enumerate(words)]


def table_load(target, address, table_words):
    payload = []
    for word in table_words:
        payload.append(word & 0xFFFFFFFF)
        payload.append((word >> 32) & 0xFFFFFFFF)
    return config(OP_TABLE, target, address, payload)


def budget(channel, nbytes):
    return config(OP_BUDGET, channel, 0, [nbytes])


def commit():
    return config(OP_COMMIT)


def statistics():
    return config(OP_STATS)


def resync():
    return [(0, 1, 0)]


def pcm_word(sample0, sample1):
    return ((sample1 & 0xFFFF) << 16) | (sample0 & 0xFFFF)


def pcm_frame(samples0, samples1, beats=FRAME_BEATS, last_at=None):
    # last_at is the 1-based beat that carries TLAST, None for the last beat
    if last_at is None:
        last_at = beats
    out = []
    for index in range(beats):
        word = pcm_word(samples0[index % len(samples0)], samples1[index % len(samples1)])
        out.append((0, int(index + 1 == last_at), word))
    return out


# ============================================================================
# Output beats: (tuser, tlast, tkeep, tdata)
# ============================================================================

def output_header(kind_status, channel, sequence, nbytes, info):
    return ((kind_status & 1) << 31) | ((channel & 1) << 30) | ((sequence & 31) << 25) \
        | ((nbytes & 511) << 16) | (info & 0xFFFF)


def last_keep(nbytes):
    remainder = nbytes & 3
    return 0xF if remainder == 0 else (1 << remainder) - 1


def frame_packet(channel, sequence, data, info=0):
    nbytes = len(data)
    words = (nbytes + 3) // 4
    beats = [(0, 0, 0xF, output_header(0, channel, sequence, nbytes, info))]
    for word in range(words):
        value = 0
        for lane in range(4):
            index = 4 * word + lane
            if index < nbytes:
                value |= data[index] << (8 * lane)
        last = word == words - 1
        beats.append((0, int(last), last_keep(nbytes) if last else 0xF, value))
    return beats


def status_packet(sequence, words, op, code):
    info = ((op & 15) << 12) | (code & 0xFF)
    beats = [(1, 0, 0xF, output_header(1, 0, sequence, 4 * len(words), info))]
    for index, word in enumerate(words):
        beats.append((1, int(index == len(words) - 1), 0xF, word & 0xFFFFFFFF))
    return beats


# ============================================================================
# Files
# ============================================================================

def write_input(path, beats):
    with open(path, "w") as out:
        for tuser, tlast, tdata in beats:
            out.write("%01X%08X\n" % ((tuser << 1) | tlast, tdata & 0xFFFFFFFF))
        out.write(INPUT_END + "\n")


def write_output(path, beats):
    with open(path, "w") as out:
        for tuser, tlast, tkeep, tdata in beats:
            out.write("%02X%08X\n" % ((tuser << 5) | (tlast << 4) | tkeep, tdata & 0xFFFFFFFF))
        out.write(OUTPUT_END + "\n")


def read_input(path):
    beats = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line == INPUT_END:
                return beats
            flags = int(line[0], 16)
            beats.append(((flags >> 1) & 1, flags & 1, int(line[1:], 16)))
    raise ValueError("%s has no end marker" % path)


def read_output(path):
    beats = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line == OUTPUT_END:
                return beats
            flags = int(line[:2], 16)
            beats.append(((flags >> 5) & 1, (flags >> 4) & 1, flags & 15, int(line[2:], 16)))
    raise ValueError("%s has no end marker" % path)


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            packets.append(current)
            current = []
    if current:
        packets.append(current)
    return packets
