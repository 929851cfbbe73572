#!/usr/bin/env python3
"""Moves every shape of one pin of an abstract LEF along x, in place, by whole microns."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_file")
    parser.add_argument("pin")
    parser.add_argument("dx", type=float, help="um")
    args = parser.parse_args()

    text = open(args.lef_file).read()
    pattern = re.compile(rf"^(\s*PIN {re.escape(args.pin)}\n)(.*?)(^\s*END {re.escape(args.pin)}\s*$)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{args.lef_file} has no pin {args.pin}")

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x0 + args.dx:g} {y0:g} {x1 + args.dx:g} {y1:g}"

    body, count = re.subn(r"(RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)", shift, match.group(2))
    if not count:
        sys.exit(f"pin {args.pin} has no RECT")
    temporary = args.lef_file + ".moving"
    with open(temporary, "w") as target:
        target.write(text[:match.start(2)] + body + text[match.end(2):])
    os.replace(temporary, args.lef_file)
    print(f"moved {count} shapes of {args.pin} by {args.dx} um")


if __name__ == "__main__":
    main()
