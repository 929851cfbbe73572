#!/usr/bin/env python3
"""Spare cells of a routed layout: mix, places, free or used, and reach from the logic."""

import argparse
import math
import os
import re
import sys
import time

UNITS = ("lane0", "lane1", "lane2", "lane3", "dispatch", "transform", "merge", "apb", "frame")
SPARE = re.compile(r"^spare_(" + "|".join(UNITS) + r")_(\d\d)_(?:([a-z0-9]+)_(\d+)|(tie))$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PITCH = re.compile(r"lane pitch\s+([\d.]+)\s*um")
MIX = re.compile(r"^\s*set\s+spare_mix\s+\{([^}]*)\}", re.M)
TIE = re.compile(r"^\s*set\s+spare_tie\s+(\S+)\s*$", re.M)
LIBRARY = "_ASAP7_75t_L"
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")
SRAM_LEFS = ("fakeram7_2048x39.lef", "fakeram_256x64.lef")
WAYS = ("u_dispatch.u_way0.u_ram", "u_dispatch.u_way1.u_ram")
LANE_SRAM = "g_lane[{}].u_lane.u_buf_a.u_ram"
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
SHOWN = 10


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# settings
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(str(error))
    mixes = MIX.findall(text)
    ties = TIE.findall(text)
    if len(mixes) != 1 or len(ties) != 1:
        raise Failure(f"{path} sets spare_mix {len(mixes)} times and spare_tie {len(ties)} times, not once each")
    words = mixes[0].split()
    if not words or len(words) % 3:
        raise Failure(f"spare_mix of {path} is not a list of type, cell and count")
    mix = {}
    for kind, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or int(count) < 1 or kind.lower() in mix:
            raise Failure(f"spare_mix of {path} has a bad entry {kind} {cell} {count}")
        mix[kind.lower()] = (cell + LIBRARY, int(count))
    return mix, ties[0] + LIBRARY


# cell sizes and pins
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(str(error))
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1].rstrip(";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macros.get(words[1]) is macro:
                    macro = None
    return macros


# layout
def read_def(path, watched):
    units = None
    counts = {}
    components = {}
    nets = {}
    connected = {}
    net_members = {}
    section = None
    statement = []
    net_name = None
    net_pins = False
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    seen.add(section)
                    counts[section] = int(words[1])
                continue
            if stripped == "END " + section:
                seen.add("END " + section)
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = COMPONENT.match(text)
                if not match:
                    raise Failure(f"{path} line {number}: component not understood: {text[:80]}")
                place = PLACEMENT.search(match.group(3))
                name = plain(match.group(1))
                components[name] = (match.group(2), place.group(1), int(place.group(2)), int(place.group(3)),
                                    place.group(4)) if place else (match.group(2), None, None, None, None)
                continue

            # nets: pins only, up to the first option of each net
            if stripped.startswith("- "):
                net_name = plain(stripped.split()[1])
                nets[net_name] = None
                net_pins = True
            if net_pins:
                text = stripped
                cut = text.find("+")
                if cut >= 0:
                    text = text[:cut]
                    net_pins = False
                if stripped.endswith(";"):
                    text = text.rstrip(";")
                    net_pins = False
                if watched in text or net_name.startswith(watched):
                    rest = NET_PIN.sub(" ", text).split()
                    if rest and (len(rest) != 2 or rest[0] != "-"):
                        raise Failure(f"{path} line {number}: pins of net {net_name} not understood: {text[:80]}")
                    for inst, pin in NET_PIN.findall(text):
                        inst = plain(inst)
                        if inst.startswith(watched):
                            connected[(inst, pin)] = net_name
                        if net_name.startswith(watched):
                            net_members.setdefault(net_name, []).append(inst)
    for name in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS"):
        if name not in seen:
            raise Failure(f"{path} has no {name} line")
    if units is None:
        raise Failure(f"{path} has no UNITS line")
    if len(components) != counts["COMPONENTS"]:
        raise Failure(f"{path} states {counts['COMPONENTS']} components and holds {len(components)}")
    if len(nets) != counts["NETS"]:
        raise Failure(f"{path} states {counts['NETS']} nets and holds {len(nets)}")
    return units, components, nets, connected, net_members


# slice map
def read_slices(path):
    pitch = None
    registers = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped.startswith("#"):
                match = PITCH.search(stripped)
                if match:
                    pitch = float(match.group(1))
                continue
            if not stripped:
                continue
            fields = stripped.split()
            try:
                if len(fields) != 4:
                    raise ValueError
                registers.append((fields[0], float(fields[1]), float(fields[2])))
            except ValueError:
                raise Failure(f"{path} line {number} is not 'instance x y orientation'")
    if pitch is None:
        raise Failure(f"{path} has no header line with the lane pitch")
    if not registers:
        raise Failure(f"{path} maps no register")
    return pitch, registers


def box_of(component, macros, units):
    master, status, x, y, orient = component
    if status is None:
        return None
    if master not in macros or macros[master]["size"] is None:
        raise Failure(f"no LEF gives the size of {master}")
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    left = x / units
    bottom = y / units
    return (left, bottom, left + width, bottom + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


# nearest spare of one type to every logic cell, on a grid of buckets
def largest_distance(points, spares):
    low_x = min(x for x, _, _ in spares)
    low_y = min(y for _, y, _ in spares)
    high_x = max(x for x, _, _ in spares)
    high_y = max(y for _, y, _ in spares)
    size = max(1.0, math.sqrt(max(high_x - low_x, 1.0) * max(high_y - low_y, 1.0) / len(spares)))
    buckets = {}
    for spare in spares:
        key = (int((spare[0] - low_x) // size), int((spare[1] - low_y) // size))
        buckets.setdefault(key, []).append(spare)
    columns = int((high_x - low_x) // size) + 1
    rows = int((high_y - low_y) // size) + 1
    worst = (-1.0, None, None)
    for point in points:
        px, py = point[0], point[1]
        column = min(max(int((px - low_x) // size), 0), columns - 1)
        row = min(max(int((py - low_y) // size), 0), rows - 1)
        best = math.inf
        nearest = None
        ring = 0
        while True:
            for bucket_x in range(column - ring, column + ring + 1):
                edge = bucket_x in (column - ring, column + ring)
                for bucket_y in range(row - ring, row + ring + 1):
                    if not edge and bucket_y not in (row - ring, row + ring):
                        continue
                    for spare in buckets.get((bucket_x, bucket_y), ()):
                        distance = (spare[0] - px) ** 2 + (spare[1] - py) ** 2
                        if distance < best:
                            best = distance
                            nearest = spare
            # Every bucket beyond this ring is at least ring * size away, also from a point off the grid.
            if nearest is not None and math.sqrt(best) <= ring * size or ring > columns + rows:
                break
            ring += 1
        distance = math.sqrt(best)
        if distance > worst[0]:
            worst = (distance, point, nearest)
    return worst


def report(args):
    problems = []
    started = time.monotonic()

    mix, tie_master = read_settings(args.settings)
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(lef_folder, name) for name in CELL_LEFS + SRAM_LEFS]
    macros = read_lefs(lefs)
    pitch, registers = read_slices(args.slices)
    units, components, nets, connected, net_members = read_def(args.def_file, "spare_")

    # spares by group
    groups = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise Failure(f"spare name not understood: {name}")
        unit, number, kind, index, tie = match.groups()
        kind = "tie" if tie else kind
        if kind != "tie" and kind not in mix:
            problems.append(f"{name} is of type {kind}, which spare_mix lacks")
            continue
        groups.setdefault((unit, number), {})[(kind, int(index) if index else 0)] = (name, component)
    if not groups:
        raise Failure(f"{args.def_file} holds no spare cell")
    spares = {name: component for cells in groups.values() for name, component in cells.values()}

    # mix of every group
    for (unit, number), cells in sorted(groups.items()):
        group = f"spare_{unit}_{number}"
        wanted = {(kind, index): master for kind, (master, count) in mix.items() for index in range(count)}
        wanted[("tie", 0)] = tie_master
        missing = [f"{kind}_{index}" if kind != "tie" else "tie" for kind, index in sorted(set(wanted) - set(cells))]
        extra = [cells[key][0] for key in sorted(set(cells) - set(wanted))]
        if missing:
            problems.append(f"{group} lacks {', '.join(missing)}")
        if extra:
            problems.append(f"{group} has cells beyond spare_mix: {', '.join(extra)}")
        for key in sorted(set(cells) & set(wanted)):
            name, component = cells[key]
            if component[0] != wanted[key]:
                problems.append(f"{name} is a {component[0]}, not a {wanted[key]}")
            if component[1] != "FIXED":
                problems.append(f"{name} is {component[1] or 'UNPLACED'}, not FIXED")
    for unit in UNITS:
        numbers = sorted(int(number) for group_unit, number in groups if group_unit == unit)
        if not numbers:
            problems.append(f"{unit} has no spare group")
        elif numbers != list(range(len(numbers))):
            gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
            problems.append(f"{unit} lacks spare group {', '.join(f'{number:02d}' for number in gaps)}")

    # lanes against lane 0
    step = round(pitch * units)
    sram_pitch = None
    first_sram = components.get(LANE_SRAM.format(0))
    second_sram = components.get(LANE_SRAM.format(1))
    if first_sram and second_sram and first_sram[2] is not None and second_sram[2] is not None:
        sram_pitch = second_sram[2] - first_sram[2]
    if sram_pitch != step:
        problems.append(f"the slice map's lane pitch {pitch:.3f} um differs from the lane SRAMs' "
                        f"{'(not placed)' if sram_pitch is None else f'{sram_pitch / units:.3f} um'}")
    lane_zero = {number: cells for (unit, number), cells in groups.items() if unit == "lane0"}
    for lane in (1, 2, 3):
        own = {number: cells for (unit, number), cells in groups.items() if unit == f"lane{lane}"}
        for number in sorted(set(lane_zero) ^ set(own)):
            problems.append(f"spare_lane{lane}_{number} and spare_lane0_{number} are not both present")
        for number in sorted(set(lane_zero) & set(own)):
            for key in sorted(set(lane_zero[number]) & set(own[number])):
                _, reference = lane_zero[number][key]
                name, component = own[number][key]
                if reference[1] is None or component[1] is None:
                    continue
                if (component[0], component[2] - reference[2], component[3] - reference[3], component[4]) != \
                        (reference[0], lane * step, 0, reference[4]):
                    problems.append(f"{name} is not lane 0's cell moved by {lane} lane pitches: "
                                    f"({component[2] / units:.3f}, {component[3] / units:.3f}) um {component[4]}, "
                                    f"lane 0's at ({reference[2] / units:.3f}, {reference[3] / units:.3f}) um "
                                    f"{reference[4]}")

    # boxes of the spares
    boxes = {}
    for name, component in spares.items():
        box = box_of(component, macros, units)
        if box is None:
            problems.append(f"{name} is not placed")
        else:
            boxes[name] = box

    # slice columns
    columns = {}
    for name, x, y in registers:
        lane = re.match(r"^g_lane\[(\d+)\]\.", name)
        if name not in components or components[name][1] is None:
            raise Failure(f"slice register {name} of {args.slices} is not placed in {args.def_file}")
        width, height = macros.get(components[name][0], {}).get("size") or (None, None)
        if width is None:
            raise Failure(f"no LEF gives the size of {components[name][0]}")
        key = (lane.group(1) if lane else "", round(x, 3))
        low, high, right = columns.get(key, (y, y + height, x + width))
        columns[key] = (min(low, y), max(high, y + height), max(right, x + width))
    for name, box in sorted(boxes.items()):
        for (lane, left), (low, high, right) in columns.items():
            if overlaps(box, (left, low, right, high)):
                problems.append(f"{name} lies in the slice column of lane {lane} at x = {left:.3f} um "
                                f"({low:.3f} to {high:.3f} um)")
                break

    # overlaps with other cells
    # Cells go into buckets of a few rows, so that a spare is compared with its neighbours only.
    bucket = 2.7
    nearby = {}
    for name, component in components.items():
        if component[1] is None:
            continue
        box = boxes.get(name) or box_of(component, macros, units)
        for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
            for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                nearby.setdefault((column, row), []).append(name)
    for name, box in sorted(boxes.items()):
        others = set()
        for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
            for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                others.update(nearby.get((column, row), ()))
        # A pair of spares is named once, by the first of the two.
        hits = sorted(other for other in others - {name} if not (other in boxes and other < name)
                      and overlaps(box, boxes.get(other) or box_of(components[other], macros, units)))
        if hits:
            problems.append(f"{name} overlaps {', '.join(hits[:3])}")

    # hash channel
    ways = []
    for way in WAYS:
        if way not in components or components[way][1] is None:
            raise Failure(f"{args.def_file} lacks the placed hash SRAM {way}")
        ways.append(box_of(components[way], macros, units))
    channel = (min(ways[0][2], ways[1][2]), min(ways[0][1], ways[1][1]),
               max(ways[0][0], ways[1][0]), max(ways[0][3], ways[1][3]))
    if channel[0] >= channel[2]:
        raise Failure("the hash SRAMs do not face each other across a channel")
    for name, box in sorted(boxes.items()):
        if overlaps(box, channel):
            problems.append(f"{name} lies in the hash channel ({channel[0]:.3f} to {channel[2]:.3f} um)")

    # free or used
    used = {}
    for (unit, number), cells in groups.items():
        tie_net = f"spare_{unit}_{number}_low"
        if tie_net not in nets:
            problems.append(f"net {tie_net} is missing")
        members = {name for name, _ in cells.values()}
        strangers = sorted(set(net_members.get(tie_net, [])) - members)
        if strangers:
            used[tie_net] = [f"also on {', '.join(strangers[:3])}"]
        for (kind, _), (name, component) in cells.items():
            if component[0] not in macros:
                raise Failure(f"no LEF gives the pins of {component[0]}")
            reasons = []
            for pin, info in sorted(macros[component[0]]["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = connected.get((name, pin))
                if kind == "tie":
                    if net != tie_net:
                        problems.append(f"{name} {pin} drives {net or 'no net'}, not {tie_net}")
                elif info["direction"] == "INPUT":
                    if net != tie_net:
                        reasons.append(f"{pin} on {net or 'no net'}")
                elif net is not None:
                    reasons.append(f"{pin} on {net}")
            if reasons:
                used[name] = reasons
    for name, reasons in sorted(used.items()):
        if not args.allow_used:
            problems.append(f"{name} is not free: {', '.join(reasons)}")

    # table by unit and type
    kinds = list(mix)
    print(f"spare report: {args.def_file}")
    header = f"{'unit':<10}{'groups':>7}" + "".join(f"{kind:>7}" for kind in kinds) + f"{'tie':>5}{'cells':>7}" \
        f"{'free':>6}{'used':>6}"
    print(header)
    totals = {kind: 0 for kind in kinds + ["tie", "groups", "cells", "free", "used"]}
    for unit in UNITS:
        counts = {kind: 0 for kind in kinds + ["tie"]}
        unit_groups = [cells for (group_unit, _), cells in groups.items() if group_unit == unit]
        names = [name for cells in unit_groups for name, _ in cells.values()]
        for cells in unit_groups:
            for kind, _ in cells:
                counts[kind] += 1
        logic_spares = [name for cells in unit_groups for (kind, _), (name, _) in cells.items() if kind != "tie"]
        free = sum(name not in used for name in logic_spares)
        row = dict(counts, groups=len(unit_groups), cells=len(names), free=free, used=len(logic_spares) - free)
        for kind in totals:
            totals[kind] += row[kind]
        print(f"{unit:<10}{row['groups']:>7}" + "".join(f"{row[kind]:>7}" for kind in kinds) +
              f"{row['tie']:>5}{row['cells']:>7}{row['free']:>6}{row['used']:>6}")
    print(f"{'total':<10}{totals['groups']:>7}" + "".join(f"{totals[kind]:>7}" for kind in kinds) +
          f"{totals['tie']:>5}{totals['cells']:>7}{totals['free']:>6}{totals['used']:>6}")

    # logic cells and share
    logic = []
    logic_area = 0.0
    for name, component in components.items():
        master = component[0]
        if name in spares or component[1] is None or master.startswith(NOT_LOGIC):
            continue
        if master not in macros:
            raise Failure(f"no LEF gives the size of {master} ({name})")
        if macros[master]["class"] != "CORE":
            continue
        box = box_of(component, macros, units)
        logic.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name, master))
        logic_area += (box[2] - box[0]) * (box[3] - box[1])
    if not logic:
        raise Failure(f"{args.def_file} holds no placed logic cell")
    spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    print(f"spare cells: {len(spares)} cells of {spare_area:.1f} um2 beside {len(logic)} placed logic cells of "
          f"{logic_area:.1f} um2, so {100 * len(spares) / (len(spares) + len(logic)):.2f}% of the cells and "
          f"{100 * spare_area / (spare_area + logic_area):.2f}% of the cell area")

    # reach of each type
    reach = (0.0, None)
    print(f"{'type':<7}{'spares':>7}{'largest um':>12}  logic cell, its centre in um and the nearest spare")
    for kind in kinds:
        points = [((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2, name)
                  for cells in groups.values() for (cell_kind, _), (name, _) in cells.items()
                  if cell_kind == kind and name in boxes]
        if not points:
            problems.append(f"no placed spare of type {kind}")
            print(f"{kind:<7}{0:>7}{'-':>12}")
            continue
        distance, cell, nearest = largest_distance(logic, points)
        reach = max(reach, (distance, kind))
        print(f"{kind:<7}{len(points):>7}{distance:>12.2f}  {cell[2]} ({cell[3]}) at ({cell[0]:.2f}, {cell[1]:.2f}),"
              f" nearest {nearest[2]}")
        if args.max_distance is not None and distance > args.max_distance:
            problems.append(f"{cell[2]} is {distance:.2f} um from the nearest {kind} spare, over {args.max_distance}")

    if used:
        print(f"used spares: {len(used)}")
        for name, reasons in sorted(used.items()):
            print(f"  {name}: {', '.join(reasons)}")
    print(f"checked in {time.monotonic() - started:.1f} s")

    summary = f"{len(spares)} spare cells in {len(groups)} groups, {len(used)} used, " \
        f"largest distance {reach[0]:.2f} um ({reach[1]})"
    if problems:
        for problem in problems[:SHOWN * 3]:
            print(f"FAIL {problem}")
        if len(problems) > SHOWN * 3:
            print(f"FAIL and {len(problems) - SHOWN * 3} more problems")
        print(f"spare report: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}, {summary}")
        return 1
    print(f"spare report: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings with spare_mix and spare_tie")
    parser.add_argument("--slices", required=True, help="slice map")
    parser.add_argument("--lef", action="append", help="LEF with the cell and SRAM sizes, instead of the kit's")
    parser.add_argument("--max-distance", type=float, help="largest allowed distance to a spare of each type, um")
    parser.add_argument("--allow-used", action="store_true", help="spares may be used, as after an ECO")
    args = parser.parse_args()
    try:
        return report(args)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"spare report: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"FAIL the report stopped: {type(error).__name__}: {error}")
        print("spare report: FAIL, the report stopped on an error")
        return 1


if __name__ == "__main__":
    sys.exit(main())
