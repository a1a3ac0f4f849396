#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placed cells coloured by RTL unit
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from array import array
from collections import Counter, defaultdict

# ============================================================================
# Colours
# ============================================================================

# legend name, instance pattern, colour. The bank crossbar has no register
# of its own, so its cells take the colour of the registers that they join,
# the banks' request registers among them.
UNITS = [
    ("u_stream_in",            r"u_stream_in",                 (230,  25,  75)),
    ("u_frame_ctrl",           r"u_frame_ctrl",                (245, 130,  48)),
    ("u_lane_array",           r"u_lane_array",                (255, 215,   0)),
    ("u_scalar_unit",          r"u_scalar_unit",               (170, 230,  40)),
    ("u_mdct",                 r"u_mdct",                      ( 40, 160,  60)),
    ("u_sns",                  r"u_sns",                       ( 70, 220, 230)),
    ("u_tns",                  r"u_tns",                       (  0, 110, 210)),
    ("u_ltpf",                 r"u_ltpf",                      (145,  30, 180)),
    ("u_rate_loop",            r"u_rate_loop",                 (240,  60, 230)),
    ("u_arith_coder",          r"u_arith_coder",               (160, 100,  40)),
    ("u_bit_packer",           r"u_bit_packer",                (128, 128,   0)),
    ("u_frame_handoff",        r"u_frame_handoff",             (  0, 128, 128)),
    ("u_stream_out",           r"u_stream_out",                (128,   0,   0)),
    ("u_*_ram*",               r"u_\w+_ram\d*",                (255, 160, 190)),
    ("u_cg_*, u_*_reset_sync", r"u_cg_\w+|u_\w+_reset_sync",   (190, 160, 255)),
]
CLOCK_TREE = ("clock tree",  (40,  40,  40))
UNLABELLED = ("unlabelled",  (190, 190, 190))

BACKGROUND = (205, 205, 205)
CORE       = (246, 246, 246)
MACRO      = (150, 150, 150)
PIN_EDGE   = ( 70,  70,  70)
HARD       = (170,  60,  60)
SOFT       = ( 60, 100, 220)
OUTLINE    = (  0,   0,   0)

CLOCK_CELL = re.compile(r"clkbuf_|clkload")
LEFT_OUT   = {"SPACER", "ANTENNACELL", "WELLTAP"}

# Nets wider than this are left out of the vote, because scan enables and
# resets reach every unit and carry no sense of place.
VOTE_FANOUT = 64

# Cells covering less of a pixel than this leave it blank.
COVERAGE = 0.2
PIN_STRIP = 0.12


class Unparsed(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = {"class": None, "size": None, "pins": []}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == name and pin is None:
                    if macro["class"] is None or macro["size"] is None:
                        raise Unparsed(f"{path}: macro {name} has no CLASS or SIZE")
                    macro = None
                elif keyword == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                elif pin is not None:
                    if keyword == "USE":
                        pin["use"] = words[1]
                    elif keyword == "RECT":
                        pin["rects"].append(tuple(float(word) for word in words[-4:]))
                    elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                        macro["pins"].append(pin)
                        pin = None
                elif keyword == "CLASS":
                    macro["class"] = words[1:]
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
            if macro is not None:
                raise Unparsed(f"{path}: macro {name} has no END")
    if not macros:
        raise Unparsed("no macros in the LEF files")
    return macros


def pin_edges(macro):
    width, height = macro["size"]
    counts = Counter()
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            if min(y1, y2) < 1.0:
                counts["bottom"] += 1
            elif max(y1, y2) > height - 1.0:
                counts["top"] += 1
            elif min(x1, x2) < 1.0:
                counts["left"] += 1
            elif max(x1, x2) > width - 1.0:
                counts["right"] += 1
    total = sum(counts.values())
    return [edge for edge, count in counts.items() if count >= 0.1 * total]


# Edge of the placed box that a LEF edge lands on, by DEF orientation.
ORIENTED_EDGE = {
    "N":  {"bottom": "bottom", "top": "top", "left": "left", "right": "right"},
    "S":  {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    "FN": {"bottom": "bottom", "top": "top", "left": "right", "right": "left"},
    "FS": {"bottom": "top", "top": "bottom", "left": "left", "right": "right"},
    "W":  {"bottom": "right", "top": "left", "left": "bottom", "right": "top"},
    "E":  {"bottom": "left", "top": "right", "left": "top", "right": "bottom"},
    "FW": {"bottom": "left", "top": "right", "left": "bottom", "right": "top"},
    "FE": {"bottom": "right", "top": "left", "left": "top", "right": "bottom"},
}


# ============================================================================
# DEF
# ============================================================================

def statements(handle, keyword):
    words = []
    for line in handle:
        if not words and line.strip().startswith(f"END {keyword}"):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    raise Unparsed(f"{handle.name}: {keyword} has no end")


def read_components(lines, path, design):
    for words in statements(lines, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise Unparsed(f"{path}: component {' '.join(words[:4])}")
        placement = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                try:
                    placement = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise Unparsed(f"{path}: component {words[1]} placement") from None
        design["components"][words[1]] = (words[2], placement)


def read_blockages(lines, path, design):
    for words in statements(lines, "BLOCKAGES"):
        if "PLACEMENT" not in words:
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) != 4 or "POLYGON" in words:
            raise Unparsed(f"{path}: placement blockage {' '.join(words)}")
        design["blockages"].append((tuple(numbers), "SOFT" in words or "PARTIAL" in words))


# Connections are read up to the first "+" of a net, and its wiring is
# skipped line by line without splitting.
def read_nets(lines, path, design):
    connections = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            words = text.split()
            net = words[1]
            connections = []
            design["nets"][net] = connections
            words = words[2:]
        elif connections is not None:
            words = text.split()
        elif text.startswith("END NETS"):
            return
        else:
            continue
        for index, word in enumerate(words):
            if word in ("+", ";") or word.startswith("+") or word.endswith(";"):
                connections = None
                break
            if word == "(" and index + 1 < len(words) and words[index + 1] != "PIN":
                connections.append(words[index + 1])
    raise Unparsed(f"{path}: NETS has no end")


def skip_section(lines, path, keyword):
    for line in lines:
        if line.strip().startswith(f"END {keyword}"):
            return
    raise Unparsed(f"{path}: {keyword} has no end")


def read_def(path):
    design = {"components": {}, "blockages": [], "nets": {}, "rows": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif keyword == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif keyword == "COMPONENTS":
                read_components(handle, path, design)
            elif keyword == "BLOCKAGES":
                read_blockages(handle, path, design)
            elif keyword == "NETS":
                read_nets(handle, path, design)
            elif keyword in ("VIAS", "PINS", "SPECIALNETS", "NONDEFAULTRULES",
                             "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES", "FILLS"):
                skip_section(handle, path, keyword)
    for key in ("dbu", "die"):
        if key not in design:
            raise Unparsed(f"{path}: no {key.upper()}")
    if not design["components"]:
        raise Unparsed(f"{path}: no COMPONENTS")
    if not design["rows"]:
        raise Unparsed(f"{path}: no ROW")
    if not design["nets"]:
        raise Unparsed(f"{path}: no NETS")
    return design


# ============================================================================
# Labels
# ============================================================================

def unit_of(name, patterns):
    top = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    for label, pattern in patterns:
        if pattern.fullmatch(top):
            return label
    return None


def label_cells(cells, nets):
    patterns = [(label, re.compile(pattern)) for label, pattern, _ in UNITS]
    labels = {}
    for name in cells:
        if CLOCK_CELL.match(name):
            labels[name] = CLOCK_TREE[0]
        else:
            unit = unit_of(name, patterns)
            if unit:
                labels[name] = unit
    seeded = len(labels)

    # neighbours over nets that are narrow enough to vote
    net_units = {}
    cell_nets = defaultdict(list)
    for net, members in nets.items():
        members = [member for member in members if member in cells]
        if len(members) > VOTE_FANOUT:
            continue
        net_units[net] = unit_of(net, patterns)
        for member in members:
            cell_nets[member].append(net)
    net_members = {net: [member for member in nets[net] if member in cells] for net in net_units}

    # Every round sees only the labels of the round before, so that regions
    # grow evenly from their registers.
    rounds = 0
    pending = [name for name in cells if name not in labels]
    while pending:
        found = {}
        for name in pending:
            votes = Counter()
            for net in cell_nets[name]:
                if net_units[net]:
                    votes[net_units[net]] += 1
                for member in net_members[net]:
                    label = labels.get(member)
                    if member != name and label and label != CLOCK_TREE[0]:
                        votes[label] += 1
            if votes:
                found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        if not found:
            break
        labels.update(found)
        pending = [name for name in pending if name not in found]
        rounds += 1
    return labels, seeded, rounds


# ============================================================================
# Picture
# ============================================================================

class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def span(self, box):
        x1 = max(0, int((box[0] - self.die[0]) * self.scale))
        x2 = min(self.width, int(round((box[2] - self.die[0]) * self.scale)))
        y1 = max(0, int((self.die[3] - box[3]) * self.scale))
        y2 = min(self.height, int(round((self.die[3] - box[1]) * self.scale)))
        return x1, max(x1 + 1, x2), y1, max(y1 + 1, y2)

    def put(self, x, y, color):
        if 0 <= x < self.width and 0 <= y < self.height:
            start = (y * self.width + x) * 3
            self.pixels[start:start + 3] = bytes(color)

    def fill(self, box, color):
        self.fill_span(self.span(box), color)

    def hatch(self, box, color, rising, pitch=5):
        self.hatch_span(self.span(box), color, rising, pitch)

    def outline(self, box, color, dashed=False):
        self.outline_span(self.span(box), color, dashed)

    def fill_span(self, span, color):
        x1, x2 = max(0, span[0]), min(self.width, span[1])
        y1, y2 = max(0, span[2]), min(self.height, span[3])
        for row in range(y1, y2):
            start = (row * self.width + x1) * 3
            self.pixels[start:start + (x2 - x1) * 3] = bytes(color) * (x2 - x1)

    def hatch_span(self, span, color, rising, pitch=5):
        x1, x2, y1, y2 = span
        for row in range(y1, y2):
            for column in range(x1, x2):
                if ((column + row) if rising else (column - row)) % pitch == 0:
                    self.put(column, row, color)

    def outline_span(self, span, color, dashed=False):
        x1, x2, y1, y2 = span
        for column in range(x1, x2):
            if not dashed or column % 6 < 4:
                self.put(column, y1, color)
                self.put(column, y2 - 1, color)
        for row in range(y1, y2):
            if not dashed or row % 6 < 4:
                self.put(x1, row, color)
                self.put(x2 - 1, row, color)

    def extend(self, rows, color):
        self.pixels += bytes(color) * (self.width * rows)
        self.height += rows

    def text(self, x, y, string, color, scale):
        for char in string:
            for row, bits in enumerate(GLYPHS[char].split()):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill_span((x + column * scale, x + (column + 1) * scale,
                                        y + row * scale, y + (row + 1) * scale), color)
            x += (GLYPH_WIDTH + 1) * scale

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def placed_box(design, master, placement):
    x, y, orient = placement
    dbu = design["dbu"]
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


# Each pixel takes the unit that covers most of it, so that regions stay
# flat and the file compresses.
def draw_cells(canvas, boxes, colors):
    index_of = {label: index for index, label in enumerate(colors)}
    cover = [array("f", bytes(4 * canvas.width * canvas.height)) for _ in colors]
    scale = canvas.scale
    left, top = canvas.die[0], canvas.die[3]
    for box, label in boxes:
        layer = cover[index_of[label]]
        px1, px2 = (box[0] - left) * scale, (box[2] - left) * scale
        py1, py2 = (top - box[3]) * scale, (top - box[1]) * scale
        for row in range(max(0, int(py1)), min(canvas.height, int(py2) + 1)):
            height = min(py2, row + 1) - max(py1, row)
            if height <= 0:
                continue
            for column in range(max(0, int(px1)), min(canvas.width, int(px2) + 1)):
                width = min(px2, column + 1) - max(px1, column)
                if width > 0:
                    layer[row * canvas.width + column] += width * height

    palette = [bytes(color) for color in colors.values()]
    for pixel in range(canvas.width * canvas.height):
        best = 0.0
        total = 0.0
        choice = None
        for index, layer in enumerate(cover):
            value = layer[pixel]
            if value:
                total += value
                if value > best:
                    best, choice = value, index
        if total >= COVERAGE:
            canvas.pixels[pixel * 3:pixel * 3 + 3] = palette[choice]


# ============================================================================
# Legend
# ============================================================================

# Glyphs five columns wide, as rows from the top. Letters stand on row 6 and
# descenders reach down to row 8. Rows left off at the bottom are blank.
GLYPH_WIDTH  = 5
GLYPH_HEIGHT = 9
GLYPHS = {
    " ": "",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    "-": "..... ..... ..... ..... .###.",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... ####. #...# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}

TEXT_SCALE    = 2
SWATCH        = (28, 14)
SWATCH_GAP    = 8
COLUMN_GAP    = 24
LINE_PITCH    = 24
LEGEND_MARGIN = 12
PAPER         = (255, 255, 255)
INK           = (  0,   0,   0)


def entry_width(name):
    return SWATCH[0] + SWATCH_GAP + len(name) * (GLYPH_WIDTH + 1) * TEXT_SCALE


# Entries run down the columns. The fewest rows are taken whose columns
# fit the width.
def legend_columns(entries, width):
    for rows in range(1, len(entries) + 1):
        columns = [entries[start:start + rows] for start in range(0, len(entries), rows)]
        widths = [max(entry_width(entry[0]) for entry in column) for column in columns]
        if 2 * LEGEND_MARGIN + sum(widths) + COLUMN_GAP * (len(columns) - 1) <= width:
            break
    return columns, widths, rows


def draw_swatch(canvas, span, kind, color):
    if kind == "fill":
        canvas.fill_span(span, color)
    elif kind == "macro":
        canvas.fill_span(span, color)
        canvas.outline_span(span, OUTLINE)
    else:
        canvas.fill_span(span, CORE)
        canvas.hatch_span(span, color, rising=kind == "hard")
        canvas.outline_span(span, color, dashed=kind == "soft")


def draw_legend(canvas, entries):
    columns, widths, rows = legend_columns(entries, canvas.width)
    top = canvas.height
    canvas.extend(2 * LEGEND_MARGIN + rows * LINE_PITCH, PAPER)
    canvas.fill_span((0, canvas.width, top, top + 1), INK)
    text_height = GLYPH_HEIGHT * TEXT_SCALE
    x = LEGEND_MARGIN
    for column, width in zip(columns, widths):
        y = top + LEGEND_MARGIN + (LINE_PITCH - text_height) // 2
        for name, kind, color in column:
            draw_swatch(canvas, (x, x + SWATCH[0], y, y + SWATCH[1]), kind, color)
            canvas.text(x + SWATCH[0] + SWATCH_GAP, y, name, INK, TEXT_SCALE)
            y += LINE_PITCH
        x += width + COLUMN_GAP


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells of a block coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"unit_picture: cannot read the inputs: {error}")
        return 2

    missing = sorted({master for master, _ in design["components"].values() if master not in lef})
    if missing:
        print(f"unit_picture: {len(missing)} masters not in the LEF files, first {missing[0]}")
        return 2

    # cells to colour, macros and left-out cells
    cells = {}
    macros = []
    for name, (master, placement) in design["components"].items():
        kind = lef[master]["class"]
        if kind[0] == "BLOCK":
            macros.append((name, master, placement))
        elif kind[0] in ("ENDCAP", "COVER") or (kind[0] == "CORE" and kind[-1] in LEFT_OUT):
            continue
        else:
            cells[name] = (master, placement)
    for name, _, placement in macros:
        if placement is None:
            print(f"unit_picture: macro {name} is not placed")
            return 2

    labels, seeded, rounds = label_cells(cells, design["nets"])
    colors = {label: color for label, _, color in UNITS}
    colors[CLOCK_TREE[0]] = CLOCK_TREE[1]
    colors[UNLABELLED[0]] = UNLABELLED[1]

    # die, core and rows
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    core = (min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, max(row[1] for row in design["rows"]) / dbu)
    row_height = min((lef[master]["size"][1] for master, _ in cells.values()), default=0.0)
    core = core[:3] + (core[3] + row_height,)
    canvas = Canvas(die, args.width)
    for x1, y, x2 in design["rows"]:
        canvas.fill((x1 / dbu, y / dbu, x2 / dbu, y / dbu + row_height), CORE)

    # blockages under the cells
    blockages = [(tuple(value / dbu for value in box), soft) for box, soft in design["blockages"]]
    for box, soft in blockages:
        canvas.hatch(box, SOFT if soft else HARD, rising=not soft)

    boxes = []
    unplaced = 0
    for name, (master, placement) in cells.items():
        if placement is None:
            unplaced += 1
            continue
        boxes.append((placed_box(design, lef[master], placement), labels.get(name, UNLABELLED[0])))
    draw_cells(canvas, boxes, colors)

    # macros with their pin edge
    for name, master, placement in macros:
        box = placed_box(design, lef[master], placement)
        canvas.fill(box, MACRO)
        strip = PIN_STRIP * min(box[2] - box[0], box[3] - box[1])
        for edge in pin_edges(lef[master]):
            side = ORIENTED_EDGE[placement[2]][edge]
            canvas.fill({"bottom": (box[0], box[1], box[2], box[1] + strip),
                         "top":    (box[0], box[3] - strip, box[2], box[3]),
                         "left":   (box[0], box[1], box[0] + strip, box[3]),
                         "right":  (box[2] - strip, box[1], box[2], box[3])}[side], PIN_EDGE)
        canvas.outline(box, OUTLINE)

    # outlines on top
    for box, soft in blockages:
        canvas.outline(box, SOFT if soft else HARD, dashed=soft)
    canvas.outline(core, OUTLINE, dashed=True)
    canvas.outline(die, OUTLINE)

    # legend strip below the die
    entries = [(label, "fill", color) for label, color in colors.items()]
    entries += [("SRAM", "macro", MACRO), ("SRAM pin edge", "fill", PIN_EDGE),
                ("keep-out", "hard", HARD), ("channel blockage", "soft", SOFT)]
    missing = sorted({char for name, _, _ in entries for char in name} - GLYPHS.keys())
    if missing:
        print(f"unit_picture: no glyph for {' '.join(repr(char) for char in missing)}")
        return 2
    draw_legend(canvas, entries)

    try:
        canvas.write(args.png)
    except OSError as error:
        print(f"unit_picture: cannot write {args.png}: {error}")
        return 2

    # cells by unit
    counts = Counter(labels.get(name, UNLABELLED[0]) for name in cells)
    print(f"unit_picture: {args.png} {canvas.width} x {canvas.height}, {len(cells)} cells, "
          f"{len(macros)} macros, {len(blockages)} placement blockages")
    print(f"unit_picture: {seeded} cells named by unit or clock tree, the rest labelled "
          f"over {rounds} rounds, {counts[UNLABELLED[0]]} unlabelled, {unplaced} unplaced")
    print(f"{'unit':<24} {'colour':<8} {'cells':>7}")
    for label, color in colors.items():
        print(f"{label:<24} #{color[0]:02x}{color[1]:02x}{color[2]:02x}  {counts[label]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
