#!/usr/bin/env python3
"""Power of the sign-off's workload run by group, from its instance table and activity."""
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"power breakdown: FAIL: {message}")


def clock_pin_energy(lib_path):
    """Energy (pJ) of one rising and one falling edge at the clock pin of the cell in a Liberty file."""
    text = Path(lib_path).read_text()
    match = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not match:
        fail(f"{lib_path}: no clk pin")
    values = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]*)\"\)", match.group(1))
    if len(values) != 2:
        fail(f"{lib_path}: the clk pin has {len(values)} power tables, not a rise and a fall table")
    energies = {}
    for edge, row in values:
        numbers = {float(value) for value in row.split(",")}
        if len(numbers) != 1:
            fail(f"{lib_path}: the clk pin's {edge} energy depends on the slew")
        energies[edge] = numbers.pop()
    return energies["rise"], energies["fall"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="the sign-off's power folder")
    parser.add_argument("--activity", required=True, help="the sign-off's activity.tcl")
    parser.add_argument("--limits", default="signoff/cinclodes_tsdf.limits.toml")
    parser.add_argument("--total", type=float, help="the sign-off's power_mw, to compare the sum with")
    args = parser.parse_args()
    power = Path(args.power)

    # groups of the sign-off's own run
    groups = {}
    for line in (power / "clocks.log").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups.setdefault(words[2], words[1])
    if not groups:
        fail("clocks.log lists no group")

    # activity: transitions a second and share of time high
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(args.activity).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{args.activity}: no activity")

    with open(args.limits, "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    libs = {path.stem: path for path in power.glob("macro*.lib")}
    energy = {}
    for path in libs.values():
        cell = re.search(r"^cell\((\w+)\)", path.read_text(), re.M)
        if not cell:
            fail(f"{path}: no cell")
        energy[cell.group(1)] = clock_pin_energy(path)

    rows = list(csv.DictReader(open(power / "instances.tsv"), delimiter="\t"))
    if not rows:
        fail("instances.tsv is empty")
    mw = lambda value: float(value) * 1000.0

    table = {}
    leakage = {}
    srams = {}

    def add(group, row):
        entry = table.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += mw(row["internal_w"]) + mw(row["switching_w"])
        entry[2] += mw(row["leakage_w"])
        entry[3] += mw(row["total_w"])

    for row in rows:
        name, cell = row["instance"], row["cell"]
        flavor = {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1], "macro" if cell in energy else "other")
        leakage[flavor] = leakage.get(flavor, 0.0) + mw(row["leakage_w"])
        if cell in energy:
            rise, fall = energy[cell]
            clock = activity.get(f"{name}.clk")
            enable = activity.get(f"{name}.ce_in")
            if clock is None or enable is None:
                fail(f"no activity for {name}.clk or {name}.ce_in")
            # half the clock pin's transitions rise
            pin_mw = (rise + fall) * clock[0] / 2 * 1e-12 * 1000.0
            kind = srams.setdefault(cell, {"count": 0, "clock": 0.0, "access": 0.0, "leakage": 0.0, "busy": [],
                                          "adder": float(adders.get(cell, 0.0))})
            kind["count"] += 1
            kind["clock"] += pin_mw
            kind["access"] += mw(row["internal_w"]) + mw(row["switching_w"]) - pin_mw
            kind["leakage"] += mw(row["leakage_w"])
            kind["busy"].append((name, enable[1], clock[0]))
            continue
        if re.fullmatch(r"hold\d+", name):
            add("hold buffers", row)
        elif groups.get(name) == "clock":
            add("clock gates" if cell.startswith("ICG") else "clock buffers", row)
        elif groups.get(name) == "sequential":
            add("registers", row)
        elif re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            add("fill and taps", row)
        else:
            add("logic", row)

    total = sum(mw(row["total_w"]) for row in rows)
    adder_total = sum(kind["adder"] * kind["count"] for kind in srams.values())
    print(f"power of the workload by group (mW), from {power}")
    print(f"{'group':<28}{'count':>7}{'dynamic':>10}{'leakage':>10}{'total':>10}")
    for cell, kind in sorted(srams.items()):
        print(f"{cell + ' clock pin':<28}{kind['count']:>7}{kind['clock']:>10.2f}{'':>10}{kind['clock']:>10.2f}")
        print(f"{cell + ' access':<28}{'':>7}{kind['access']:>10.2f}{kind['leakage']:>10.2f}"
              f"{kind['access'] + kind['leakage']:>10.2f}")
    for group, (count, dynamic, leak, value) in sorted(table.items(), key=lambda item: -item[1][3]):
        print(f"{group:<28}{count:>7}{dynamic:>10.2f}{leak:>10.2f}{value:>10.2f}")
    print(f"{'sum of the instances':<28}{len(rows):>7}{'':>20}{total:>10.2f}")
    print(f"{'macro estimates (limits)':<28}{'':>27}{adder_total:>10.2f}")
    print(f"{'total':<28}{'':>27}{total + adder_total:>10.2f}")
    if args.total is not None:
        if abs(total + adder_total - args.total) > 0.05:
            fail(f"the groups add up to {total + adder_total:.2f} mW, and the sign-off gives {args.total:.2f}")
        print(f"the sign-off's power_mw is {args.total:.2f}")

    print("\nleakage by threshold (mW): " + ", ".join(f"{flavor} {value:.3f}" for flavor, value in sorted(leakage.items())))

    # The enables' shares count every cycle of the core clock, and the lane SRAMs' pins see fewer edges already,
    # behind their lane's gate. A clock gated by the enable gives one edge pair in each enabled cycle.
    core = activity.get("clk")
    if core is None:
        fail("no activity for the clk port")
    print("\nSRAM clock pins: share of cycles enabled, clock pin power now, and with a clock gated by the enable")
    print(f"{'instance':<34}{'enabled':>9}{'now':>9}{'gated':>9}")
    gated_total = 0.0
    for cell, kind in sorted(srams.items()):
        rise, fall = energy[cell]
        for name, busy, toggles in kind["busy"]:
            pin_mw = (rise + fall) * toggles / 2 * 1e-12 * 1000.0
            gated_mw = (rise + fall) * core[0] / 2 * busy * 1e-12 * 1000.0
            gated_total += gated_mw
            print(f"{name:<34}{busy:>9.3f}{pin_mw:>9.3f}{gated_mw:>9.3f}")
    clock_total = sum(kind["clock"] for kind in srams.values())
    print(f"{'all':<34}{'':>9}{clock_total:>9.2f}{gated_total:>9.2f}")


if __name__ == "__main__":
    main()
