#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route overflow drawn over the floorplan
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

from check_targets import Unparsed, macro_box, read_def, read_lef

BACKGROUND = (24, 24, 24)
CORE = (56, 56, 56)
MACRO = (70, 110, 170)
HOT = (255, 40, 20)


def read_congestion(path):
    cells = []
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        capacity, usage, overflow = (int(value) for value in match.group(1, 2, 3))
        box = tuple(float(value) for value in match.group(4, 5, 6, 7))
        cells.append((box, capacity, usage, overflow))
    if text.count("violation type") != len(cells):
        raise Unparsed(f"{path}: {text.count('violation type')} entries, {len(cells)} read")
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the overflowing gcells of a global route.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        lef, _ = read_lef(args.lef)
        design = read_def(args.def_file)
        cells = read_congestion(args.congestion)
    except (Unparsed, OSError, ValueError) as error:
        print(f"congestion_map: cannot read the inputs: {error!r}")
        return 2

    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (args.width * height))

    def fill(box, color):
        x1 = max(0, int((box[0] - die[0]) * scale))
        x2 = min(args.width, int((box[2] - die[0]) * scale) + 1)
        y1 = max(0, int((die[3] - box[3]) * scale))
        y2 = min(height, int((die[3] - box[1]) * scale) + 1)
        for row in range(y1, y2):
            start = (row * args.width + x1) * 3
            pixels[start:start + (x2 - x1) * 3] = bytes(color) * (x2 - x1)

    rows = design["rows"]
    for x1, y, x2 in rows:
        fill((x1 / dbu, y / dbu, x2 / dbu, y / dbu + 3.78), CORE)
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK":
            fill(macro_box(design, lef, name)[0], MACRO)

    worst = max((overflow for _, _, _, overflow in cells), default=1)
    for box, capacity, usage, overflow in sorted(cells, key=lambda cell: cell[3]):
        share = 0.35 + 0.65 * overflow / worst
        color = tuple(int(CORE[channel] + (HOT[channel] - CORE[channel]) * share) for channel in range(3))
        fill(box, color)

    write_png(args.png, args.width, height, pixels)
    total = sum(overflow for _, _, _, overflow in cells)
    print(f"congestion_map: {len(cells)} gcells over capacity, {total} tracks in all, worst {worst}")
    try:
        regions = channel_regions(design, lef)
    except (KeyError, ValueError) as error:
        print(f"congestion_map: cannot find the macro channels: {error!r}")
        return 2
    for name, box in regions:
        inside = [cell for cell in cells if contains(box, cell[0])]
        print(f"  {name:<22} {len(inside):6d} gcells {sum(cell[3] for cell in inside):7d} tracks over")
    return 0


def contains(box, cell):
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def channel_regions(design, lef):
    boxes = {}
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK":
            boxes[re.split(r"[./]", name.lstrip("\\"))[0]] = macro_box(design, lef, name)[0]
    upper_left, upper_right = boxes["u_spec_ram0"], boxes["u_spec_ram1"]
    lower_left = boxes["u_spec_ram2"]
    lower_buffer, upper_buffer = boxes["u_fbuf_ram1"], boxes["u_fbuf_ram0"]
    dbu = design["dbu"]
    die_east = design["die"][2] / dbu
    core_east = max(box[2] for box in boxes.values())
    return [
        ("spectrum channel", (upper_left[2], lower_left[1], upper_right[0], upper_left[3])),
        ("frame buffer channel", (upper_buffer[0], lower_buffer[3], core_east, upper_buffer[1])),
        ("east margin", (core_east, 0.0, die_east, design["die"][3] / dbu)),
    ]


if __name__ == "__main__":
    sys.exit(main())
