#!/usr/bin/env python3
"""Path classes of the worst setup ends, from the path list of scripts/path_classes.tcl.

Groups the worst ENDS setup ends by the end's unit and by the class of start and end register (lane and bit
indices folded), and gives for each group its count, worst slack, logic depth, the shares of cell and wire delay
in the data arrival, and the SLVT share of the cells on its paths. Fails on an unparsed line or an empty list.
"""
import argparse
import re
import sys
from collections import OrderedDict, defaultdict


def fail(message):
    print(f"path classes: FAIL: {message}")
    sys.exit(1)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def fold(name):
    """A register's or port's name with lane and bit indices folded and the cell suffix dropped."""
    name = re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit_of(pin, cell):
    if cell == "port":
        return "port"
    parts = re.split(r"[./]", instance_of(pin))
    if parts[0].startswith("g_lane["):
        return "lane " + (parts[2] if len(parts) > 3 else "top")
    return parts[0] if len(parts) > 1 else "top"


def read(path):
    paths = OrderedDict()
    budgets = OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, not 7")
            key, slack, start, end, pin, cell, arrival = fields
            if slack == "none":
                budgets[key] = None
                continue
            try:
                slack = float(slack)
                arrival = float(arrival)
            except ValueError:
                fail(f"{path}:{number}: a slack or arrival is no number")
            target = paths if key.isdigit() else budgets
            entry = target.setdefault(key, {"slack": slack, "start": start, "end": end, "points": []})
            entry["points"].append((pin, cell, arrival))
    if not paths:
        fail(f"{path} lists no path")
    return list(paths.values()), budgets


def measure(path):
    points = path["points"]
    start_pin, start_cell, start_arrival = points[0]
    end_pin, end_cell, end_arrival = points[-1]
    cell_delay = start_arrival if start_cell != "port" else 0.0
    wire_delay = 0.0
    depth = 0
    cells = {}
    for (pin_a, cell_a, time_a), (pin_b, cell_b, time_b) in zip(points, points[1:]):
        step = time_b - time_a
        if cell_a != "port" and cell_b != "port" and instance_of(pin_a) == instance_of(pin_b):
            cell_delay += step
            depth += 1
            cells[instance_of(pin_a)] = cell_a
        else:
            wire_delay += step
    data = max(end_arrival - (0.0 if start_cell != "port" else start_arrival), 1e-9)
    slvt = sum(1 for cell in cells.values() if cell.endswith("_SL"))
    return {
        "slack": path["slack"],
        "unit": unit_of(end_pin, end_cell),
        "class": (fold(start_pin if start_cell == "port" else instance_of(start_pin)),
                  fold(end_pin if end_cell == "port" else instance_of(end_pin))),
        "depth": depth,
        "cell": cell_delay,
        "wire": wire_delay,
        "data": data,
        "cells": len(cells),
        "slvt": slvt,
    }


def summary(rows):
    cell = sum(r["cell"] for r in rows)
    wire = sum(r["wire"] for r in rows)
    cells = sum(r["cells"] for r in rows)
    return (len(rows), min(r["slack"] for r in rows), max(r["depth"] for r in rows),
            sum(r["depth"] for r in rows) / len(rows), 100 * cell / (cell + wire), 100 * wire / (cell + wire),
            100 * sum(r["slvt"] for r in rows) / max(cells, 1))


def table(title, groups, limit):
    header = f"| {title} | ends | worst slack (ps) | depth max | depth mean | cell % | wire % | SLVT % |"
    lines = [header, "|" + "---|" * 8]
    ordered = sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1]))
    for name, rows in ordered[:limit]:
        count, worst, depth_max, depth_mean, cell, wire, slvt = summary(rows)
        lines.append(f"| {name} | {count} | {worst:.1f} | {depth_max} | {depth_mean:.1f} | {cell:.0f} | {wire:.0f} | {slvt:.0f} |")
    if len(ordered) > limit:
        rest = [r for _, rows in ordered[limit:] for r in rows]
        lines.append(f"| {len(ordered) - limit} further classes | {len(rest)} | {min(r['slack'] for r in rest):.1f} | | | | | |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="path list of scripts/path_classes.tcl")
    parser.add_argument("--ends", type=int, default=1000, help="worst ends kept")
    parser.add_argument("--classes", type=int, default=25, help="start-and-end classes listed")
    args = parser.parse_args()
    paths, budgets = read(args.paths)
    rows = sorted((measure(p) for p in paths), key=lambda r: r["slack"])[:args.ends]
    failing = sum(1 for r in rows if r["slack"] < 0)
    print(f"path classes: worst {len(rows)} setup ends, {failing} of them failing, worst {rows[0]['slack']:.1f} ps, "
          f"the {len(rows)}th {rows[-1]['slack']:.1f} ps")
    by_unit = defaultdict(list)
    by_class = defaultdict(list)
    for r in rows:
        by_unit[r["unit"]].append(r)
        by_class[" -> ".join(r["class"])].append(r)
    print()
    print(table("end unit", by_unit, 100))
    print()
    print(table("start -> end", by_class, args.classes))
    print()
    print("| loop or port | slack (ps) | launch (ps) | arrival (ps) | after launch (ps) | depth | start | end |")
    print("|" + "---|" * 8)
    for key, path in budgets.items():
        if path is None:
            print(f"| {key} | no path | | | | | | |")
            continue
        row = measure(path)
        launch = path["points"][0][2]
        arrival = path["points"][-1][2]
        print(f"| {key} | {path['slack']:.1f} | {launch:.1f} | {arrival:.1f} | {arrival - launch:.1f} | {row['depth']} | "
              f"{path['start']} | {path['end']} |")
    total = summary(rows)
    print()
    print(f"all {total[0]} ends: depth max {total[2]}, mean {total[3]:.1f}, cell {total[4]:.0f}%, wire {total[5]:.0f}%, "
          f"SLVT {total[6]:.0f}% of the cells on the paths")


if __name__ == "__main__":
    main()
