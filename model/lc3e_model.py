# ============================================================================
# lc3e_model.py : encoder top, input beats to output packets
# ============================================================================

import importlib

import packets
from memories import Memories

STAGES = ("mdct", "sns", "tns", "rate_loop", "ltpf", "coder", "packer")
TABLE_STAGES = ("mdct", "sns", "tns", "ltpf", "rate_loop", "coder")

# what the encoder does with a complete PCM frame, besides coding it in full
FRAME_CODED = "coded"
FRAME_DROPPED = "dropped"


def stage(name):
    try:
        return importlib.import_module(name)
    except ModuleNotFoundError as error:
        if error.name != name:
            raise
        raise RuntimeError("stage model %s.py is missing from model/, so frames can't be coded"
                           % name) from None


# ============================================================================
# Tables and the configuration stream
# ============================================================================

def table_image():
    mem = Memories()
    for name in TABLE_STAGES:
        stage(name).tables(mem)
    return mem


def table_packets(mem=None):
    if mem is None:
        mem = table_image()
    beats = []
    for target, name in enumerate(packets.TABLE_MEMORIES):
        beats += packets.table_load(target, 0, mem.words[name])
    return beats


def boot_packets(mem=None):
    return packets.resync() + table_packets(mem) + packets.commit()


# ============================================================================
# Encoder
# ============================================================================

class Encoder:
    def __init__(self, check_frames=True):
        self.mem = Memories()
        self.check_frames = check_frames
        self.sequence = {"status": 0, 0: 0, 1: 0}
        self.output = []
        self.frame_log = []
        self.fates = []
        self.core_reset()

    # what a core reset clears; tables, memories and the link side stay
    def core_reset(self):
        self.committed = False
        self.budgets = [packets.BUDGET_RESET, packets.BUDGET_RESET]
        self.frame_number = 0
        self.dropped = 0
        self.coded = 0
        self.status_slot = 0
        self.discarding = True
        self.discard_flag = False
        self.packet = []

    def link_reset(self):
        self.sequence = {"status": 0, 0: 0, 1: 0}

    # The fate of each coming complete PCM frame, in order: FRAME_CODED,
    # FRAME_DROPPED when the encoder can't take it, or a tuple of the
    # channels whose coded frame a link-reset flush drops. Frames past the
    # list are coded.
    def plan(self, *fates):
        self.fates.extend(fates)

    def run(self, beats):
        for beat in beats:
            self.beat(*beat)
        return self.output

    # ------------------------------------------------------------------------
    # Packet framing
    # ------------------------------------------------------------------------

    def beat(self, tuser, tlast, tdata):
        if self.discarding:
            if tlast:
                self.discarding = False
            return
        self.packet.append((tuser, tlast, tdata))
        kind = self.packet[0][0]
        if kind == 0:
            self.pcm_beat()
        else:
            self.config_beat()

    # A discard that a malformed beat starts sets the flag of status word 1,
    # and one that discards a PCM frame before the commit does not.
    def finish(self, discard, malformed=True):
        self.packet = []
        self.discarding = discard
        if discard and malformed:
            self.discard_flag = True

    # ------------------------------------------------------------------------
    # PCM
    # ------------------------------------------------------------------------

    def pcm_beat(self):
        tuser, tlast, tdata = self.packet[-1]
        index = len(self.packet) - 1
        if not self.committed:
            if tlast:
                self.finish(False)
            elif index == 0:
                self.finish(True, malformed=False)
            return
        if index == 0:
            self.frame_budgets = list(self.budgets)
        if tuser:
            self.dropped += 1
            self.finish(not tlast)
            return
        sample = packets.FRAME_BEATS * self.frame_number + index
        self.mem.pcm_set(0, sample, tdata & 0xFFFF)
        self.mem.pcm_set(1, sample, (tdata >> 16) & 0xFFFF)
        if tlast:
            if index != packets.FRAME_BEATS - 1:
                self.dropped += 1
            else:
                fate = self.fates.pop(0) if self.fates else FRAME_CODED
                if fate == FRAME_DROPPED:
                    self.dropped += 1
                else:
                    self.code_frame(() if fate == FRAME_CODED else tuple(fate))
                    self.frame_number += 1
            self.finish(False)
        elif index == packets.FRAME_BEATS - 1:
            self.dropped += 1
            self.finish(True)

    # A channel in flushed is coded and updates the histories, but its
    # packet is not sent and takes no sequence number. Its PCM frame then
    # counts once as dropped and not as coded.
    def code_frame(self, flushed=()):
        base = (240 * self.frame_number) % 512
        for channel in (0, 1):
            ctx = {
                "channel": channel,
                "pcm_base": base,
                "nbytes": self.frame_budgets[channel],
                "slot": self.frame_number & 1,
            }
            cycles = {}
            for name in STAGES:
                cycles[name] = stage(name).run(self.mem, channel, ctx)
            data = self.read_frame(channel, ctx)
            if self.check_frames:
                self.check_frame(data, ctx)
            if channel not in flushed:
                self.emit(packets.frame_packet(channel, self.sequence[channel], data))
                self.sequence[channel] += 1
            self.frame_log.append({"frame": self.frame_number, "channel": channel, "ctx": ctx,
                                   "cycles": cycles, "flushed": channel in flushed})
        if flushed:
            self.dropped += 1
        else:
            self.coded += 1

    # the output reads the frame back from its slot, as port B does
    def read_frame(self, channel, ctx):
        nbytes = ctx["nbytes"]
        base = packets.SLOT_WORDS * ctx["slot"]
        data = []
        for index in range(nbytes):
            word = self.mem.read("fbuf%d" % channel, base + index // 4)
            data.append((word >> (8 * (index % 4))) & 0xFF)
        return data

    def check_frame(self, data, ctx):
        parsed = stage("frame_reader").read(data, ctx["nbytes"], self.mem)
        written = dict(ctx)
        coef_mask = 0
        for number in range(2):
            if (ctx["tns_active"] >> (1 - number)) & 1:
                coef_mask |= ((1 << 40) - 1) << (40 * (1 - number))
        written["tns_coef"] = ctx["tns_coef"] & coef_mask
        for name, value in parsed["side"].items():
            if name in written and written[name] != value:
                raise ValueError("frame reader gives %s = %d, the encoder wrote %d"
                                 % (name, value, written[name]))

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def config_beat(self):
        tuser, tlast, tdata = self.packet[-1]
        head = self.packet[0][2]
        op = (head >> 28) & 15
        target = (head >> 24) & 3
        address = (head >> 12) & 511
        count = head & 2047
        index = len(self.packet) - 1

        if index == 0:
            code = header_code(head)
            if code != packets.CODE_DONE:
                self.status(code)
                self.finish(not tlast)
            elif count == 0:
                if not tlast:
                    self.status(packets.CODE_LENGTH)
                    self.finish(True)
                elif op == packets.OP_COMMIT:
                    self.commit()
                    self.status(packets.CODE_DONE)
                    self.finish(False)
                else:
                    self.status(packets.CODE_DONE, statistics=True)
                    self.finish(False)
            elif tlast:
                self.status(packets.CODE_LENGTH)
                self.finish(False)
            return

        if tuser and op == packets.OP_TABLE and index % 2 == 0:
            low = self.packet[-2][2]
            self.mem.write(packets.TABLE_MEMORIES[target], address + index // 2 - 1,
                           (tdata << 32) | low)
        if not tuser or (tlast and index != count) or (not tlast and index == count):
            self.status(packets.CODE_LENGTH)
            self.finish(not tlast)
            return
        if tlast:
            code = packets.CODE_DONE
            if op == packets.OP_BUDGET:
                if packets.BUDGET_MIN <= tdata <= packets.BUDGET_MAX:
                    self.budgets[target] = tdata
                else:
                    code = packets.CODE_RANGE
            self.status(code)
            self.finish(False)

    def commit(self):
        for name in ("pcm0", "pcm1"):
            self.mem.words[name] = [0] * 512
        for name in ("pitch0", "pitch1"):
            self.mem.words[name] = [0] * 512
        self.committed = True
        self.frame_number = 0
        self.coded = 0

    # ------------------------------------------------------------------------
    # Status packets
    # ------------------------------------------------------------------------

    def status(self, code, statistics=False):
        head = self.packet[0][2]
        words = [
            head,
            (code << 24) | (int(self.discard_flag) << packets.DISCARD_FLAG_BIT) | (int(self.committed) << 16)
            | min(self.dropped, 0xFFFF),
            (self.budgets[1] << 16) | self.budgets[0],
            self.coded & 0xFFFF,
        ]
        if statistics and code == packets.CODE_DONE:
            # stage cycle counts depend on the RTL's timing and are not predicted
            words += [0, 0, 0]
        base = packets.STATUS_FIRST + packets.STATUS_SLOT_WORDS * self.status_slot
        for index, word in enumerate(words):
            self.mem.write("fbuf0", base + index, word)
        self.status_slot = (self.status_slot + 1) % packets.STATUS_SLOTS
        self.emit(packets.status_packet(self.sequence["status"], words, (head >> 28) & 15, code))
        self.sequence["status"] += 1
        self.dropped = 0
        self.discard_flag = False

    def emit(self, beats):
        self.output.append(beats)


def header_code(head):
    op = (head >> 28) & 15
    target = (head >> 24) & 3
    address = (head >> 12) & 511
    count = head & 2047
    reserved = (head >> 26) & 3 or (head >> 21) & 7 or (head >> 11) & 1
    if reserved or op > packets.OP_STATS:
        return packets.CODE_HEADER
    if op == packets.OP_TABLE:
        bad = count & 1 or count == 0 or address + count // 2 > 512
    elif op == packets.OP_BUDGET:
        bad = count != 1 or target > 1 or address != 0
    else:
        bad = count != 0 or target != 0 or address != 0
    return packets.CODE_COUNT if bad else packets.CODE_DONE


def run(beats, check_frames=True):
    encoder = Encoder(check_frames)
    return encoder.run(beats)
