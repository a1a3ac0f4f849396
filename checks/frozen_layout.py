#!/usr/bin/env python3
# ============================================================================
# frozen_layout.py : macros and power grid untouched by the ECO
# ============================================================================

import argparse
import sys

from eco_budget import Unreadable, def_statements, parse_component, read_lef, section_count

SHOWN = 20
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ATTACHED = {"SHAPE", "STYLE", "MASK"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
PIN_SHAPES = PLACEMENTS | {"LAYER", "POLYGON", "VIA"}
OPEN_SHAPES = WIRING | {"NEW", "LAYER", "RECT", "POLYGON", "VIA"}


# ============================================================================
# Normalised entries
# ============================================================================

# Points are made explicit, so a '*' and the repeated value read the same.
def expand_points(words):
    expanded = []
    previous = None
    index = 0
    while index < len(words):
        if words[index] != "(":
            expanded.append(words[index])
            index += 1
            continue
        close = words.index(")", index)
        point = words[index + 1:close]
        if not 2 <= len(point) <= 3:
            raise ValueError
        for value in point:
            if value != "*":
                int(value)
        if previous is not None:
            point = [previous[axis] if value == "*" and axis < 2 else value
                     for axis, value in enumerate(point)]
        if "*" in point[:2]:
            raise ValueError
        previous = point
        expanded.append("( " + " ".join(point) + " )")
        index = close + 1
    return expanded


# Splits at every '+' and wiring NEW. SHAPE, STYLE and MASK stay with the
# wire they follow, or go to the next group when no wire is open.
def option_groups(words):
    groups = []
    held = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ATTACHED:
            current = groups[-1] if groups else None
            if current and current[0] in OPEN_SHAPES and "(" not in current:
                current.extend(words[index + 1:index + 3])
            else:
                held.extend(words[index + 1:index + 3])
            index += 3
        elif word == "+" or (word == "NEW" and groups and groups[-1][0] in WIRING | {"NEW"}):
            start = index + 1 if word == "+" else index
            groups.append([words[start]] + held)
            held = []
            index = start + 1
        elif not groups:
            raise ValueError
        else:
            groups[-1].append(word)
            index += 1
    if held:
        raise ValueError
    return groups


# A net gives one entry per connection, per option and per wire or via,
# and the names of the vias it places. A NEW wire keeps the routing status
# of the one before it, and a two-point segment reads the same from either
# end.
def special_net(path, number, words):
    try:
        if words[0] != "-" or len(words) < 2:
            raise ValueError
        name = words[1]
        entries = set()
        vias = set()
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            entries.add("( " + " ".join(words[index + 1:close]) + " )")
            index = close + 1
        status = None
        for group in option_groups(words[index:]):
            keyword, body = group[0], group[1:]
            if keyword in WIRING:
                status = keyword
            elif keyword == "NEW":
                keyword = status
            if keyword in WIRING and keyword != "SHIELD":
                int(body[1])
            points = expand_points(body)
            first = next((position for position, word in enumerate(points) if word.startswith("(")),
                         len(points))
            route = points[first:]
            if keyword in WIRING:
                vias.update(word for word in route if not word.startswith("("))
            if keyword in WIRING and len(route) == 2 and route[1].startswith("("):
                points = points[:first] + sorted(route)
            entries.add(" ".join([keyword] + points))
    except (ValueError, IndexError):
        raise Unreadable(f"{path}:{number}: cannot parse special net '{' '.join(words[:4])}'")
    return name, entries, vias


def via_definition(path, number, words):
    try:
        if words[0] != "-" or len(words) < 2:
            raise ValueError
        groups = option_groups(words[2:])
    except (ValueError, IndexError):
        raise Unreadable(f"{path}:{number}: cannot parse via '{' '.join(words[:4])}'")
    return words[1], " + ".join(sorted(" ".join(expand_points(group)) for group in groups))


# A pin gives one entry per option and per shape, each shape with the
# placement of its port. Shapes before any PORT form one port.
def block_pin(path, number, words):
    try:
        if words[0] != "-" or len(words) < 2:
            raise ValueError
        entries = set()
        ports = []
        for group in option_groups(words[2:]):
            text = " ".join(expand_points(group))
            if group[0] == "PORT" or (group[0] in PIN_SHAPES and not ports):
                ports.append({"placement": "unplaced", "shapes": []})
            if group[0] in PLACEMENTS:
                ports[-1]["placement"] = text
            elif group[0] in PIN_SHAPES:
                ports[-1]["shapes"].append(text)
            elif group[0] != "PORT":
                entries.add(text)
        for port in ports:
            for shape in port["shapes"] or ["no shape"]:
                entries.add(f"{shape} at {port['placement']}")
    except (ValueError, IndexError):
        raise Unreadable(f"{path}:{number}: cannot parse pin '{' '.join(words[:4])}'")
    return words[1], entries


# ============================================================================
# Frozen layout
# ============================================================================

def read_frozen(path, masters):
    layout = {"die": None, "macros": {}, "special": {}, "special_vias": set(), "pins": {},
              "vias": {}}
    declared = {}
    found = {"COMPONENTS": 0, "SPECIALNETS": 0, "PINS": 0}
    for section, number, words in def_statements(path, set(found) | {"VIAS"}):
        if section is None:
            if words[0] == "DIEAREA":
                layout["die"] = " ".join(expand_points(words[1:]))
            continue
        if words[0] == section:
            declared[section] = section_count(path, number, words)
            continue
        if section == "VIAS":
            name, definition = via_definition(path, number, words)
            layout["vias"][name] = definition
            continue
        found[section] += 1
        if section == "COMPONENTS":
            if len(words) < 3 or words[2] not in masters:
                raise Unreadable(f"{path}:{number}: component master not in the LEFs: "
                                 f"'{' '.join(words[:3])}'")
            if masters[words[2]][0] == "BLOCK":
                name, master, status, placement = parse_component(path, number, words)
                layout["macros"][name] = (master, status, placement)
        elif section == "SPECIALNETS":
            name, entries, vias = special_net(path, number, words)
            layout["special"].setdefault(name, set()).update(entries)
            layout["special_vias"] |= vias
        else:
            name, pin = block_pin(path, number, words)
            if name in layout["pins"]:
                raise Unreadable(f"{path}:{number}: pin {name} appears twice")
            layout["pins"][name] = pin

    if layout["die"] is None:
        raise Unreadable(f"{path}: no DIEAREA")
    for section, count in found.items():
        if section not in declared:
            raise Unreadable(f"{path}: no {section} section")
        if count != declared[section]:
            raise Unreadable(f"{path}: {section} declares {declared[section]} but holds {count}")
    if not layout["macros"]:
        raise Unreadable(f"{path}: no macro components")
    return layout


def placement_text(macro):
    master, status, placement = macro
    if placement is None:
        return f"{master} {status}"
    x, y, orientation = placement
    return f"{master} {status} ( {x} {y} ) {orientation}"


def differences(base, eco):
    found = []
    if base["die"] != eco["die"]:
        found.append(f"die area: {base['die']} -> {eco['die']}")

    for name in sorted(base["macros"].keys() | eco["macros"].keys()):
        before, after = base["macros"].get(name), eco["macros"].get(name)
        if before != after:
            found.append(f"macro {name}: {placement_text(before) if before else 'absent'} -> "
                         f"{placement_text(after) if after else 'absent'}")

    for kind, key in (("special net", "special"), ("pin", "pins")):
        for name in sorted(base[key].keys() | eco[key].keys()):
            if name not in eco[key] or name not in base[key]:
                found.append(f"{kind} {name}: absent from {'eco' if name in base[key] else 'base'}")
                continue
            before, after = base[key][name], eco[key][name]
            found += [f"{kind} {name} base only: {entry}" for entry in sorted(before - after)]
            found += [f"{kind} {name} eco only:  {entry}" for entry in sorted(after - before)]

    # Vias of the DEF's own VIAS section that the grid places must keep
    # their definition. Vias from the technology LEF are not in the DEF.
    for name in sorted(base["special_vias"] & base["vias"].keys()):
        if base["vias"][name] != eco["vias"].get(name):
            found.append(f"via {name}: {base['vias'][name]} -> {eco['vias'].get(name, 'absent')}")
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the frozen layout of an ECO DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        base = read_frozen(args.base, masters)
        eco = read_frozen(args.eco, masters)
    except Unreadable as error:
        print(f"frozen_layout: {error}", file=sys.stderr)
        return 2

    found = differences(base, eco)
    for line in found[:SHOWN]:
        print(line)
    if len(found) > SHOWN:
        print(f"... {len(found) - SHOWN} more")
    entries = sum(len(entries) for entries in base["special"].values())
    vias = len(base["special_vias"] & base["vias"].keys())
    print(f"compared: {len(base['macros'])} macros, {len(base['special'])} special nets with "
          f"{entries} entries, {vias} grid vias, {len(base['pins'])} pins, die area")
    if found:
        print(f"FAIL: {len(found)} difference{'s' if len(found) > 1 else ''}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
