#!/usr/bin/env python3
"""Spare cell mix from the cell usage of the control modules, in a synthesis that keeps every module."""
import argparse
import re
import sys

# control logic of each unit that a late fix would touch; arithmetic modules are left out
UNITS = {
    "lane": ["tsdf_lane", "tsdf_lane_schedule", "tsdf_lane_stepper", "tsdf_lane_ztest"],
    "dispatcher": ["tsdf_dispatch", "tsdf_dispatch_track*", "tsdf_dispatch_probe"],
    "merge": ["tsdf_merge"],
    "transform": ["tsdf_transform"],
    "APB": ["tsdf_apb_regs"],
}

# spare type of each cell function, first match wins
CLASSES = [
    ("DFF", r"^(DFF|SDF)"),
    ("XOR2", r"^(XOR|XNOR|MAJ|FA|HA)"),
    ("AOI21", r"^(AOI|AO\d)"),
    ("OAI21", r"^(OAI|OA\d)"),
    ("NAND2", r"^(NAND|AND)"),
    ("NOR2", r"^(NOR|OR)"),
    ("INV", r"^INV"),
    ("BUF", r"^BUF"),
]
SKIPPED = r"^(ICG|TIE|fakeram)"


def read_usage(path):
    usage = {}
    module = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (\S+) ===$", line)
            if header:
                module = header.group(1)
                usage[module] = {}
                continue
            row = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\w+|fakeram\S*)\s*$", line)
            if row and module:
                usage[module][row.group(2)] = usage[module].get(row.group(2), 0) + int(row.group(1))
    return usage


def classify(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(SKIPPED, base):
        return None
    for name, pattern in CLASSES:
        if re.match(pattern, base):
            return name
    raise ValueError(f"no spare type for {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modules", required=True, help="cell usage by module")
    parser.add_argument("--group", type=int, default=12, help="logic spares in a group")
    args = parser.parse_args()

    try:
        usage = read_usage(args.modules)
    except OSError as error:
        print(f"spare mix: FAIL, {error}")
        return 1
    totals = {name: 0 for name, _ in CLASSES}
    print("unit         " + " ".join(f"{name:>6}" for name, _ in CLASSES))
    for unit, patterns in UNITS.items():
        counts = {name: 0 for name, _ in CLASSES}
        modules = [module for module in usage if any(re.fullmatch(pattern.replace("*", ".*").replace("$", r"\$"), module)
                                                     for pattern in patterns)]
        if not modules:
            print(f"spare mix: FAIL, no module of the {unit} in {args.modules}")
            return 1
        for module in modules:
            for cell, count in usage[module].items():
                kind = classify(cell)
                if kind:
                    counts[kind] += count
                    totals[kind] += count
        print(f"{unit:<12} " + " ".join(f"{counts[name]:>6}" for name, _ in CLASSES))
    whole = sum(totals.values())
    print(f"{'share %':<12} " + " ".join(f"{100 * totals[name] / whole:>6.1f}" for name, _ in CLASSES))

    # one of each type, the rest by largest remainder of the shares
    mix = {name: 1 for name in totals}
    left = args.group - len(mix)
    if left < 0:
        print(f"spare mix: FAIL, a group of {args.group} can't hold one of each of {len(mix)} types")
        return 1
    exact = {name: left * totals[name] / whole for name in totals}
    for name in exact:
        mix[name] += int(exact[name])
    order = sorted(exact, key=lambda name: exact[name] - int(exact[name]), reverse=True)
    for name in order[: args.group - sum(mix.values())]:
        mix[name] += 1
    print(f"{'group':<12} " + " ".join(f"{mix[name]:>6}" for name, _ in CLASSES))
    print("spare mix: " + " ".join(f"{name}={mix[name]}" for name, _ in CLASSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
