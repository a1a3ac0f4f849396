#!/usr/bin/env python3
# ============================================================================
# corner_spef.py : parasitics of one corner from the nominal extraction
# ============================================================================

import argparse
import re
import sys

# Sign-off times the slow corner on maximum and the fast corner on minimum
# wire capacitance, 12 % either side of the one extraction. The factor goes
# into the capacitance unit of the header, as in sign-off's own files.
FACTORS = {"slow": 1.12, "typical": 1.00, "fast": 0.88}


def main():
    parser = argparse.ArgumentParser(description="Writes the SPEF of one corner.")
    parser.add_argument("spef")
    parser.add_argument("corner", choices=sorted(FACTORS))
    parser.add_argument("output")
    args = parser.parse_args()

    done = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if not done:
                match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$", line)
                if match:
                    scaled = float(match.group(1)) * FACTORS[args.corner]
                    line = f"*C_UNIT {scaled:g} {match.group(2)}\n"
                    done = True
                elif line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                    sys.exit(f"corner_spef: no *C_UNIT line in the header of {args.spef}")
            target.write(line)
    if not done:
        sys.exit(f"corner_spef: no *C_UNIT line in {args.spef}")


if __name__ == "__main__":
    main()
