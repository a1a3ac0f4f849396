#!/usr/bin/env python3
# ============================================================================
# targets.py : layout targets that sign-off does not measure
# ============================================================================

import argparse
import glob
import os
import re
import sys

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.5
OUTLINE = 1.5
OUTLINE_TOLERANCE = 0.01
SKEW_NS = 0.2
PLANNED_CELLS = 81551
CELLS_TOLERANCE = 0.02
CLOCKS = ["clk_core", "clk_link"]
CORNERS = ["slow", "typical", "fast"]
PLATFORM = "ihp-sg13g2/lc3e/base"


class Unparsed(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    masters = {}
    site = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if not size or not kind:
                raise Unparsed(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
        found = re.search(r"^SITE\s+CoreSite\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    if not masters or site is None:
        raise Unparsed("the LEF files give no cells or no CoreSite")
    return masters, site


# Reads the header and the components of a DEF, and stops there.
def read_def(path):
    design = {"rows": [], "components": []}
    with open(path) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    return design
                if words[0] == "-":
                    design["components"].append(words[2])
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                design["count"] = int(words[1])
    raise Unparsed(f"{path}: no complete COMPONENTS section")


def read_core(vars_path, log_path, site):
    with open(vars_path) as handle:
        found = re.search(r'^export CORE_AREA="?([\d. ]+?)"?\s*$', handle.read(), re.M)
    if not found:
        raise Unparsed(f"{vars_path}: no CORE_AREA")
    core = [float(value) for value in found.group(1).split()]
    if len(core) != 4:
        raise Unparsed(f"{vars_path}: CORE_AREA is not four numbers")

    # The floorplan's own record of the rows must give the same core.
    with open(log_path) as handle:
        rows = re.search(r"IFP-0001\] Added (\d+) rows of (\d+) site CoreSite", handle.read())
    if not rows:
        raise Unparsed(f"{log_path}: no line on the rows that were added")
    width = int(rows.group(2)) * site[0]
    height = int(rows.group(1)) * site[1]
    if abs(width - (core[2] - core[0])) > site[0] or abs(height - (core[3] - core[1])) > site[1]:
        raise Unparsed(f"{log_path}: rows give {width:.2f} x {height:.2f} um, CORE_AREA {core}")
    return core


def read_clock_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        needed = ["corner", "clock", "least_ns", "mean_ns", "most_ns", "skew_ns"]
        if any(column not in header for column in needed):
            raise Unparsed(f"{path}: header lacks one of {needed}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != len(header):
                raise Unparsed(f"{path}: line {number} has {len(words)} columns, not {len(header)}")
            entry = dict(zip(header, words))
            try:
                values = {column: float(entry[column]) for column in needed[2:]}
            except ValueError:
                raise Unparsed(f"{path}: line {number} holds a value that is not a number")
            rows[(entry["clock"], entry["corner"])] = values
    return rows


# ============================================================================
# Checks
# ============================================================================

class Table:
    def __init__(self):
        self.rows = []
        self.failed = 0

    def add(self, item, clock, corner, measured, target, result):
        self.rows.append((item, clock, corner, measured, target, result))
        if result not in ("pass", "info"):
            self.failed += 1

    def show(self):
        header = ("item", "clock", "corner", "measured", "target", "result")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(6)]
        for row in [header] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def area_of(design, masters, kinds):
    total = 0.0
    for master in design["components"]:
        if master not in masters:
            raise Unparsed(f"master {master} is in no LEF")
        kind, area = masters[master]
        if kind in kinds:
            total += area
    return total


def check_floorplan(table, args, masters, site):
    core = read_core(args.vars, args.floorplan_log, site)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height

    final = read_def(args.final_def)
    dbu = final["dbu"]
    if not final["rows"]:
        raise Unparsed(f"{args.final_def}: no rows")
    low_x = min(row[0] for row in final["rows"]) / dbu
    low_y = min(row[1] for row in final["rows"]) / dbu
    high_x = max(row[2] for row in final["rows"]) / dbu
    high_y = max(row[1] for row in final["rows"]) / dbu + site[1]
    inside = (low_x >= core[0] - 0.005 and low_y >= core[1] - 0.005
              and high_x <= core[2] + 0.005 and high_y <= core[3] + 0.005)
    table.add("rows", "-", "-", f"{low_x:.2f} {low_y:.2f} {high_x:.2f} {high_y:.2f}",
              "inside the core", "pass" if inside else "MISS")

    ratio = width / height
    table.add("outline", "-", "-", f"{width:.2f} x {height:.2f} um, {ratio:.4f}",
              f"{OUTLINE} +- {OUTLINE_TOLERANCE}",
              "pass" if abs(ratio - OUTLINE) <= OUTLINE_TOLERANCE else "MISS")

    # cells at global placement, macros as placed in the final layout
    placed = read_def(args.placed_def)
    same = placed.get("die") == final.get("die") and placed["dbu"] == final["dbu"]
    table.add("die", "-", "-", " ".join(str(value / dbu) for value in final.get("die", [])),
              "placed DEF's die", "pass" if same else "MISS")
    cells = area_of(placed, masters, {"CORE"})
    macros = area_of(final, masters, {"BLOCK"})
    macro_count = sum(1 for master in final["components"] if masters[master][0] == "BLOCK")
    utilization = 100.0 * (cells + macros) / core_area
    table.add("utilization", "-", "-",
              f"{utilization:.2f} % ({cells / 1e6:.3f} + {macros / 1e6:.3f} of {core_area / 1e6:.3f} mm2)",
              f"{UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE} %",
              "pass" if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else "MISS")
    table.add("macros", "-", "-", str(macro_count), "15", "pass" if macro_count == 15 else "MISS")


# Skew is the spread of the late arrivals at the register clock pins.
# Insertion delay has no limit in the specification and is only shown.
def check_clocks(table, args):
    if not os.path.exists(args.clock_table):
        for clock in CLOCKS:
            table.add("skew", clock, "-", "not measured", f"<= {SKEW_NS} ns", "MISS")
        return
    if os.path.getmtime(args.clock_table) < os.path.getmtime(args.final_def):
        table.add("clock table", "-", "-", "older than the final DEF", "measured on it", "MISS")
    rows = read_clock_table(args.clock_table)
    for clock in CLOCKS:
        for corner in CORNERS:
            values = rows.get((clock, corner))
            if values is None:
                table.add("skew", clock, corner, "not measured", f"<= {SKEW_NS} ns", "MISS")
                continue
            table.add("skew", clock, corner, f"{values['skew_ns']:.3f} ns", f"<= {SKEW_NS} ns",
                      "pass" if values["skew_ns"] <= SKEW_NS else "MISS")
            table.add("insertion", clock, corner,
                      f"{values['least_ns']:.3f} to {values['most_ns']:.3f} ns, mean {values['mean_ns']:.3f}",
                      "none", "info")


# planned size of the specification, within 2 %
def check_cells(table, args):
    values = {}
    with open(args.synth_summary) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    if "cells" not in values:
        raise Unparsed(f"{args.synth_summary} gives no cell count")
    cells = int(values["cells"])
    low = PLANNED_CELLS * (1 - CELLS_TOLERANCE)
    high = PLANNED_CELLS * (1 + CELLS_TOLERANCE)
    table.add("cells", "-", "-", f"{cells:,} at LANES {values.get('lanes', '?')}",
              f"{PLANNED_CELLS:,} within {CELLS_TOLERANCE:.0%}", "pass" if low <= cells <= high else "MISS")


def main():
    parser = argparse.ArgumentParser(description="layout targets that sign-off does not measure")
    parser.add_argument("--work", default="build/flow", help="work folder of the layout flow")
    parser.add_argument("--final-def")
    parser.add_argument("--placed-def")
    parser.add_argument("--vars")
    parser.add_argument("--floorplan-log")
    parser.add_argument("--clock-table")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--synth-summary", default="build/synth/summary.txt")
    parser.add_argument("--clocks-only", action="store_true",
                        help="only the clock rows, for a database made from the base by ECO")
    args = parser.parse_args()

    results = os.path.join(args.work, "results", PLATFORM)
    args.final_def = args.final_def or os.path.join(results, "6_final.def")
    args.placed_def = args.placed_def or os.path.join(results, "3_3_place_gp.def")
    args.vars = args.vars or os.path.join(args.work, "objects", PLATFORM, "vars.sh")
    args.floorplan_log = args.floorplan_log or os.path.join(args.work, "logs", PLATFORM, "2_1_floorplan.log")
    args.clock_table = args.clock_table or os.path.join(args.work, "reports", PLATFORM, "6_clock_skew.txt")
    if not args.lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
        srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        args.lef = ([os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
                    + sorted(glob.glob(os.path.join(srams, "RM_IHPSG13_*.lef"))))

    table = Table()
    if args.clocks_only:
        if not os.path.isfile(args.final_def):
            table.add("input", "-", "-", f"no file {args.final_def}", "readable", "UNPARSED")
        else:
            check_clocks(table, args)
        table.show()
        print(f"targets: {table.failed} of {len(table.rows)} rows missed" if table.failed
              else f"targets: all {len(table.rows)} rows met")
        return 1 if table.failed else 0
    try:
        for path in [args.final_def, args.placed_def, args.vars, args.floorplan_log, args.synth_summary] + args.lef:
            if not os.path.isfile(path):
                raise Unparsed(f"no file {path}")
        masters, site = read_lef(args.lef)
        check_floorplan(table, args, masters, site)
        check_clocks(table, args)
        check_cells(table, args)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        table.add("input", "-", "-", str(error), "readable", "UNPARSED")

    table.show()
    print(f"targets: {table.failed} of {len(table.rows)} rows missed" if table.failed
          else f"targets: all {len(table.rows)} rows met")
    return 1 if table.failed else 0


if __name__ == "__main__":
    sys.exit(main())
