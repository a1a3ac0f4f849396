#!/usr/bin/env python3
# ============================================================================
# core_size.py : core and die derived from the netlist's cell area
# ============================================================================

import argparse
import math
import re
import sys

UTILIZATION = 0.56
ASPECT = 1.5
SITE = 0.48
ROW = 3.78
MARGIN_SITES = 42
MARGIN_ROWS = 6
MACROS = 15

# The spare cell groups came after the outline was frozen. The core takes
# two rows of the margin for them, one at each edge, so the die stays and
# the ring, which reaches 16.5 um out from the core, keeps 18.90 um.
SPARE_ROWS = 2
TIE_CELLS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}

# Each flop is swapped for its scan twin after the floorplan, so the
# placement holds the twin's area.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return sizes


def count_cells(path, sizes):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        sys.exit(f"core_size: {path} is not a flat netlist of one module")
    counts = {}
    for match in re.finditer(r"^\s*([\w$]+)\s+(?:\\\S+|[\w$\[\].]+)\s*\(", text, re.M):
        if match.group(1) in sizes:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1

    # The floorplan gives every pin on a constant its own tie cell.
    tie_loads = {}
    for master, pin in TIE_CELLS.items():
        nets = re.findall(rf"^\s*{master}\s+\S+\s*\(\s*\.{pin}\(\s*(\S+?)\s*\)", text, re.M)
        loads = 0
        for net in nets:
            loads += len(re.findall(rf"\.\w+\(\s*{re.escape(net)}\s*\)", text)) - 1
        tie_loads[master] = loads
    return counts, tie_loads


def main():
    parser = argparse.ArgumentParser(description="Derives CORE_AREA and DIE_AREA from a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", action="store_true", help="print the derivation as well")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    for master in list(SCAN_TWINS.items()) + [(tie, tie) for tie in TIE_CELLS]:
        if master[0] not in sizes or master[1] not in sizes:
            sys.exit(f"core_size: no LEF size for {master[0]} or {master[1]}")
    counts, tie_loads = count_cells(args.netlist, sizes)

    cells = 0.0
    macros = 0.0
    macro_count = 0
    scan_increase = 0.0
    for master, count in counts.items():
        area, kind = sizes[master]
        if kind == "BLOCK":
            macros += area * count
            macro_count += count
        elif kind == "CORE":
            cells += area * count
            if master in SCAN_TWINS:
                scan_increase += (sizes[SCAN_TWINS[master]][0] - area) * count
    ties = 0.0
    for master, loads in tie_loads.items():
        ties += (loads - counts.get(master, 0)) * sizes[master][0]

    if macro_count != MACROS or cells <= 0:
        sys.exit(f"core_size: {args.netlist} has {macro_count} macros and {cells:.0f} um2 of cells, "
                 f"expected {MACROS} macros and some cells")

    # whole sites across, whole rows up
    core_area = (cells + scan_increase + ties + macros) / UTILIZATION
    sites = round(math.sqrt(core_area * ASPECT) / SITE)
    rows = round(sites * SITE / ASPECT / ROW)
    width = sites * SITE
    height = rows * ROW
    margin_x = MARGIN_SITES * SITE
    margin_y = MARGIN_ROWS * ROW

    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    spare_y = SPARE_ROWS // 2 * ROW
    core = (margin_x, margin_y - spare_y, margin_x + width, margin_y + height + spare_y)
    if args.report:
        print(f"cells {sum(n for m, n in counts.items() if sizes[m][1] == 'CORE')}, "
              f"{cells / 1e6:.3f} mm2, scan twins add {scan_increase / 1e6:.3f} mm2, "
              f"tie cells {sum(tie_loads.values())} add {ties / 1e6:.3f} mm2, "
              f"macros {macros / 1e6:.3f} mm2", file=sys.stderr)
        print(f"core {core_area / 1e6:.3f} mm2 at {UTILIZATION:.0%}, {sites} sites x {rows} rows "
              f"({width:.2f} x {height:.2f} um, {width / height:.3f}:1)", file=sys.stderr)
    print(" ".join(f"{value:.2f}" for value in core + die))


if __name__ == "__main__":
    main()
