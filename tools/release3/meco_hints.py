# ============================================================================
# meco_hints.py : eqcheck hints that pair the spare flip-flops of the
# metal-only change with the registers of the patched synthesis
# ============================================================================
# Usage: meco_hints.py GOLDEN.v CANDIDATE.v TOP REGISTERS OUT_DIR
#
# GOLDEN.v is the patched RTL's synthesized netlist, CANDIDATE.v the meco
# layout's netlist. The change uses spare flip-flops in two ways:
#   - as a clone of a register: its D pin is on the register's D net, so it
#     holds the register's value; both are mapped to the golden register;
#   - as a new register of the patched RTL: REGISTERS names it by the net
#     on the spare's Q_N pin (lines "RTL_REGISTER NET", '#' comments).
# Every used spare flip-flop must be one of the two. The hints are checked
# by eqcheck and are not believed; OUT_DIR/hints.lec is written, with a
# first line that names this generator.

import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SPARE_FLOP = re.compile(r"^spare_g\d+_dff$")


def fail(message):
    sys.exit(f"meco_hints: {message}")


def plain(name):
    """A Verilog name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {top} has no end")
    body = text[start.end():end]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells[name] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)})
    if not cells:
        fail(f"{path}: no cell in module {top}")
    return cells


def flops(cells):
    """Cells with a clock and a data pin."""
    return {name: cell for name, cell in cells.items()
            if "CLK" in cell[1] and "D" in cell[1]}


def main():
    if len(sys.argv) != 6:
        fail("usage: meco_hints.py GOLDEN.v CANDIDATE.v TOP REGISTERS OUT_DIR")
    golden_path, candidate_path, top, table_path, out_dir = sys.argv[1:]

    table = {}
    for number, line in enumerate(open(table_path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{table_path} line {number}: want 'RTL_REGISTER NET'")
        register, net = words
        if net in table:
            fail(f"{table_path} line {number}: net {net} named twice")
        table[net] = register

    golden = flops(read_netlist(golden_path, top))
    candidate_cells = read_netlist(candidate_path, top)
    candidate = flops(candidate_cells)

    # Nets that tie cells drive: an unused spare's inputs rest on them.
    tied = set()
    for master, pins in candidate_cells.values():
        if master.startswith("sg13g2_tie"):
            tied.update(pins.values())

    def golden_register(rtl):
        found = [name for name in golden if name == rtl or name.startswith(rtl + "$")]
        if len(found) != 1:
            fail(f"{len(found)} golden registers for {rtl}: {' '.join(found[:4])}")
        return found[0]

    by_d = {}
    for name, (master, pins) in candidate.items():
        if not SPARE_FLOP.match(name):
            by_d.setdefault(pins["D"], []).append(name)

    pairs = []   # (candidate register, golden register, role)
    used_nets = set()
    for name in sorted(candidate):
        if not SPARE_FLOP.match(name):
            continue
        master, pins = candidate[name]
        if pins["D"] in tied or pins["D"] == "":
            continue
        sources = by_d.get(pins["D"], [])
        if len(sources) > 1:
            fail(f"{name}: D net {pins['D']} feeds {len(sources)} registers")
        if sources:
            source = sources[0]
            if candidate[source][1].get("CLK") is None:
                fail(f"{source} has no clock")
            target = golden_register(source.split("$", 1)[0])
            pairs.append((name, target, f"clone of {source}"))
            pairs.append((source, target, "register"))
            continue
        net = pins.get("Q_N", "")
        if net not in table:
            fail(f"{name} is used (D on {pins['D']}), but its Q_N net {net or 'none'} "
                 f"is neither a register's D net nor in {table_path}")
        used_nets.add(net)
        pairs.append((name, golden_register(table[net]), f"new register {table[net]}"))

    unused = sorted(set(table) - used_nets)
    if unused:
        fail(f"{table_path} names nets that no spare flip-flop's Q_N drives: {' '.join(unused)}")
    if not pairs:
        fail("no used spare flip-flop in the candidate")

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "hints.lec"), "w") as out:
        out.write("# generated-by: tools/meco_hints.py (do not edit)\n")
        golden_words = {}
        for index, (cell, target, role) in enumerate(pairs):
            if target not in golden_words:
                golden_words[target] = f"g{len(golden_words)}"
                out.write(f"word {golden_words[target]} = A:@q:{target}\n")
            out.write(f"# {cell}: {role}\n")
            out.write(f"word c{index} = B:@q:{cell}\n")
            out.write(f"map c{index} = {golden_words[target]}\n")
    for cell, target, role in pairs:
        print(f"meco_hints: {cell} -> {target} ({role})")
    print(f"meco_hints: {len(pairs)} map lines on {len(set(p[1] for p in pairs))} golden registers")


main()
