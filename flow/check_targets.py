#!/usr/bin/env python3
# ============================================================================
# check_targets.py : placed layout held to floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
PIN_SIDE_KEEPOUT = 40.0
OTHER_KEEPOUT = 20.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FORBIDDEN_SUPPLY_LAYERS = ["TopMetal2"]

# wrapper: (orientation, row) with rows north, south, cluster and east
MACROS = {
    "u_pcm_ram0": ("R0", "north"),
    "u_pitch_ram0": ("R0", "north"),
    "u_win_ram": ("R0", "north"),
    "u_ctx_ram": ("R0", "north"),
    "u_pcm_ram1": ("MX", "south"),
    "u_pitch_ram1": ("MX", "south"),
    "u_freq_ram": ("MX", "south"),
    "u_bits_ram": ("MX", "south"),
    "u_spec_ram0": ("R0", "cluster"),
    "u_spec_ram1": ("R0", "cluster"),
    "u_spec_ram2": ("MX", "cluster"),
    "u_spec_ram3": ("MX", "cluster"),
    "u_fbuf_ram0": ("R0", "east"),
    "u_fbuf_ram1": ("MX", "east"),
    "u_qspec_ram": ("MX", "east"),
}
NORTH_ORDER = ["u_pcm_ram0", "u_pitch_ram0", "u_win_ram", "u_ctx_ram"]
SOUTH_ORDER = ["u_pcm_ram1", "u_pitch_ram1", "u_freq_ram", "u_bits_ram"]
CLUSTER_CHANNEL = (115.0, 125.0)
LANE_REGION = (356.0, 364.0)
EAST_GAP = 41.0

WEST_PORTS = [r"s_axis_\w+(\[\d+\])?", r"clk_core", r"core_rst_n", r"scan_en", r"test_mode",
              r"scan_in\[[0-6]\]"]
EAST_PORTS = [r"m_axis_\w+(\[\d+\])?", r"clk_link", r"link_rst_n", r"scan_out\[[0-7]\]",
              r"scan_in\[7\]"]

# Pin groups, south to north on their edge, each in this order and with no
# other pin among them
PIN_GROUPS = [
    ("west", ["core_rst_n", "clk_core", "s_axis_tvalid", "s_axis_tready", "s_axis_tuser", "s_axis_tlast"]
             + [f"s_axis_tdata[{bit}]" for bit in range(32)]),
    ("west", ["scan_en", "test_mode"] + [f"scan_in[{chain}]" for chain in range(7)]),
    ("east", ["link_rst_n", "clk_link", "m_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]
             + [f"m_axis_tkeep[{byte}]" for byte in range(4)] + [f"m_axis_tdata[{bit}]" for bit in range(32)]),
    ("east", ["scan_in[7]"] + [f"scan_out[{chain}]" for chain in range(8)]),
]

CHAIN_CLOCKS = {chain: "clk_core" for chain in range(7)}
CHAIN_CLOCKS[7] = "clk_link"
ASYNCHRONOUS_PORTS = ["core_rst_n", "link_rst_n"]

DEF_TO_ODB_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                     "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Unparsed(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise Unparsed(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            low_pins = 0
            high_pins = 0
            height = float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                        pin.group(2)):
                    y1, y2 = float(rect.group(2)), float(rect.group(4))
                    if min(y1, y2) < 1.0:
                        low_pins += 1
                    elif max(y1, y2) > height - 1.0:
                        high_pins += 1
            macros[name] = {
                "width": float(size.group(1)),
                "height": height,
                "class": kind.group(1),
                "pins": pins,
                "pin_edge": "bottom" if low_pins > high_pins else "top" if high_pins else None,
            }
    if not macros:
        raise Unparsed("no macros in the LEF files")
    return macros, layers


DEF_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(),
              "nets": {}, "net_layers": defaultdict(set), "rows": []}
    position = 0
    ended = False
    statement = re.compile(r"\s*([^;]*?)\s*;", re.S)
    end_design = re.compile(r"\s*END\s+DESIGN\s*$")
    while position < len(text):
        if end_design.match(text, position):
            ended = True
            break
        match = statement.match(text, position)
        if not match:
            raise Unparsed(f"{path}: text after the last statement")
        position = match.end()
        words = match.group(1).split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == ["DESIGN"]:
            ended = True
            break
        if keyword in DEF_STATEMENTS:
            if keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif keyword == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            continue
        if keyword not in DEF_SECTIONS:
            raise Unparsed(f"{path}: unknown statement {keyword}")
        end = text.find(f"END {keyword}", position)
        if end < 0:
            raise Unparsed(f"{path}: section {keyword} has no end")
        body = text[position:end]
        position = end + len(f"END {keyword}")
        items = [item.split() for item in body.split(";") if item.strip()]
        if keyword == "COMPONENTS":
            for item in items:
                if item[0] != "-" or "+" not in item:
                    raise Unparsed(f"{path}: component {' '.join(item[:4])}")
                name, master = item[1], item[2]
                status = next((word for word in item if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                if status is None:
                    raise Unparsed(f"{path}: component {name} has no placement")
                placement = None
                if status != "UNPLACED":
                    index = item.index(status)
                    placement = (int(item[index + 2]), int(item[index + 3]), item[index + 5])
                design["components"][name] = {"master": master, "status": status,
                                               "placement": placement}
        elif keyword == "PINS":
            for item in items:
                name = item[1]
                net = item[item.index("NET") + 1] if "NET" in item else None
                direction = item[item.index("DIRECTION") + 1] if "DIRECTION" in item else None
                use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
                placed = None
                for status in ("PLACED", "FIXED"):
                    if status in item:
                        index = item.index(status)
                        placed = (int(item[index + 2]), int(item[index + 3]))
                layers = [item[index + 1] for index, word in enumerate(item) if word == "LAYER"]
                design["pins"][name] = {"net": net, "direction": direction, "use": use,
                                        "placed": placed, "layers": layers}
        elif keyword == "BLOCKAGES":
            for item in items:
                if "PLACEMENT" in item:
                    numbers = [int(word) for word in item if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unparsed(f"{path}: placement blockage {' '.join(item)}")
                    design["blockages"].append(tuple(numbers))
        elif keyword == "SPECIALNETS":
            for item in items:
                for index, word in enumerate(item):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        design["special_layers"].add(item[index + 1])
        elif keyword == "NETS":
            for item in items:
                name = item[1]
                connections = []
                index = 2
                while index < len(item) and item[index] == "(":
                    connections.append((item[index + 1], item[index + 2]))
                    index += 4
                design["nets"][name] = connections
                for index, word in enumerate(item):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(item):
                        design["net_layers"][name].add(item[index + 1])
    if not ended:
        raise Unparsed(f"{path}: no END DESIGN")
    for key in ("dbu", "die"):
        if key not in design:
            raise Unparsed(f"{path}: no {key.upper()}")
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                "FASTROUTE_TCL"):
        if key not in settings:
            raise Unparsed(f"{path}: no {key}")
    return settings


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, text):
        print(f"{'pass' if ok else 'MISS'}  {text}")
        if not ok:
            self.misses.append(text)


def macro_instances(design, lef):
    found = {}
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK":
            wrapper = re.split(r"[./]", name.lstrip("\\"))[0]
            found.setdefault(wrapper, []).append(name)
    return found


def check_outline(report, design, settings):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die = [float(value) for value in settings["DIE_AREA"].split()]
    dbu = design["dbu"]
    report.check(tuple(design["die"]) == tuple(round(value * dbu) for value in die),
                 f"die {design['die']} matches DIE_AREA {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.check(abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f} (target {ASPECT})")
    rows = design["rows"]
    if rows:
        low_x = min(row[0] for row in rows) / dbu
        low_y = min(row[1] for row in rows) / dbu
        high_x = max(row[2] for row in rows) / dbu
        report.check(low_x >= core[0] - 0.01 and low_y >= core[1] - 0.01 and high_x <= core[2] + 0.01,
                     "rows lie inside CORE_AREA")
    return core


def check_utilization(report, design, lef, core):
    dbu = design["dbu"]
    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            raise Unparsed(f"component {name}: master {component['master']} is in no LEF")
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif master["class"] == "CORE":
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization * 100:.1f} % (cells {cells / 1e6:.3f} mm2, "
                 f"macros {macros / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2; target "
                 f"{UTILIZATION * 100:.0f} +- {UTILIZATION_TOLERANCE * 100:.1f} %)")
    needed = (cells + macros) / UTILIZATION
    width = (needed * ASPECT) ** 0.5
    print(f"      a core at {UTILIZATION * 100:.0f} % would be {width:.1f} x {width / ASPECT:.1f} um")


def macro_box(design, lef, name):
    component = design["components"][name]
    master = lef[component["master"]]
    x, y, orient = component["placement"]
    dbu = design["dbu"]
    width, height = master["width"], master["height"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height), DEF_TO_ODB_ORIENT[orient], master


def pin_side(orient, master):
    edge = master["pin_edge"]
    if edge is None:
        return None
    flipped = orient in ("MX", "R180")
    if edge == "bottom":
        return "north" if flipped else "south"
    return "south" if flipped else "north"


def check_macros(report, design, lef, core):
    instances = macro_instances(design, lef)
    report.check(sorted(instances) == sorted(MACROS),
                 f"{sum(len(names) for names in instances.values())} macros, one for each of the "
                 f"{len(MACROS)} wrappers")
    dbu = design["dbu"]
    boxes = {}
    for wrapper, (orient, row) in MACROS.items():
        names = instances.get(wrapper, [])
        if len(names) != 1:
            report.check(False, f"{wrapper}: {len(names)} macros")
            continue
        name = names[0]
        box, actual, master = macro_box(design, lef, name)
        boxes[wrapper] = (box, actual, master)
        status = design["components"][name]["status"]
        side = pin_side(actual, master)
        expected_side = "south" if orient == "R0" else "north"
        report.check(actual == orient and side == expected_side and status == "FIXED",
                     f"{wrapper}: {actual} ({status}), pins face {side}; target {orient}, "
                     f"pins face {expected_side}")
        inside = (box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01
                  and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01)
        report.check(inside, f"{wrapper}: inside the core")

        # keep-out: one placement blockage that covers the halo
        halo = [OTHER_KEEPOUT] * 4
        halo[1 if side == "south" else 3] = PIN_SIDE_KEEPOUT
        wanted = (max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1]),
                  min(box[2] + halo[2], core[2]), min(box[3] + halo[3], core[3]))
        covered = any(block[0] / dbu <= wanted[0] + 0.01 and block[1] / dbu <= wanted[1] + 0.01
                      and block[2] / dbu >= wanted[2] - 0.01 and block[3] / dbu >= wanted[3] - 0.01
                      for block in design["blockages"])
        report.check(covered, f"{wrapper}: keep-out of {PIN_SIDE_KEEPOUT:.0f} um on the pin side "
                              f"and {OTHER_KEEPOUT:.0f} um elsewhere")
    if len(boxes) != len(MACROS):
        return

    # rows along the edges, west to east
    for order, edge in ((NORTH_ORDER, "north"), (SOUTH_ORDER, "south")):
        xs = [boxes[wrapper][0][0] for wrapper in order]
        flush = all(abs(boxes[wrapper][0][3] - core[3]) < 4.0 if edge == "north"
                    else abs(boxes[wrapper][0][1] - core[1]) < 0.01 for wrapper in order)
        report.check(xs == sorted(xs) and flush, f"{edge} row in order {', '.join(order)}, "
                                                 f"along the {edge} edge")

    # spectrum cluster and its vertical channel
    left = min(boxes[f"u_spec_ram{bank}"][0][0] for bank in range(4))
    right = max(boxes[f"u_spec_ram{bank}"][0][2] for bank in range(4))
    channel = boxes["u_spec_ram1"][0][0] - boxes["u_spec_ram0"][0][2]
    lower_channel = boxes["u_spec_ram3"][0][0] - boxes["u_spec_ram2"][0][2]
    window = boxes["u_win_ram"][0]
    channel_left = boxes["u_spec_ram0"][0][2]
    report.check(window[0] <= channel_left and channel_left + channel <= window[2],
                 f"spectrum cluster from {left - core[0]:.1f} to {right - core[0]:.1f} um, "
                 f"its vertical channel under u_win_ram")
    report.check(CLUSTER_CHANNEL[0] <= channel <= CLUSTER_CHANNEL[1] and abs(channel - lower_channel) < 0.01,
                 f"vertical channel between the bank pairs {channel:.1f} um")
    upper = min(boxes["u_spec_ram0"][0][1], boxes["u_spec_ram1"][0][1])
    lower = max(boxes["u_spec_ram2"][0][3], boxes["u_spec_ram3"][0][3])
    report.check(LANE_REGION[0] <= upper - lower <= LANE_REGION[1],
                 f"lane region between the bank rows {upper - lower:.1f} um")

    # frame buffers on the east edge, facing each other, u_qspec_ram above
    upper_buffer, lower_buffer = boxes["u_fbuf_ram0"][0], boxes["u_fbuf_ram1"][0]
    start = min(upper_buffer[0], lower_buffer[0]) - core[0]
    report.check(core[2] - max(upper_buffer[2], lower_buffer[2]) < EAST_GAP
                 and abs(upper_buffer[0] - lower_buffer[0]) < 0.01,
                 f"frame buffers from {start:.1f} um to the east edge")
    report.check(upper_buffer[1] > lower_buffer[3], "u_fbuf_ram0 stands above u_fbuf_ram1, pins facing")
    report.check(boxes["u_qspec_ram"][0][1] > upper_buffer[3], "u_qspec_ram stands above the frame buffers")


def check_pins(report, design):
    die = [value / design["dbu"] for value in design["die"]]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        west = any(re.fullmatch(pattern, plain) for pattern in WEST_PORTS)
        east = any(re.fullmatch(pattern, plain) for pattern in EAST_PORTS)
        if west == east:
            report.check(False, f"port {plain} has no single edge in the targets")
            continue
        if pin["placed"] is None:
            report.check(False, f"port {plain} is not placed")
            continue
        x = pin["placed"][0] / design["dbu"]
        edge = "west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else "inside"
        target = "west" if west else "east"
        if edge != target:
            report.check(False, f"port {plain} on the {edge} edge, target {target}")
    ports = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    report.check(all(pin["placed"] for pin in design["pins"].values()),
                 f"{len(ports)} signal ports on their edges")

    # interface groups in order along their edge
    edges = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["placed"] is None:
            continue
        x, y = pin["placed"][0] / design["dbu"], pin["placed"][1] / design["dbu"]
        edge = "west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else "inside"
        edges[edge].append((y, name.replace("\\", "")))
    grouped = set()
    for edge, names in PIN_GROUPS:
        order = [name for _, name in sorted(edges[edge])]
        grouped |= set(names)
        start = order.index(names[0]) if names[0] in order else -1
        report.check(start >= 0 and order[start:start + len(names)] == names,
                     f"{edge} pins {names[0]} to {names[-1]} together, south to north in order")
    report.check(grouped == {name.replace("\\", "") for name in ports},
                 f"{len(grouped)} of {len(ports)} signal ports in a pin group")


def check_layers(report, design, settings, fastroute_text, layers):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"routing layers {low} to {high} in the settings")
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", fastroute_text)
    report.check(bool(match) and match.group(1) in SIGNAL_LAYERS and match.group(2) == SIGNAL_LAYERS[-1],
                 "global router signal layers " + (f"{match.group(1)} to {match.group(2)}" if match else "not set"))
    used = set()
    for layers_used in design["net_layers"].values():
        used |= layers_used
    above = sorted(used - set(SIGNAL_LAYERS))
    report.check(not above, f"signal wiring on {', '.join(sorted(used)) or 'no layer yet'}")
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    report.check(pin_layers <= set(SIGNAL_LAYERS), f"signal pins on {', '.join(sorted(pin_layers))}")
    forbidden = sorted(design["special_layers"] & set(FORBIDDEN_SUPPLY_LAYERS))
    report.check(not forbidden, f"supply wiring on {', '.join(sorted(design['special_layers']))}")
    unknown = (used | design["special_layers"]) - set(layers)
    if unknown:
        raise Unparsed(f"layers {sorted(unknown)} are not in the technology LEF")


def check_scan(report, design, lef):
    components = design["components"]
    pins_of = defaultdict(dict)
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pins_of["PIN"][pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            pins_of[instance][pin] = net
            master = lef[components[instance]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)

    def origin(net):
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return ("port", pin)
            master = components[instance]["master"]
            if "lgcp" in master:
                net = pins_of[instance].get("CLK")
            elif re.search(r"_(buf|inv|dlygate)", master):
                inputs = [p for p, d in lef[master]["pins"].items()
                          if d == "INPUT" and p in pins_of[instance]]
                net = pins_of[instance][inputs[0]] if inputs else None
            else:
                return ("cell", instance)
        return None

    scan_flops = [name for name, component in components.items()
                  if component["master"].startswith("sg13g2_sdf")]
    clock_of = {}
    for flop in scan_flops:
        source = origin(pins_of[flop].get("CLK"))
        clock_of[flop] = source[1] if source and source[0] == "port" else None

    def first_stage(flop):
        source = origin(pins_of[flop].get("D"))
        if source is None:
            return False
        if source[0] == "port":
            return source[1] in ASYNCHRONOUS_PORTS
        return source[1] in clock_of and clock_of[source[1]] != clock_of[flop]

    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))

    # Scan data and scan outputs reached from a net through buffers and
    # inverter pairs, which the repairs put on the chains' nets.
    def reached(net):
        flops, ports, seen, queue = [], [], set(), [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for instance, pin in loads[current]:
                if instance == "PIN":
                    if not inverted:
                        ports.append(pin)
                    continue
                master = components[instance]["master"]
                if pin == "SCD" and instance in clock_of:
                    if not inverted:
                        flops.append(instance)
                elif (re.search(r"_(buf|dlygate|inv)_", master)
                      and lef[master]["pins"].get(pin) == "INPUT"):
                    flip = 1 if "_inv_" in master else 0
                    queue.extend((pins_of[instance].get(output), inverted ^ flip) for output, direction
                                 in lef[master]["pins"].items() if direction == "OUTPUT")
        return flops, ports

    on_chain = set()
    for chain, clock in CHAIN_CLOCKS.items():
        flops, ports = reached(pins_of["PIN"].get(f"scan_in[{chain}]"))
        members = []
        while len(flops) == 1 and flops[0] not in on_chain and len(members) <= len(scan_flops):
            members.append(flops[0])
            on_chain.add(flops[0])
            flops, ports = reached(pins_of[flops[0]].get("Q"))
        ends_on_port = not flops and f"scan_out[{chain}]" in ports
        clocks = {clock_of[flop] for flop in members}
        report.check(bool(members) and ends_on_port,
                     f"chain {chain}: scan_in[{chain}] through {len(members)} flops to scan_out[{chain}]")
        report.check(clocks == {clock}, f"chain {chain}: clocked by {', '.join(sorted(map(str, clocks)))}")
        if members:
            report.check(not first_stage(members[-1]),
                         f"chain {chain}: ends on {members[-1]}, not a synchronizer's first stage")
    report.check(len(on_chain) == len(scan_flops) and scan_flops,
                 f"{len(on_chain)} of {len(scan_flops)} scan flops on the 8 chains")
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr)", component["master"])]
    report.check(not plain, f"{len(plain)} flops or latches without scan")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-area", help="CORE_AREA of a variant, in place of the settings'")
    parser.add_argument("--die-area", help="DIE_AREA of a variant, in place of the settings'")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        if args.core_area or args.die_area:
            if not (args.core_area and args.die_area):
                raise Unparsed("a variant needs both --core-area and --die-area")
            settings["CORE_AREA"], settings["DIE_AREA"] = args.core_area, args.die_area
        fastroute = settings["FASTROUTE_TCL"].replace("$(FLOW_DIR)", args.config.rsplit("/", 1)[0])
        with open(fastroute) as handle:
            fastroute_text = handle.read()
        lef, layers = read_lef(args.lef)
        design = read_def(args.def_file)
        core = check_outline(report, design, settings)
        check_utilization(report, design, lef, core)
        check_macros(report, design, lef, core)
        check_pins(report, design)
        check_layers(report, design, settings, fastroute_text, layers)
        check_scan(report, design, lef)
    except (Unparsed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_targets: cannot read the inputs: {error!r}")
        return 2

    if report.misses:
        print(f"check_targets: {len(report.misses)} targets missed")
        return 1
    print("check_targets: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
