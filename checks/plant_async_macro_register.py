#!/usr/bin/env python3
# ============================================================================
# plant_async_macro_register.py : bad netlist for the macro register check
# ============================================================================

import re
import sys

source = open(sys.argv[1]).read()
match = re.search(r"\.Q\(\\u_\w+\.req_addr\[\d+\] \)", source)
if match is None:
    sys.exit("no macro address register found in %s" % sys.argv[1])
start = source.index("RESET_B(", match.end())
end = source.index(")", start)
open(sys.argv[2], "w").write(source[:start] + "RESET_B(core_rst_n" + source[end:])
