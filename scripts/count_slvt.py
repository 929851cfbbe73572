#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF; fails above the limit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(?:-\s+\S+\s+)?(\w+_ASAP7_75t_(L|SL|R))\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    flavors = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                flavors[match.group(2)] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share that passes")
    args = parser.parse_args()
    failed = False
    for path in args.files:
        flavors = count(path)
        total = sum(flavors.values())
        if total == 0:
            print(f"{path}: no standard cells found")
            failed = True
            continue
        share = flavors["SL"] / total
        verdict = "FAIL" if share > args.limit else "PASS"
        failed |= share > args.limit
        print(f"{path}: {total} cells, LVT {flavors['L']}, SLVT {flavors['SL']}, RVT {flavors['R']}, SLVT share {share:.1%} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
