# ============================================================================
# eq_ports.py : netlist copy without the scan outputs
# ============================================================================

import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
ports = sys.argv[4:]

text = open(source).read()

# port list of the top module
header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"eq_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"eq_ports: {source} has no port {' '.join(missing)}")
body_start = header.end()
body = text[body_start:]

# The removed outputs stay as inner nets, since cells still drive them.
for port in ports:
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"eq_ports: no output declaration of {port} in {source}")

with open(target, "w") as out:
    out.write(text[:header.start()])
    out.write(f"module {top}(" + ", ".join(kept) + ");")
    out.write(body)
