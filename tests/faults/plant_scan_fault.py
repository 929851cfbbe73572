#!/usr/bin/env python3
"""Copy a netlist with one scan fault planted in it, and its chain list beside the copy.

link:   the SI of one flop takes its predecessor's scan input, so the predecessor drops out of its chain. The
        first spare flip-flop of the chain list is the one skipped, or the middle flop of chain 0.
enable: every flop of that chain has SE tied high, so that a capture loads SI instead of D.
"""

import argparse
import pathlib
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
SPARE_FLOP = re.compile(r"^spare_\w+_\d\d_dff_\d+$")


def pin(body, name):
    return re.search(r"\." + name + r"\(([^()]*)\)", body)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--fault", choices=("link", "enable"), required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    chains = []
    for line in args.chains.read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line and not line.startswith("#"):
            chains[-1].append(line.strip())
    found = [(chain, index) for chain in chains for index in range(len(chain) - 1) if SPARE_FLOP.match(chain[index])]
    chain, index = found[0] if found else (chains[0], len(chains[0]) // 2)

    text = args.netlist.read_text()
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        cells[name[1:].rstrip() if name.startswith("\\") else name] = match
    changes = {}
    if args.fault == "link":
        skipped, after = chain[index], chain[index + 1]
        scan_in = pin(cells[skipped].group(3), "SI") if skipped in cells else None
        own = pin(cells[after].group(3), "SI") if after in cells else None
        if not scan_in or not own:
            print(f"plant scan fault: {skipped} or {after} has no SI net in {args.netlist}")
            return 1
        changes[after] = [(own.group(0), f".SI({scan_in.group(1)})")]
        summary = f"{after}/SI takes {scan_in.group(1).strip()}, so {skipped} is skipped"
    else:
        for flop in chain:
            enable = pin(cells[flop].group(3), "SE") if flop in cells else None
            if not enable:
                print(f"plant scan fault: {flop} has no SE net in {args.netlist}")
                return 1
            changes[flop] = [(enable.group(0), ".SE(1'b1)")]
        summary = f"SE of the {len(chain)} flops of the chain of {chain[index]} tied high"

    pieces = []
    position = 0
    for name in sorted(changes, key=lambda name: cells[name].start(3)):
        match = cells[name]
        body = match.group(3)
        for old, new in changes[name]:
            body = body.replace(old, new)
        pieces += [text[position:match.start(3)], body]
        position = match.end(3)
    pieces.append(text[position:])
    args.out.write_text("".join(pieces))
    shutil.copyfile(args.chains, args.out.with_name(args.out.stem + "_chains.txt"))
    print(f"plant scan fault: {summary}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
