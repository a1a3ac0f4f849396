#!/usr/bin/env python3
# ============================================================================
# model_checks.py : checks of the packet model and the case files
# ============================================================================

import os
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import lc3e_model
import packets

failures = 0


def report(name, passed, expect_pass):
    global failures
    if passed == expect_pass:
        print("ok      %s (%s as expected)" % (name, "passes" if passed else "fails"))
    else:
        print("WRONG   %s: %s" % (name, "passes on a bad input" if passed else "fails"))
        failures += 1


# every check runs on a good input and once on a bad one
def both(name, check, good, bad):
    for label, value, expect_pass in (("", good, True), (" on a bad input", bad, False)):
        try:
            passed = bool(check(value))
        except Exception as error:
            print("        %s%s: %s" % (name, label, error))
            passed = False
        report(name + label, passed, expect_pass)


# ============================================================================
# Hex files
# ============================================================================

def hex_round_trip(beats):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stream_in.hex")
        packets.write_input(path, beats)
        back = packets.read_input(path)
        lines = open(path).read().split()
    return back == beats and all(len(line) == 9 for line in lines) and lines[-1] == packets.INPUT_END


good_beats = packets.budget(1, 240) + packets.pcm_frame([1, -2, 3], [-4, 5], beats=6)
bad_beats = good_beats + [(0, 1, 1 << 32)]


# ============================================================================
# Header decode
# ============================================================================

HEADERS = [
    (packets.header(packets.OP_TABLE, 3, 448, 20), packets.CODE_DONE),
    (packets.header(packets.OP_TABLE, 0, 511, 4), packets.CODE_COUNT),
    (packets.header(packets.OP_TABLE, 0, 0, 3), packets.CODE_COUNT),
    (packets.header(packets.OP_BUDGET, 1, 0, 1), packets.CODE_DONE),
    (packets.header(packets.OP_BUDGET, 2, 0, 1), packets.CODE_COUNT),
    (packets.header(packets.OP_BUDGET, 0, 0, 2), packets.CODE_COUNT),
    (packets.header(packets.OP_COMMIT), packets.CODE_DONE),
    (packets.header(packets.OP_STATS, 0, 0, 1), packets.CODE_COUNT),
    (packets.header(7), packets.CODE_HEADER),
    (packets.header(packets.OP_COMMIT) | (1 << 11), packets.CODE_HEADER),
]


def header_codes(table):
    return all(lc3e_model.header_code(word) == code for word, code in table)


# ============================================================================
# Frame reader cross-check and missing stages
# ============================================================================

def coded_frame(corrupt):
    encoder = lc3e_model.Encoder(check_frames=False)
    encoder.run(lc3e_model.boot_packets() + packets.pcm_frame(gen_cases.tone(1000.0, 8000, 0),
                                                              gen_cases.noise(5, 3000)))
    entry = encoder.frame_log[0]
    ctx = dict(entry["ctx"])
    if corrupt:
        ctx["global_gain"] ^= 1
    data = encoder.read_frame(0, ctx)
    encoder.check_frame(data, ctx)
    return True


def missing_stage(name):
    try:
        lc3e_model.stage(name)
    except RuntimeError as error:
        return "is missing" in str(error)
    return False


# ============================================================================
# Case files against a fresh model run
# ============================================================================

def cases_current(names):
    folder = os.path.join(ROOT, "tests", "cases")
    image = lc3e_model.table_image()
    for name in names:
        beats, _ = gen_cases.CASES[name](image)
        encoder = gen_cases.expected(name, beats, image)
        want = [beat for packet in encoder.output for beat in packet]
        if packets.read_input(os.path.join(folder, name, "stream_in.hex")) != beats:
            return False
        if packets.read_output(os.path.join(folder, name, "stream_out.hex")) != want:
            return False
    return True


def stale_case(name):
    image = lc3e_model.table_image()
    beats, _ = gen_cases.CASES[name](image)
    beats = beats[:-1] + [(beats[-1][0], beats[-1][1], beats[-1][2] ^ 1)]
    original = gen_cases.CASES[name]
    gen_cases.CASES[name] = lambda image: (beats, "")
    try:
        encoder = gen_cases.expected(name, beats, image)
        want = [beat for packet in encoder.output for beat in packet]
        folder = os.path.join(ROOT, "tests", "cases", name)
        return packets.read_input(os.path.join(folder, "stream_in.hex")) == beats \
            and packets.read_output(os.path.join(folder, "stream_out.hex")) == want
    finally:
        gen_cases.CASES[name] = original


def tables_written(path):
    image = lc3e_model.table_image()
    lines = open(path).read().split()
    if len(lines) != 4 * 512:
        return False
    for target, name in enumerate(packets.TABLE_MEMORIES):
        for address in range(512):
            if int(lines[512 * target + address], 16) != image.words[name][address]:
                return False
    return True


def tables_flipped(path):
    flipped = path + ".bad"
    lines = open(path).read().split()
    lines[700] = "%016x" % (int(lines[700], 16) ^ 1)
    with open(flipped, "w") as out:
        out.write("\n".join(lines) + "\n")
    return tables_written(flipped)


def main():
    both("hex round trip", hex_round_trip, good_beats, bad_beats)
    both("header result codes", header_codes, HEADERS, HEADERS[:-1] + [(HEADERS[-1][0], packets.CODE_DONE)])
    both("frame reader agrees with the encoder", coded_frame, False, True)
    both("missing stage model is reported", missing_stage, "no_such_stage", "packets")
    if len(sys.argv) > 1:
        report("table writes of the RTL match the model image", tables_written(sys.argv[1]), True)
        report("table writes of the RTL match the model image on a bad input", tables_flipped(sys.argv[1]), False)
    report("case files match the model", cases_current(list(gen_cases.CASES)), True)
    report("case files match the model on a bad input", stale_case("recovery"), False)
    if failures:
        print("model checks: %d wrong" % failures)
        sys.exit(1)
    print("model checks: all as expected")


if __name__ == "__main__":
    main()
