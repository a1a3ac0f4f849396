#!/usr/bin/env python3
# ============================================================================
# plant_scan_fault.py : netlist copy with one scan chain fault
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^(\s*)(sg13g2_sdf\w+)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def pins_of(body):
    return {name: net for name, net in PIN.findall(body)}


def set_pin(body, pin, net):
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    return re.sub(r"\.%s\(\s*.*?\s*\)(?=\s*[,)]|\s*$)" % pin, lambda match: ".%s(%s)" % (pin, net), body,
                  count=1, flags=re.S)


def bare(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one scan chain fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["cut", "swap", "clock"], required=True,
                        help="scan data tied low, two scan data nets exchanged, or a flop moved to another clock")
    parser.add_argument("--victim", help="flop that moves to another clock")
    parser.add_argument("--donor", help="flop whose clock it takes")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit("plant_scan_fault: fewer than two scan flops in %s" % args.netlist)
    outputs = {pins_of(match.group(4)).get("Q") for match in flops}

    # flops fed by another flop, so that the fault sits inside a chain
    inner = [match for match in flops if pins_of(match.group(4)).get("SCD") in outputs]
    edits = {}
    if args.fault == "cut":
        victim = inner[len(inner) // 2]
        edits[victim] = set_pin(victim.group(4), "SCD", "1'b0")
    elif args.fault == "swap":
        first, second = inner[len(inner) // 4], inner[3 * len(inner) // 4]
        first_net = pins_of(first.group(4))["SCD"]
        second_net = pins_of(second.group(4))["SCD"]
        edits[first] = set_pin(first.group(4), "SCD", second_net)
        edits[second] = set_pin(second.group(4), "SCD", first_net)
    else:
        by_name = {bare(match.group(3)): match for match in flops}
        missing = [name for name in (args.victim, args.donor) if not name or bare(name) not in by_name]
        if missing:
            sys.exit("plant_scan_fault: no scan flop named %s" % missing[0])
        victim, donor = by_name[bare(args.victim)], by_name[bare(args.donor)]
        edits[victim] = set_pin(victim.group(4), "CLK", pins_of(donor.group(4))["CLK"])

    pieces = []
    position = 0
    for match, body in sorted(edits.items(), key=lambda item: item[0].start()):
        pieces.append(text[position:match.start(4)])
        pieces.append(body)
        position = match.end(4)
        print("plant_scan_fault: %s on %s" % (args.fault, bare(match.group(3))))
    pieces.append(text[position:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))


if __name__ == "__main__":
    main()
