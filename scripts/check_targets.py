#!/usr/bin/env python3
"""Checks the floorplan and the placed DEF against the layout settings."""

import argparse
import re
import subprocess
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
ASPECT_TOLERANCE = 0.05
# Release 1.1: the most cells of one lane synthesized alone that leave four lanes near 80,000 cells
LANE_CELLS_TARGET = 16000


def read_settings(path):
    script = "source {%s}\nforeach name [info vars] {\n  if {[array exists $name] || $name in {argv argv0 argc env}} continue\n  puts \"$name\\t[set $name]\"\n}\n" % path
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, row_height):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "routed_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / design["dbu"]
    die = [float(v) * scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, rows, step_x, step_y = (float(v) for v in match.groups())
        design["rows"].append((x * scale, y * scale, (x + count * step_x) * scale, y * scale + row_height))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["placed"] = (float(words[index + 2]) * scale, float(words[index + 3]) * scale)
                component["orient"] = words[index + 5]
            if word == "HALO":
                soft = words[index + 1] == "SOFT"
                values = [float(v) * scale for v in words[index + 1 + soft:index + 5 + soft]]
                component["halo"] = (soft, values)
        design["components"][words[1].replace("\\", "")] = component
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) * scale, float(words[index + 3]) * scale)
        design["pins"][words[1]] = (layer, place)
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (match.group(1).split(";") if match else []):
        box = re.search(r"PLACEMENT.*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if box:
            design["blockages"].append(("SOFT" in entry, [float(v) * scale for v in box.groups()]))
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(1) if match else ""):
        design["routed_layers"].add(layer)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lane-cells", required=True, help="counts of make lane-size")
    parser.add_argument("--outline-of", help="floorplan DEF of the grade of record, whose outline this grade keeps")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    number = lambda name: float(settings[name])
    sizes = read_lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # utilization at the floorplan
    floorplan = read_def(args.floorplan, number("row_height"))
    x0 = min(row[0] for row in floorplan["rows"])
    y0 = min(row[1] for row in floorplan["rows"])
    x1 = max(row[2] for row in floorplan["rows"])
    y1 = max(row[3] for row in floorplan["rows"])
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values()
               if not c["master"].startswith(settings["tap_cell"]))
    utilization = area / ((x1 - x0) * (y1 - y0))
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, utilization at the floorplan {utilization:.4f}")
    if args.outline_of:
        # The starting utilization sized the grade of record's outline, which a faster grade keeps whatever its
        # netlist, so it is held to that outline instead.
        record = read_def(args.outline_of, number("row_height"))
        record_core = (min(row[0] for row in record["rows"]), min(row[1] for row in record["rows"]),
                       max(row[2] for row in record["rows"]), max(row[3] for row in record["rows"]))
        same = record_core == (x0, y0, x1, y1) and record.get("die") == floorplan.get("die")
        print(f"outline of the grade of record ({args.outline_of}): {'kept' if same else 'NOT kept'}")
        check(same, f"core or die differs from the grade of record's {args.outline_of}")
    else:
        check(abs(utilization - number("core_utilization")) <= 0.005, f"utilization {utilization:.4f} is off {settings['core_utilization']}")

    # A miss stands only while signoff/pending lists it under its key, and the row must go once the target is met.
    pending = pending_keys(args.pending)
    listed_misses = []

    def judge(key, figure, met):
        listed = key in pending
        if met:
            print(f"{figure}: met")
            check(not listed, f"{figure} is met, but {args.pending} still lists {key}")
        elif listed:
            print(f"{figure}: UNMET, listed miss ({key} in {args.pending})")
            listed_misses.append(key)
        else:
            print(f"{figure}: UNMET")
            check(False, f"{figure} is unmet and {args.pending} does not list {key}")

    # aspect ratio
    aspect = (x1 - x0) / (y1 - y0)
    judge("aspect_ratio", f"aspect ratio {aspect:.3f} against {settings['core_aspect']} (within {ASPECT_TOLERANCE:.0%})",
          abs(aspect / number("core_aspect") - 1) <= ASPECT_TOLERANCE)

    # lane size
    counts = {}
    with open(args.lane_cells) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lane" and len(words) == 2 and words[1].isdigit():
                counts["lane"] = int(words[1])
            elif not (words[0] in ("lane_registers", "module") and words[-1].isdigit()):
                raise SystemExit(f"{args.lane_cells}: unread line: {line.strip()}")
    if "lane" not in counts:
        raise SystemExit(f"{args.lane_cells}: no lane count")
    judge("lane_cells", f"lane synthesized alone {counts['lane']} cells against at most {LANE_CELLS_TARGET}",
          counts["lane"] <= LANE_CELLS_TARGET)

    # macro columns
    placed = read_def(args.placed, number("row_height"))
    parts = placed["components"]
    lane_names = settings["lane_srams"].split()
    lanes = 0
    while f"g_lane[{lanes}].u_lane.{lane_names[0]}.u_ram" in parts:
        lanes += 1
    check(lanes >= 2, f"found {lanes} lanes")
    macro = lambda lane, name: parts.get(f"g_lane[{lane}].u_lane.{name}.u_ram")
    sram_w, sram_h = sizes[settings["lane_sram"]]
    hash_w, hash_h = sizes[settings["hash_sram"]]
    pitch = macro(1, lane_names[0])["placed"][0] - macro(0, lane_names[0])["placed"][0] if lanes >= 2 else 0
    print(f"{lanes} lanes at a pitch of {pitch:.3f} um")
    check(abs(macro(0, lane_names[0])["placed"][0] + sram_w - (x0 + pitch)) < 0.01, "lane 0's column is not at the east side of its stripe")
    for lane in range(lanes):
        heights = []
        for name in lane_names:
            sram = macro(lane, name)
            if sram is None or sram["placed"] is None:
                failures.append(f"lane {lane} has no placed {name}")
                continue
            reference = macro(0, name)["placed"]
            check(sram["orient"] == "N", f"lane {lane} {name} is {ORIENT.get(sram['orient'], sram['orient'])}, not R0")
            check(abs(sram["placed"][0] - reference[0] - lane * pitch) < 0.001 and abs(sram["placed"][1] - reference[1]) < 0.001,
                  f"lane {lane} {name} is not lane 0's moved by the pitch")
            heights.append(sram["placed"][1])
        check(heights == sorted(heights, reverse=True), f"lane {lane} column is not {', '.join(lane_names)} from north to south")
    way0, way1 = (parts.get(f"u_dispatch.{name}.u_ram") for name in settings["hash_srams"].split())
    check(way0 is not None and way0["orient"] == "FN", "hash way 0 is not MY with its pins east")
    check(way1 is not None and way1["orient"] == "N", "hash way 1 is not R0 with its pins west")
    if way0 and way1:
        last_column = macro(lanes - 1, lane_names[0])["placed"][0] + sram_w
        check(last_column <= way0["placed"][0] < way1["placed"][0], "hash SRAMs are not east of the lanes, way 0 first")
        check(abs(way1["placed"][0] + hash_w - x1) < 0.01, "hash way 1 is not flush with the east core edge")
        middle = way0["placed"][1] + hash_h / 2
        check(way0["placed"][1] == way1["placed"][1] and abs(middle - (y0 + y1) / 2) < 1.0, "hash SRAMs are not side by side at mid-height")
        print(f"hash SRAMs span {hash_h / (y1 - y0):.0%} of the core height")

    # halos and keep-outs
    keep_x, keep_y, pin_halo = number("macro_keepout_x"), number("macro_keepout_y"), number("pin_halo")
    for name, part in parts.items():
        if part["master"] not in (settings["lane_sram"], settings["hash_sram"]):
            continue
        halo = part["halo"]
        if halo is None:
            failures.append(f"{name} has no halo")
            continue
        left, bottom, right, top = halo[1]
        pin_side = right if part["orient"] == "FN" else left
        back_side = left if part["orient"] == "FN" else right
        check(pin_side >= keep_x + pin_halo - 1e-6, f"{name} has {pin_side} um of halo on its pin side")
        check(min(back_side, bottom, top) >= min(keep_x, keep_y) - 1e-6, f"{name} has a halo under the keep-out")
        width, height = sizes[part["master"]]
        left_x, low_y = part["placed"]
        keep_out = (left_x - keep_x + 1e-3, low_y - keep_y + 1e-3, left_x + width + keep_x - 1e-3, low_y + height + keep_y - 1e-3)
        for row in placed["rows"]:
            if row[0] < keep_out[2] and row[2] > keep_out[0] and row[1] < keep_out[3] and row[3] > keep_out[1]:
                failures.append(f"a row enters the keep-out of {name}")
                break
    soft = [box for is_soft, box in placed["blockages"] if is_soft]
    covers = lambda x_a, y_a, x_b, y_b: any(b[0] <= x_a + 1e-3 and b[1] <= y_a + 1e-3 and b[2] >= x_b - 1e-3 and b[3] >= y_b - 1e-3 for b in soft)
    if way0 and way1:
        channel_box = (last_column + 1e-3, way0["placed"][1], way0["placed"][0] - 1e-3, way0["placed"][1] + hash_h)
        check(not any(row[0] < channel_box[2] and row[2] > channel_box[0] and row[1] < channel_box[3] and row[3] > channel_box[1]
                      for row in placed["rows"]), "a row lies in the channel between the last column and hash way 0")
        channel = (way0["placed"][0] + hash_w, way1["placed"][0])
        check(not any(b[0] < channel[1] and b[2] > channel[0] for b in soft), "a soft blockage lies in the dispatcher channel")
    for lane in range(lanes):
        for upper, lower in zip(lane_names, lane_names[1:]):
            top_y = macro(lane, upper)["placed"][1]
            bottom_y = macro(lane, lower)["placed"][1] + sram_h
            left_x = macro(lane, upper)["placed"][0]
            if top_y - bottom_y < number("narrow_channel"):
                check(covers(left_x, bottom_y, left_x + sram_w, top_y), f"no soft blockage between lane {lane} {upper} and {lower}")

    # pins
    die = placed["die"]
    edges = [("west", r"^(clk|rst_n|s_depth_.*|m_model_.*)$"), ("south", r"^(pclk|presetn|apb_.*|s_vis_.*)$"),
             ("north", r"^(m_breq_.*|s_brick_.*|m_brick_.*)$"), ("east", r"^(scan_.*|test_mode)$")]
    brick_pins = {}
    for name, (layer, place) in placed["pins"].items():
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = place
        edge = {x <= die[0] + 0.5: "west", x >= die[2] - 0.5: "east", y <= die[1] + 0.5: "south", y >= die[3] - 0.5: "north"}.get(True)
        wanted = next((side for side, pattern in edges if re.match(pattern, name)), None)
        check(wanted is not None, f"pin {name} belongs to no edge")
        check(edge == wanted, f"pin {name} is on the {edge} edge, not the {wanted}")
        check(layer in LAYER_ORDER[:LAYER_ORDER.index("M7") + 1], f"pin {name} is on {layer}")
        stream = re.match(r"^[sm]_brick_t(\w+)\[(\d+)\]$", name)
        if stream and pitch:
            width = {"data": 128, "user": 12}.get(stream.group(1), 1)
            lane = int(stream.group(2)) // width
            check(x0 + lane * pitch <= x <= x0 + (lane + 1) * pitch, f"pin {name} is not above lane {lane}")
            brick_pins.setdefault(lane, {})[(stream.group(1), int(stream.group(2)) % width)] = x
    # every lane's brick pins are lane 0's moved by the pitch
    for lane in sorted(brick_pins):
        moved = [key for key, x in brick_pins[lane].items()
                 if key not in brick_pins.get(0, {}) or abs(x - brick_pins[0][key] - lane * pitch) > 1e-3]
        check(not moved, f"{len(moved)} brick pins of lane {lane} are not lane 0's moved by the pitch")
    clock = placed["pins"].get("clk", (None, None))[1]
    check(clock is not None and abs(clock[1] - (die[1] + die[3]) / 2) <= 0.05 * (die[3] - die[1]), "clk is not at mid-height")

    # routing layers
    top = LAYER_ORDER.index("M7")
    for name in ("signal_layers", "clock_layers"):
        check(LAYER_ORDER.index(settings[name].split("-")[1]) <= top, f"{name} {settings[name]} reach above M7")
    above = [layer for layer in placed["routed_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    check(not above, f"signal wires on {above}")

    for message in failures:
        print("FAIL", message)
    misses = len(listed_misses)
    print("targets: " + ("FAIL" if failures else "PASS") + (f", {misses} listed miss{'es' if misses > 1 else ''}" if misses else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
