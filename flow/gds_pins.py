#!/usr/bin/env python3
# ============================================================================
# gds_pins.py : block pin shapes copied onto drawn metal
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_layer_map(path):
    drawn = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or line.startswith("#") or not re.fullmatch(r"\d+", words[2]):
                continue
            name, purposes, layer, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])
            if "NET" in purposes and "PIN" in purposes:
                drawn[name] = (layer, datatype)
            elif purposes == {"PIN", "LEFPIN"}:
                pins[name] = (layer, datatype)
    return {name: (pins[name], drawn[name]) for name in pins if name in drawn}


def main():
    parser = argparse.ArgumentParser(description="Puts the top cell's pin shapes on drawn metal too.")
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="the platform's DEF-to-GDS layer map")
    parser.add_argument("--output", help="written in place if not given")
    args = parser.parse_args()

    layers = read_layer_map(args.map)
    if not layers:
        sys.exit(f"gds_pins: no pin and drawn layer pairs in {args.map}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: {args.gds} has {len(tops)} top cells")
    top = tops[0]

    pin_shapes = 0
    copied = 0
    for name, (pin, drawn) in sorted(layers.items()):
        pin_index = layout.find_layer(*pin)
        if pin_index is None:
            continue
        drawn_index = layout.layer(*drawn)
        shapes = db.Region(top.shapes(pin_index))
        pin_shapes += shapes.count()
        bare = shapes - db.Region(top.shapes(drawn_index))
        if not bare.is_empty():
            top.shapes(drawn_index).insert(shapes)
            copied += shapes.count()
            print(f"gds_pins: {name} {shapes.count()} pin shapes copied from {pin[1]} to {drawn[1]}")
    if pin_shapes == 0:
        sys.exit(f"gds_pins: {args.gds} has no pin shapes in {top.name}")
    if copied:
        layout.write(args.output or args.gds)
    elif args.output:
        layout.write(args.output)
    print(f"gds_pins: {pin_shapes} pin shapes in {top.name}, {copied} copied")


if __name__ == "__main__":
    main()
