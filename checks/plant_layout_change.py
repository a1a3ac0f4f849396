#!/usr/bin/env python3
# ============================================================================
# plant_layout_change.py : DEF copy with moved cells or macro
# ============================================================================

import argparse
import re
import sys

from eco_budget import Unreadable, def_statements, open_input, read_cells, read_lef

SHIFT_MICRONS = 0.48
LOCATION = re.compile(r"(\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)(\s)")


def chosen_cells(path, lef_paths, fraction):
    cells = list(read_cells(path, read_lef(lef_paths)))
    count = round(fraction * len(cells))
    if not 0 < count <= len(cells):
        raise Unreadable(f"a share of {fraction} moves {count} of {len(cells)} cells")
    return {cells[index * len(cells) // count] for index in range(count)}, len(cells)


def database_units(path):
    for section, number, words in def_statements(path, set(), stop_after="COMPONENTS"):
        if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(words[3])
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")


# Component lines of the chosen names get their x shifted. A component
# written over several lines is refused, since its location may sit on
# another line.
def write_copy(source, target, names, shift):
    moved = set()
    section = None
    with open_input(source) as reading, open(target, "w") as writing:
        for line in reading:
            words = line.split(None, 2)
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section and len(words) > 1 and words[0] == "-" and words[1] in names:
                line, found = LOCATION.subn(
                    lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}",
                    line, count=1)
                if not found or not line.rstrip().endswith(";"):
                    raise Unreadable(f"{source}: no one-line location for {words[1]}")
                moved.add(words[1])
            writing.write(line)
    missing = names - moved
    if missing:
        raise Unreadable(f"{source}: no component {sorted(missing)[0]}")
    return len(moved)


def main():
    parser = argparse.ArgumentParser(description="plant a placement change in a DEF copy")
    parser.add_argument("source")
    parser.add_argument("target")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move-cells", type=float, metavar="FRACTION")
    change.add_argument("--move-macro", metavar="NAME")
    parser.add_argument("--lef", nargs="+", help="needed with --move-cells")
    args = parser.parse_args()
    if args.move_cells is not None and not args.lef:
        parser.error("--move-cells needs --lef")

    try:
        shift = round(SHIFT_MICRONS * database_units(args.source))
        if args.move_cells is not None:
            names, counted = chosen_cells(args.source, args.lef, args.move_cells)
            moved = write_copy(args.source, args.target, names, shift)
            print(f"moved {moved} of {counted} counted cells by {shift} in x")
        else:
            write_copy(args.source, args.target, {args.move_macro}, shift)
            print(f"moved {args.move_macro} by {shift} in x")
    except Unreadable as error:
        print(f"plant_layout_change: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
