# ============================================================================
# check_tables.py : every table stays inside its memory region
# ============================================================================

import argparse
import importlib
import sys

from memories import Memories, REGIONS

# stage model and the regions that its tables may use
OWNERS = {
    "mdct": ["mdct"],
    "ltpf": ["ltpf"],
    "sns": ["sns_codebooks", "tns_sns_tables"],
    "tns": ["tns_sns_tables"],
    "rate_loop": ["coder_bits"],
    "coder": ["coder_ctx", "coder_freq", "coder_bits"],
}


class TracedMemories(Memories):
    def __init__(self):
        super().__init__()
        self.writes = []

    def write(self, name, address, value, mask=None):
        self.writes.append((name, address))
        super().write(name, address, value, mask)


def inside(name, address, regions):
    for region in regions:
        memory, first, last = REGIONS[region]
        if memory == name and first <= address <= last:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", action="store_true",
                        help="add an oversized table to show that the check fails")
    options = parser.parse_args()

    failures = 0
    owner_of = {}
    for module_name, regions in OWNERS.items():
        module = importlib.import_module(module_name)
        memory = TracedMemories()
        module.tables(memory)
        if options.plant and module_name == "ltpf":
            memory.write("win", 481, 1)
        if not memory.writes:
            print("FAIL %s writes no table" % module_name)
            failures += 1
        outside = [(name, address) for name, address in memory.writes
                   if not inside(name, address, regions)]
        for name, address in outside[:5]:
            print("FAIL %s writes %s word %d outside %s" % (module_name, name, address, ", ".join(regions)))
        failures += len(outside)
        for word in sorted(set(memory.writes)):
            if word in owner_of and owner_of[word] != module_name:
                print("FAIL %s and %s both write %s word %d" % (owner_of[word], module_name, word[0], word[1]))
                failures += 1
            owner_of[word] = module_name
        print("%-10s %5d words in %s" % (module_name, len(set(memory.writes)), ", ".join(regions)))

    if failures:
        print("TABLES FAIL (%d words outside their regions)" % failures)
        return 1
    print("TABLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
