#!/usr/bin/env python3
"""Moves one component of a DEF in place, by whole microns."""

import argparse
import os
import re
import sys

PLACEMENT = re.compile(r"(\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("name", help="instance name without escapes")
    parser.add_argument("dx", type=float, help="um")
    parser.add_argument("dy", type=float, help="um")
    args = parser.parse_args()

    units = None
    moved = 0
    inside = False
    temporary = args.def_file + ".moving"
    with open(args.def_file) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if words[1].replace("\\", "") == args.name:
                    match = PLACEMENT.search(line)
                    if not match or units is None:
                        sys.exit(f"{args.name} has no placement on its first line")
                    x = int(match.group(2)) + round(args.dx * units)
                    y = int(match.group(4)) + round(args.dy * units)
                    line = line[:match.start()] + f"{match.group(1)}{x}{match.group(3)}{y}{match.group(5)}" + line[match.end():]
                    moved += 1
            target.write(line)
    if moved != 1:
        os.remove(temporary)
        sys.exit(f"{args.name} found {moved} times in {args.def_file}")
    os.replace(temporary, args.def_file)
    print(f"moved {args.name} by ({args.dx}, {args.dy}) um in {args.def_file}")


if __name__ == "__main__":
    main()
