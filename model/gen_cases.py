#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : stream test cases from the reference model
# ============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lc3e_model
import packets

RATE = 48000
FULL_SCALE = 32767
PITCH_PERIOD = 855          # longest pitch lag, 114 at 6.4 kHz, in 48 kHz samples


# ============================================================================
# Signals, by sample number from the case's commit
# ============================================================================

def clip(value):
    return max(-32768, min(32767, int(round(value))))


def noise_source(seed):
    state = seed & 0xFFFFFFFF or 1

    def next_value():
        nonlocal state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        return state / 2147483648.0 - 1.0
    return next_value


def tone(frequency, level, first, count=480):
    return [clip(level * math.sin(2 * math.pi * frequency * n / RATE)) for n in range(first, first + count)]


def noise(seed, level, count=480):
    source = noise_source(seed)
    return [clip(level * source()) for _ in range(count)]


def silence(count=480):
    return [0] * count


def harmonic(period, level, first, harmonics=6, count=480):
    out = []
    for n in range(first, first + count):
        total = sum(math.sin(2 * math.pi * h * n / period + h) / h for h in range(1, harmonics + 1))
        out.append(clip(level * total / 2.45))
    return out


# voiced sound with a gliding pitch, two formant peaks and a syllable envelope
def speech(seed, level, first, count=480):
    source = noise_source(seed)
    out = []
    for n in range(first, first + count):
        t = n / RATE
        pitch = 140.0 + 30.0 * math.sin(2 * math.pi * 1.5 * t)
        phase = 2 * math.pi * (140.0 * t - 30.0 / (2 * math.pi * 1.5) * math.cos(2 * math.pi * 1.5 * t))
        voiced = 0.0
        for h in range(1, 24):
            frequency = h * pitch
            weight = math.exp(-((frequency - 700.0) / 300.0) ** 2) + 0.6 * math.exp(-((frequency - 1800.0) / 400.0) ** 2)
            voiced += (weight + 0.05) * math.sin(h * phase)
        envelope = 0.55 + 0.45 * math.sin(2 * math.pi * 4.0 * t)
        out.append(clip(level * (envelope * voiced / 3.0 + 0.02 * source())))
    return out


def frame(signal0, signal1):
    return packets.pcm_frame(signal0, signal1)


# beat number at (1-based) of a PCM packet carries TUSER 1
def other_tuser(beats, at):
    tuser, tlast, tdata = beats[at - 1]
    return beats[:at - 1] + [(1, tlast, tdata)] + beats[at:]


def short_pcm(beats, last_at=None):
    return packets.pcm_frame(tone(500.0, 5000, 0), tone(600.0, 5000, 0), beats=beats, last_at=last_at)


# ============================================================================
# Cases
# ============================================================================

def case_start(budget0, budget1):
    return packets.commit() + packets.budget(0, budget0) + packets.budget(1, budget1)


def boot(image):
    return lc3e_model.boot_packets(image), "power-on boot: the one-beat PCM packet that ends the " \
        "discard, the four table loads (512 words each) and the table commit, each answered by " \
        "a status packet. Budgets stay at 100 bytes."


def workload(image):
    beats = case_start(160, 240)
    for number in range(8):
        first = 480 * number
        if number < 2:
            left = tone(1000.0, 8000, first)
            right = speech(11, 6000, first)
        elif number < 4:
            left = speech(12, 7000, first)
            right = noise(100 + number, 3000)
        elif number < 6:
            left = noise(200 + number, 4000)
            right = tone(440.0, 10000, first)
        else:
            left = [a + b for a, b in zip(speech(13, 5000, first), tone(2500.0, 1500, first))]
            right = [a + b for a, b in zip(speech(14, 5000, first), noise(300 + number, 800))]
        beats += frame([clip(value) for value in left], [clip(value) for value in right])
    beats += packets.statistics()
    return beats, "table commit, budgets 160 and 240 bytes, eight PCM frames (a 1 kHz tone, " \
        "speech-like voiced sound, noise, and mixes of these), then a statistics request."


def config(image):
    bits = image.words["bits"]
    beats = case_start(120, 60)
    beats += frame(tone(700.0, 9000, 0), speech(21, 6000, 0))
    beats += frame(tone(700.0, 9000, 480), speech(21, 6000, 480))
    beats += packets.budget(0, 80)
    beats += packets.budget(1, 500)
    beats += packets.config(9, 0, 0, [])
    beats += packets.statistics()
    beats += packets.table_load(3, 448, bits[448:458])
    beats += packets.commit()
    beats += frame(tone(700.0, 9000, 0), speech(21, 6000, 0))
    return beats, "table commit, budgets 120 and 60, two PCM frames, budget 80 for channel 0, " \
        "budget 500 for channel 1 (code 0x04), a header with operation 9 (code 0x01), a " \
        "statistics request, a table load of ten u_bits_ram words at 448 with the values " \
        "that boot wrote, a further commit, one PCM frame (budgets 80 and 60)."


def budget20(image):
    beats = case_start(20, 20)
    for number in range(3):
        first = 480 * number
        beats += frame(speech(31, 8000, first), tone(1200.0, 6000, first))
    return beats, "table commit, both budgets 20 bytes, three PCM frames of speech-like " \
        "sound and a tone."


def budget400(image):
    beats = case_start(400, 400)
    for number in range(3):
        beats += frame(noise(400 + number, FULL_SCALE), noise(500 + number, FULL_SCALE))
    return beats, "table commit, both budgets 400 bytes, three PCM frames of broadband " \
        "noise at full scale, so that the rate loop requantizes."


def unvoiced(image):
    beats = case_start(100, 100)
    quiet = FULL_SCALE * 0.01 * math.sqrt(3.0)
    beats += frame(noise(600, 12000), noise(601, 12000))
    beats += frame(noise(602, 12000), noise(603, 12000))
    beats += frame(silence(), silence())
    beats += frame(silence(), silence())
    beats += frame(noise(604, quiet), noise(605, quiet))
    return beats, "table commit, budgets 100 and 100, two frames of white noise, two " \
        "frames of silence, one frame of white noise at -40 dBFS."


def pitched(image):
    beats = case_start(100, 100)
    for number in range(5):
        first = 480 * number
        beats += frame(harmonic(PITCH_PERIOD, 12000, first), harmonic(PITCH_PERIOD, 9000, first + 100))
    return beats, "table commit, budgets 100 and 100, five PCM frames of a harmonic tone " \
        "whose period is 855 samples (the longest lag of the pitch search, 114 at 6.4 kHz)."


def recovery(image):
    beats = packets.resync() + packets.commit()
    beats += frame(speech(41, 7000, 0), tone(900.0, 7000, 0))
    beats += frame(speech(41, 7000, 480), tone(900.0, 7000, 480))
    return beats, "what the host sends after a core reset: the one-beat PCM packet, the " \
        "table commit and two PCM frames, with budgets at 100 bytes. Tables are those of boot."


def malformed(image):
    bits = image.words["bits"]
    beats = case_start(100, 100)
    beats += packets.pcm_frame(tone(500.0, 5000, 0), tone(600.0, 5000, 0), beats=479)
    beats += packets.pcm_frame(tone(500.0, 5000, 0), tone(600.0, 5000, 0), beats=481, last_at=481)
    beats += packets.config(7, 0, 0, [])
    beats += packets.budget(0, 19)
    beats += packets.config(packets.OP_BUDGET, 0, 0, [100, 100])
    load = packets.table_load(3, 448, bits[448:450])
    beats += load[:3] + [(1, 1, load[3][2])]
    beats += packets.statistics()
    beats += frame(tone(500.0, 5000, 0), tone(600.0, 5000, 0))
    beats += frame(tone(500.0, 5000, 480), tone(600.0, 5000, 480))
    beats += packets.statistics()
    return beats, "table commit, budgets 100 and 100, a 479-beat PCM frame (dropped), a " \
        "481-beat PCM frame without TLAST on beat 480 (dropped, discard ends at beat 481), " \
        "operation 7 (code 0x01), budget 19 (code 0x04), a budget packet with count 2 " \
        "(code 0x02, discarded through its TLAST), a two-word table load with TLAST on its " \
        "third payload word (code 0x03, first word written), a statistics request, two PCM " \
        "frames and a statistics request."


def discard(image):
    beats = case_start(100, 100)
    beats += short_pcm(481, last_at=481)
    beats += packets.budget(0, 100)
    beats += other_tuser(short_pcm(240), 240)
    budget = packets.budget(1, 100)
    beats += [budget[0], (0, 1, budget[1][2])]
    beats += packets.statistics()
    return beats, "table commit, budgets 100 and 100, a 481-beat PCM frame without TLAST on " \
        "beat 480 (dropped, discard through beat 481), a budget packet (discard flag 1), a " \
        "240-beat PCM frame whose last beat carries TUSER 1 and TLAST (dropped, no discard), " \
        "a budget packet whose payload carries TUSER 0 and TLAST (code 0x03, no discard, " \
        "discard flag 0) and a statistics request (discard flag 0)."


def two_discards(image):
    beats = case_start(100, 100)
    beats += short_pcm(481, last_at=481)
    beats += other_tuser(short_pcm(300), 120)
    beats += packets.statistics()
    beats += packets.statistics()
    return beats, "table commit, budgets 100 and 100, a 481-beat PCM frame without TLAST on " \
        "beat 480 and a 300-beat PCM packet whose beat 120 carries TUSER 1 (both dropped, " \
        "each discarded through its TLAST), then two statistics requests. The first status " \
        "gives two dropped frames and discard flag 1, the second discard flag 0."


def discard_race(image):
    beats = case_start(100, 100)
    for answer in (packets.budget(0, 100), packets.statistics()):
        for before in range(1, 9):
            beats += other_tuser(short_pcm(before + 2), before + 1)
            beats += answer
    beats += packets.config(packets.OP_BUDGET, 0, 0, [100, 100])
    beats += packets.statistics()
    return beats, "table commit, budgets 100 and 100, then sixteen PCM packets, each sent " \
        "right after the last beat of a configuration packet while its status is written. " \
        "Beat 2 to 9 of the packet carries TUSER 1 without TLAST, so its discard starts 2 to " \
        "9 beats after that configuration packet. The first eight packets follow budget " \
        "packets (4-word status) and the last eight statistics requests (7-word status), " \
        "and each is reported by the next status (one dropped frame, discard flag 1). Then " \
        "a budget packet with count 2 right after the last status (code 0x02 and discard " \
        "flag 0, discarded through its TLAST) and a statistics request (discard flag 1)."


def reset_discard(image):
    beats = packets.resync() + packets.budget(0, 100)
    beats += short_pcm(481, last_at=481)
    beats += other_tuser(short_pcm(200), 100)
    beats += packets.commit()
    return beats, "what follows a core reset that came after a discard: the one-beat PCM " \
        "packet, a budget packet (discard flag 0), a 481-beat PCM frame without TLAST on " \
        "beat 480 and a 200-beat PCM packet whose beat 100 carries TUSER 1, both discarded " \
        "whole before the commit, and the table commit (discard flag 0). Tables are those " \
        "of boot."


CASES = {
    "boot": boot,
    "workload": workload,
    "config": config,
    "budget20": budget20,
    "budget400": budget400,
    "unvoiced": unvoiced,
    "pitched": pitched,
    "recovery": recovery,
    "malformed": malformed,
    "discard": discard,
    "two_discards": two_discards,
    "discard_race": discard_race,
    "reset_discard": reset_discard,
}

# cases that start after a core reset that follows boot
AFTER_CORE_RESET = ("recovery", "reset_discard")


# ============================================================================
# Model runs and files
# ============================================================================

def expected(name, beats, image):
    encoder = lc3e_model.Encoder()
    if name in AFTER_CORE_RESET:
        for memory in packets.TABLE_MEMORIES:
            encoder.mem.words[memory] = list(image.words[memory])
        encoder.core_reset()
    elif name != "boot":
        encoder.run(lc3e_model.boot_packets(image))
        encoder.output = []
        encoder.frame_log = []
        encoder.link_reset()
    encoder.run(beats)
    return encoder


def describe_packet(beats):
    head = beats[0][3]
    if beats[0][0]:
        flag = "  discard flag" if (beats[2][3] >> packets.DISCARD_FLAG_BIT) & 1 else ""
        return "status  seq %2d  op %d  code 0x%02X  %d words%s" % (
            (head >> 25) & 31, (head >> 12) & 15, head & 0xFF, len(beats) - 1, flag)
    return "frame   seq %2d  channel %d  %3d bytes" % ((head >> 25) & 31, (head >> 30) & 1, (head >> 16) & 511)


def write_case(root, name, description, beats, encoder):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    output = [beat for packet in encoder.output for beat in packet]
    packets.write_input(os.path.join(folder, "stream_in.hex"), beats)
    packets.write_output(os.path.join(folder, "stream_out.hex"), output)
    lines = ["case %s" % name, "", description, "",
             "input beats   %d" % len(beats),
             "output beats  %d in %d packets" % (len(output), len(encoder.output)),
             "", "Output packets, in order:"]
    lines += ["  %2d  %s" % (index, describe_packet(packet)) for index, packet in enumerate(encoder.output)]
    if encoder.frame_log:
        lines += ["", "Coded channel frames:"]
        for entry in encoder.frame_log:
            ctx = entry["ctx"]
            lines.append("  frame %d channel %d  nbytes %3d  global_gain %3d  lastnz %3d  "
                         "tns_active %d  ltpf_active %d  pitch_index %3d  rate passes %s" % (
                             entry["frame"], entry["channel"], ctx["nbytes"], ctx["global_gain"],
                             ctx["lastnz"], ctx["tns_active"], ctx["ltpf_active"], ctx["pitch_index"],
                             ctx.get("rate_passes", "-")))
    lines += ["", "Not predicted, given as 0: bits 15:0 of each frame header word, and status",
              "words 4 to 6 of a statistics request. Sequence numbers count from 0 in this case."]
    with open(os.path.join(folder, "case.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write stream test cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    image = lc3e_model.table_image()
    for name in args.cases:
        beats, description = CASES[name](image)
        encoder = expected(name, beats, image)
        if encoder.discard_flag:
            raise ValueError("case %s ends with the discard flag set, which the testbench "
                             "does not carry into the next case" % name)
        write_case(args.out, name, description, beats, encoder)
        print("%-13s %6d beats in, %4d packets out" % (name, len(beats), len(encoder.output)))


if __name__ == "__main__":
    main()
