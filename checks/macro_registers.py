#!/usr/bin/env python3
# ============================================================================
# macro_registers.py : macro inputs come from registers without reset
# ============================================================================

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
REGISTER = re.compile(r"sg13g2_s?df\w*")
TIE_HIGH = re.compile(r"sg13g2_tiehi\w*")
MACRO = re.compile(r"RM_IHPSG13_\w+")
CHECKED_PINS = re.compile(r"[AB]_(ADDR|DIN|BM|MEN|WEN|REN)$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def main(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"//.*", "", source)
    body = source[source.index(";") + 1:]

    drivers = {}
    cells = {}
    macro_pins = []
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(pins_text):
            pins[pin] = split_nets(nets)
        cells[name] = (cell, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
        if MACRO.fullmatch(cell):
            for pin, nets in pins.items():
                if CHECKED_PINS.match(pin):
                    macro_pins.extend((name, pin, net) for net in nets)

    if not macro_pins:
        print("FAIL no macro pins found in %s" % path)
        return 1

    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+?)\s*;", body))

    failures = 0
    registers = set()
    for macro, pin, net in macro_pins:
        seen = 0
        while net in assigns and seen < 8:
            net = assigns[net]
            seen += 1
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            continue
        driver = drivers.get(net)
        depth = 0
        while driver is not None and PASS_THROUGH.fullmatch(cells[driver][0]) and depth < 8:
            net = cells[driver][1]["A"][0]
            driver = drivers.get(net)
            depth += 1
        if driver is None:
            print("FAIL %s/%s: net %s has no driver" % (macro, pin, net))
            failures += 1
            continue
        cell, pins = cells[driver]
        if TIE_HIGH.fullmatch(cell) or cell.startswith("sg13g2_tielo"):
            continue
        if not REGISTER.fullmatch(cell):
            print("FAIL %s/%s: driven by %s %s, not a register" % (macro, pin, cell, driver))
            failures += 1
            continue
        reset = pins.get("RESET_B", ["1'b1"])[0]
        reset_driver = drivers.get(reset)
        tied = reset in ("1'b1", "1'h1") or (reset_driver is not None and TIE_HIGH.fullmatch(cells[reset_driver][0]))
        if not tied:
            print("FAIL %s/%s: register %s has an asynchronous reset (%s)" % (macro, pin, driver, reset))
            failures += 1
        registers.add(driver)

    print("%d macro pins, %d registers behind them" % (len(macro_pins), len(registers)))
    if failures:
        print("MACRO REGISTERS FAIL (%d)" % failures)
        return 1
    print("MACRO REGISTERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
