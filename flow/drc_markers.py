#!/usr/bin/env python3
# ============================================================================
# drc_markers.py : marker count by rule in KLayout report databases
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def count_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"drc_markers: cannot read {path}: {error}")
    if root.tag != "report-database":
        sys.exit(f"drc_markers: {path} is not a report database")
    counts = Counter()
    for category in root.iter("categories"):
        for item in category.findall("category"):
            counts.setdefault(item.findtext("name"), 0)
    items = root.find("items")
    if items is None:
        sys.exit(f"drc_markers: {path} has no items section")
    for item in items.findall("item"):
        counts[item.findtext("category").strip("'")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Counts DRC markers by rule.")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    total = Counter()
    for path in args.reports:
        total.update(count_markers(path))
    for rule, count in sorted(total.items()):
        if count:
            print(f"{rule:24s} {count:8d}")
    print(f"drc_markers: {sum(total.values())} markers in {len(args.reports)} reports")


if __name__ == "__main__":
    main()
