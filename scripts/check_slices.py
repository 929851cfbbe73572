#!/usr/bin/env python3
"""Register slices of a layout against the slice map."""

import argparse
import re
import sys
from collections import Counter

LANE = re.compile(r"^g_lane\[(\d+)\]\.(.+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+(\d+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
# mirror in x and in y of each block orientation, under both naming schemes
ORIENTS = {"R0": (False, False), "N": (False, False), "MY": (True, False), "FN": (True, False),
           "MX": (False, True), "FS": (False, True), "R180": (True, True), "S": (True, True)}
LIMIT = 1e-6
SHOWN = 10


def fail(message):
    print(f"slices: FAIL, {message}")
    sys.exit(1)


def read_map(path):
    entries = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path} line {number} is not 'instance x y orientation'")
            name, x, y, orient = fields
            if name in entries:
                fail(f"{path} lists {name} twice")
            try:
                entries[name] = (float(x), float(y), orient)
            except ValueError:
                fail(f"{path} line {number} has a coordinate that is not a number")
    if not entries:
        fail(f"{path} maps no register")
    return entries


def read_def(path):
    units = None
    rows = []
    components = {}
    statement = []
    inside = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    match = ROW.match(stripped)
                    if match:
                        rows.append(tuple(int(value) for value in match.groups()))
                elif stripped.startswith("COMPONENTS "):
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            match = COMPONENT.match(" ".join(statement))
            statement = []
            if not match:
                continue
            place = PLACEMENT.search(match.group(3))
            name = match.group(1).replace("\\", "")
            components[name] = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1),
                                match.group(2)) if place else None
    if units is None or not rows or not components:
        fail(f"{path} has no units, rows or components")
    return units, rows, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                match = MACRO.match(stripped)
                if match:
                    macro = match.group(1)
                    continue
                match = SIZE.match(stripped)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def block_components(components, prefix, layout):
    if not prefix:
        return components
    prefix = prefix.replace("\\", "")
    inside = {name[len(prefix):]: place for name, place in components.items() if name.startswith(prefix)}
    if not inside:
        fail(f"no component of {layout} has the prefix {prefix}")
    return inside


def by_lane(entries):
    lanes = {}
    for name, place in entries.items():
        match = LANE.match(name)
        if not match:
            fail(f"{name} belongs to no lane")
        lanes.setdefault(int(match.group(1)), {})[match.group(2)] = place
    return lanes


def check_translation(lanes):
    problems = []
    first = lanes.get(0)
    if first is None:
        fail("the map has no lane 0")
    offsets = {}
    for lane in sorted(lanes):
        if lane == 0:
            continue
        own = lanes[lane]
        missing = sorted(set(first) - set(own))
        extra = sorted(set(own) - set(first))
        if missing or extra:
            problems.append(f"lane {lane} maps {len(missing)} fewer and {len(extra)} other registers than lane 0"
                            f" ({', '.join((missing + extra)[:3])})")
            continue
        shifts = Counter((round(own[key][0] - first[key][0], 3), round(own[key][1] - first[key][1], 3)) for key in first)
        offset = shifts.most_common(1)[0][0]
        offsets[lane] = offset
        for key in sorted(first):
            dx = own[key][0] - first[key][0]
            dy = own[key][1] - first[key][1]
            if abs(dx - offset[0]) > 5e-4 or abs(dy - offset[1]) > 5e-4 or own[key][2] != first[key][2]:
                problems.append(f"g_lane[{lane}].{key} is not at lane 0's place moved by"
                                f" ({offset[0]:.3f}, {offset[1]:.3f}) um")
    return offsets, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="slice map: instance, x, y, orientation")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--rows", type=int, default=1, help="allowed displacement in rows")
    parser.add_argument("--sites", type=int, default=2, help="allowed displacement in sites")
    parser.add_argument("--prefix", default="", help="hierarchical prefix of the block's instances, such as u_tsdf/")
    parser.add_argument("--origin", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="lower left corner of the placed block in um")
    parser.add_argument("--orient", default="R0", choices=ORIENTS, help="orientation of the placed block")
    parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="block size in um, needed for a mirrored block")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF with the register sizes, needed for a mirrored block")
    args = parser.parse_args()
    if args.rows < 1 or args.sites < 1:
        fail("the allowed displacement must be at least one row and one site")
    mirror_x, mirror_y = ORIENTS[args.orient]
    if (mirror_x or mirror_y) and (not args.size or not args.lef):
        fail(f"a block placed {args.orient} needs --size and --lef")

    entries = read_map(args.map)
    units, rows, all_components = read_def(args.layout)
    components = block_components(all_components, args.prefix, args.layout)
    sizes = read_sizes(args.lef)
    steps = [row[2] for row in rows if row[2] > 0]
    if not steps or len({row[1] for row in rows}) < 2:
        fail(f"{args.layout} has too few rows to give the site and row sizes")
    site = min(steps) / units
    row_ys = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:])) / units
    reach_x = args.sites * site
    reach_y = args.rows * row_height

    # lanes of the map and of the layout
    lanes = by_lane(entries)
    offsets, lane_problems = check_translation(lanes)
    layout_lanes = {int(match.group(1)) for match in map(LANE.match, components) if match}
    for lane in sorted(layout_lanes - set(lanes)):
        lane_problems.append(f"lane {lane} of the layout has no map")

    # places
    offenders = []
    missing = []
    moved = 0
    fixed = 0
    worst_x = 0.0
    worst_y = 0.0
    for name, (x, y, _) in sorted(entries.items()):
        component = components.get(name)
        if component is None:
            missing.append(name)
            continue

        # map place in the layout's frame
        # A mirrored cell has its lower left corner at the far side of its old box, hence the cell size.
        if mirror_x or mirror_y:
            if component[4] not in sizes:
                fail(f"no LEF gives the size of {component[4]}")
            width, height = sizes[component[4]]
            x = args.size[0] - x - width if mirror_x else x
            y = args.size[1] - y - height if mirror_y else y
        x += args.origin[0]
        y += args.origin[1]

        dx = abs(component[0] / units - x)
        dy = abs(component[1] / units - y)
        worst_x = max(worst_x, dx)
        worst_y = max(worst_y, dy)
        moved += dx > LIMIT or dy > LIMIT
        fixed += component[3] == "FIXED"
        if dx > reach_x + LIMIT or dy > reach_y + LIMIT:
            offenders.append((max(dx / reach_x, dy / reach_y), name, dx, dy))
    problems = list(lane_problems)
    for name in missing[:SHOWN]:
        problems.append(f"{name} is not placed in the layout")
    if len(missing) > SHOWN:
        problems.append(f"{len(missing) - SHOWN} more registers are not placed in the layout")
    offenders.sort(reverse=True)
    for _, name, dx, dy in offenders[:SHOWN]:
        problems.append(f"{name} is {dx:.3f} um across and {dy:.3f} um up or down from its map place")
    if len(offenders) > SHOWN:
        problems.append(f"{len(offenders) - SHOWN} more registers are out of reach")

    # report
    shifts = ", ".join(f"lane {lane} ({dx:.3f}, {dy:.3f}) um" for lane, (dx, dy) in sorted(offsets.items()))
    if args.prefix or args.orient not in ("R0", "N") or any(args.origin):
        print(f"slices: block {args.prefix or '(no prefix)'} placed {args.orient} at ({args.origin[0]:.3f}, "
              f"{args.origin[1]:.3f}) um, {len(components)} of {len(all_components)} components of {args.layout}")
    print(f"slices: {len(entries)} registers in {len(lanes)} lanes of {args.layout}, "
          f"{len(entries) // max(len(lanes), 1)} a lane, {fixed} fixed, {moved} moved")
    print(f"slices: lane offsets from lane 0: {shifts or 'none'}")
    print(f"slices: largest displacement {worst_x:.3f} um across and {worst_y:.3f} um up or down, "
          f"allowed {reach_x:.3f} and {reach_y:.3f}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"out of reach {len(offenders)}, missing {len(missing)}, problems of the lane maps {len(lane_problems)}")
    print("slices: PASS")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
