#!/usr/bin/env python3
# ============================================================================
# eco_budget.py : cell changes of the timing ECO rounds
# ============================================================================

import argparse
import math
import os
import sys
from fractions import Fraction

SUPPLY_USES = {"POWER", "GROUND"}
CELL_CLASSES = {"CORE", "ENDCAP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LOCATED = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT",
                     "REGION", "PROPERTY"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class Unreadable(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ============================================================================
# LEF masters
# ============================================================================

# master name -> (class, has a signal pin)
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = kind = pin = use = None
        signal = False
        with open_input(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro, kind, signal = words[1], None, False
                    continue
                if pin is not None:
                    if words[0] == "USE":
                        use = words[1]
                    elif words == ["END", pin]:
                        signal = signal or use not in SUPPLY_USES
                        pin = None
                elif words[0] == "CLASS":
                    kind = words[1]
                elif words[0] == "PIN" and len(words) == 2:
                    pin, use = words[1], "SIGNAL"
                elif words == ["END", macro]:
                    if kind is None:
                        raise Unreadable(f"{path}: macro {macro} has no CLASS")
                    masters[macro] = (kind, signal)
                    macro = None
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro} has no END")
    if not masters:
        raise Unreadable("no macros in the LEF files")
    return masters


def is_counted(masters, master):
    kind, signal = masters[master]
    return kind in CELL_CLASSES and signal


# ============================================================================
# DEF statements
# ============================================================================

# Yields (section, line number, words) for the top-level statements and for
# those of the wanted sections. A section header comes with the section's
# own name as first word. Other sections are skipped line by line.
def def_statements(path, wanted, stop_after=None):
    section = None
    end_marker = None
    skipping = False
    pending = []
    start = 0
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                if line.lstrip().startswith(end_marker) and line.split()[:2] == ["END", section]:
                    skipping = False
                    section = None
                continue
            words = line.split()
            if "#" in line:
                for index, word in enumerate(words):
                    if word.startswith("#"):
                        del words[index:]
                        break
            if not words:
                continue

            if not pending:
                start = number
                if section is None and words[0] in DEF_SECTIONS:
                    section = words[0]
                    if section not in wanted:
                        skipping = True
                        end_marker = "END " + section
                        continue
                elif section is not None and words[0] == "END":
                    if words[1:] != [section]:
                        raise Unreadable(f"{path}:{number}: {section} ends with '{line.strip()}'")
                    if section == stop_after:
                        return
                    section = None
                    continue
                elif section is None and words == ["END", "DESIGN"]:
                    return
                if words[-1] == ";":
                    yield section, start, words[:-1]
                    continue

            pending.extend(words)
            if pending[-1].endswith(";"):
                if pending[-1] == ";":
                    pending.pop()
                else:
                    pending[-1] = pending[-1][:-1]
                yield section, start, pending
                pending = []
    if pending or section is not None:
        raise Unreadable(f"{path}: ends inside {section or 'a statement'}")
    raise Unreadable(f"{path}: no END DESIGN")


def section_count(path, number, words):
    if len(words) != 2 or not words[1].isdigit():
        raise Unreadable(f"{path}:{number}: cannot parse '{' '.join(words)}'")
    return int(words[1])


# (name, master, status, placement) with placement (x, y, orientation) or None
def parse_component(path, number, words):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: cannot parse component '{' '.join(words[:6])}'")
    name, master = words[1], words[2]
    status = placement = None
    index = 3
    try:
        while index < len(words):
            if words[index] != "+":
                raise ValueError
            keyword = words[index + 1]
            if keyword in LOCATED:
                point = words[index + 2:index + 7]
                if point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                    raise ValueError
                status = keyword
                placement = (int(point[1]), int(point[2]), point[4])
                index += 7
            elif keyword == "UNPLACED":
                status = keyword
                index += 2
            elif keyword in COMPONENT_OPTIONS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise Unreadable(f"{path}:{number}: cannot parse component {name}")
    return name, master, status, placement


# Components with signal pins, in file order, as name -> (master, placement),
# and the number of components read. Every master must be in the LEFs.
def read_cells(path, masters):
    cells = {}
    declared = None
    total = 0
    for section, number, words in def_statements(path, {"COMPONENTS"}, stop_after="COMPONENTS"):
        if section != "COMPONENTS":
            continue
        if words[0] == "COMPONENTS":
            declared = section_count(path, number, words)
            continue
        name, master, status, placement = parse_component(path, number, words)
        if master not in masters:
            raise Unreadable(f"{path}:{number}: component {name} has master {master}, "
                             f"which is not in the LEFs")
        total += 1
        if is_counted(masters, master):
            if name in cells:
                raise Unreadable(f"{path}:{number}: component {name} appears twice")
            cells[name] = (master, placement)
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if total != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} but holds {total}")
    return cells


# ============================================================================
# Round changes
# ============================================================================

def compare(before, after):
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    resized = set()
    moved = set()
    for name in before.keys() & after.keys():
        if before[name][0] != after[name][0]:
            resized.add(name)
        elif before[name][1] != after[name][1]:
            moved.add(name)
    return added, removed, resized, moved


def limit_value(text):
    try:
        value = Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise argparse.ArgumentTypeError(f"not a number: {text}")
    if not 0 <= value <= 1:
        raise argparse.ArgumentTypeError(f"limit must lie between 0 and 1: {text}")
    return value


def main():
    parser = argparse.ArgumentParser(description="ECO rounds against the cell change budget")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--round", nargs="+", action="extend", required=True, dest="rounds")
    parser.add_argument("--limit", type=limit_value, default=Fraction("0.04"))
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        base = read_cells(args.base, masters)
        if not base:
            raise Unreadable(f"{args.base}: no counted cells")
        rows = []
        changed = set()
        before = base
        for path in args.rounds:
            after = read_cells(path, masters)
            groups = compare(before, after)
            for group in groups:
                changed |= group
            rows.append([os.path.basename(path)] + [len(group) for group in groups])
            before = after
    except Unreadable as error:
        print(f"eco_budget: {error}", file=sys.stderr)
        return 2

    # budget table
    budget = math.floor(args.limit * len(base))
    width = max(len(row[0]) for row in rows + [["round"]])
    print(f"{'round':<{width}}  {'added':>7}  {'removed':>7}  {'resized':>7}  {'moved':>7}")
    for row in rows:
        print(f"{row[0]:<{width}}  " + "  ".join(f"{count:>7}" for count in row[1:]))
    print()
    summary = [("changed in any round", len(changed)),
               ("counted base cells", len(base)),
               (f"budget at {float(args.limit * 100):g} %", budget)]
    for label, count in summary:
        print(f"{label:<22}{count:>9}")
    if len(changed) > budget:
        print(f"FAIL: {len(changed)} changed cells exceed the budget of {budget}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
