#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : DRC windows of a die and their joined report
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

DBU = 0.001


def fail(message):
    sys.exit(f"drc_windows: {message}")


# ============================================================================
# Windows
# ============================================================================

# The outer windows reach one border beyond the die, so that no marker on
# the die's edge falls between two windows.
def windows(args):
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    cell = layout.cell(args.topcell)
    if cell is None:
        fail(f"no cell {args.topcell} in {args.gds}")
    die = cell.dbbox()
    xs = [die.left + (die.width() * index) / args.columns for index in range(args.columns + 1)]
    ys = [die.bottom + (die.height() * index) / args.rows for index in range(args.rows + 1)]
    xs[0] -= args.border
    xs[-1] += args.border
    ys[0] -= args.border
    ys[-1] += args.border
    for row in range(args.rows):
        for column in range(args.columns):
            print(f"{xs[column]:.3f},{ys[row]:.3f},{xs[column + 1]:.3f},{ys[row + 1]:.3f}")


# ============================================================================
# Joined report
# ============================================================================

def read_report(path):
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    markers = {}
    for category in report.each_category():
        shapes = markers.setdefault(category.name(), [category.description, [], [], []])
        for item in report.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if value.is_polygon():
                    shapes[1].append(value.polygon().to_itype(DBU))
                elif value.is_box():
                    shapes[1].append(db.Polygon(value.box().to_itype(DBU)))
                elif value.is_edge():
                    shapes[2].append(value.edge().to_itype(DBU))
                elif value.is_edge_pair():
                    shapes[3].append(value.edge_pair())
                else:
                    fail(f"{path} holds a marker of unknown kind in {category.name()}")
    cells = [cell.name() for cell in report.each_cell()]
    return report.top_cell_name or (cells[0] if cells else "lc3e"), markers


# Polygons and edges that a window line cut are joined again. Edge pairs
# belong to one window each and are copied as they are.
def join(args):
    joined = {}
    top = None
    for path in args.reports:
        name, markers = read_report(path)
        top = top or name
        for rule, (description, polygons, edges, pairs) in markers.items():
            entry = joined.setdefault(rule, [description, db.Region(), db.Edges(), []])
            for polygon in polygons:
                entry[1].insert(polygon)
            for edge in edges:
                entry[2].insert(edge)
            entry[3].extend(pairs)

    report = rdb.ReportDatabase("DRC windows")
    report.top_cell_name = top
    cell = report.create_cell(top)
    for rule, (description, polygons, edges, pairs) in joined.items():
        category = report.create_category(rule)
        category.description = description
        shapes = ([polygon.to_dtype(DBU) for polygon in polygons.merged().each()]
                  + [edge.to_dtype(DBU) for edge in edges.merged().each()] + pairs)
        for shape in shapes:
            report.create_item(cell.rdb_id(), category.rdb_id()).add_value(shape)
    report.save(args.output)


def main():
    parser = argparse.ArgumentParser(description="Splits a die into DRC windows and joins their reports.")
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("windows")
    split.add_argument("gds")
    split.add_argument("topcell")
    split.add_argument("columns", type=int)
    split.add_argument("rows", type=int)
    split.add_argument("border", type=float)
    merge = commands.add_parser("join")
    merge.add_argument("output")
    merge.add_argument("reports", nargs="+")
    args = parser.parse_args()
    if args.command == "windows":
        windows(args)
    else:
        join(args)


if __name__ == "__main__":
    main()
