"""Floorplan picture of the routed block: cells coloured by unit, SRAMs named, slice columns framed."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units by instance name, first match wins
UNITS = [
    ("spare cells", r"spare_", 0x000000),
    ("lane 0", r"g_lane\[0\]\.", 0x4e79a7),
    ("lane 1", r"g_lane\[1\]\.", 0xf28e2b),
    ("lane 2", r"g_lane\[2\]\.", 0x9c755f),
    ("lane 3", r"g_lane\[3\]\.", 0xff9da7),
    ("dispatcher", r"u_dispatch\.", 0xe15759),
    ("transform", r"u_transform\.", 0x59a14f),
    ("APB", r"u_apb\.", 0xb07aa1),
    ("merge", r"u_merge\.", 0xedc948),
    ("frame, depth input, resets", r"u_", 0x76b7b2),
    ("clock tree, repair and port buffers", r"", 0xc8c8c8),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VTS = ("L", "SL", "R")

DBU = 0.001
UNIT_LAYER = 100
MACRO_LAYER = 200
TEXT_LAYER = 201
SLICE_LAYER = 202
DIE_LAYER = 203
TEXT_UM = 3.5
LEGEND_UM = 4.0

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def options():
    # Under 'klayout -zz -r', the -rd values arrive as globals; run by Python, they are options.
    given = {name: globals()[name] for name in ("def_file", "platform", "out", "width", "slices") if name in globals()}
    if given:
        given.setdefault("slices", "")
        return argparse.Namespace(**given)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-file", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", default=1000)
    parser.add_argument("--slices", default="", help="slice map, whose registers are framed by column")
    return parser.parse_args()


def read_def(path):
    units, die, parts = None, None, []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = PLACEMENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    parts.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or die is None or not parts:
        sys.exit(f"picture: {path} lacks its units, die area or placed components")
    return units, die, parts


def read_sizes(platform, masters):
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in sorted(masters) if name.startswith("fakeram")]
    sizes = {}
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"picture: {path} is missing")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    missing = sorted(set(masters) - set(sizes))
    if missing:
        sys.exit(f"picture: no LEF size for {', '.join(missing[:5])}")
    return sizes


def read_slices(path):
    columns = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            lane = re.match(r"g_lane\[(\d+)\]", fields[0])
            columns.setdefault((lane.group(1) if lane else "", fields[1]), []).append(fields[0])
    return columns


def label(text, height_um, box, vertical):
    """Text polygons of a given height, centred in a box."""
    generator = db.TextGenerator.default_generator()
    shapes = generator.text(text, DBU, height_um / generator.dheight())
    if vertical:
        shapes.transform(db.Trans(db.Trans.R90))
    bounds = shapes.bbox()
    shapes.move(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
    return shapes


def macro_label(name):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.u_(\w+)\.u_ram$", name)
    if lane:
        return f"lane {lane.group(1)} {lane.group(2)}"
    way = re.match(r"u_dispatch\.u_way(\d+)\.u_ram$", name)
    if way:
        return f"hash way {way.group(1)}"
    return name


def main():
    args = options()
    for path in [args.def_file] + ([args.slices] if args.slices else []):
        if not os.path.isfile(path):
            sys.exit(f"picture: {path} is missing")
    units, die, parts = read_def(args.def_file)
    sizes = read_sizes(args.platform, {master for _, master, *_ in parts})
    scale = round(1 / (units * DBU))

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("picture")
    layer = lambda number: layout.layer(number, 0)

    # cells by unit, SRAM outlines and names
    regions = [db.Region() for _ in UNITS]
    places = {}
    macros = 0
    for name, master, x, y, orient in parts:
        if master.startswith(PHYSICAL):
            continue
        width, height = sizes[master]
        box = db.Box(x * scale, y * scale, x * scale + round(width / DBU), y * scale + round(height / DBU))
        places[name] = box
        if master.startswith("fakeram"):
            top.shapes(layer(MACRO_LAYER)).insert(box)
            top.shapes(layer(TEXT_LAYER)).insert(label(macro_label(name), TEXT_UM, box, box.height() > box.width()))
            macros += 1
            continue
        index = next(number for number, (_, pattern, _) in enumerate(UNITS) if re.match(pattern, name))
        regions[index].insert(box)
    for index, region in enumerate(regions):
        top.shapes(layer(UNIT_LAYER + index)).insert(region.merged())

    # slice columns
    columns = read_slices(args.slices) if args.slices else {}
    for registers in columns.values():
        boxes = [places[name] for name in registers if name in places]
        if boxes:
            frame = boxes[0]
            for box in boxes[1:]:
                frame += box
            top.shapes(layer(SLICE_LAYER)).insert(frame)

    # die and legend beside it
    die_box = db.Box(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    top.shapes(layer(DIE_LAYER)).insert(die_box)
    step = round(2.2 * LEGEND_UM / DBU)
    swatch = round(LEGEND_UM / DBU)
    left = die_box.right + round(8 / DBU)
    entries = [(text, UNIT_LAYER + index) for index, (text, _, _) in enumerate(UNITS)]
    entries += [("SRAM", MACRO_LAYER), ("register slice column", SLICE_LAYER)]
    generator = db.TextGenerator.default_generator()
    for row, (text, number) in enumerate(entries):
        bottom = die_box.top - (row + 1) * step
        top.shapes(layer(number)).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        words = generator.text(text, DBU, LEGEND_UM / generator.dheight())
        words.move(left + 2 * swatch - words.bbox().left, bottom - words.bbox().bottom)
        top.shapes(layer(TEXT_LAYER)).insert(words)

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(UNIT_LAYER + index, colour, 0, 0) for index, (_, _, colour) in enumerate(UNITS)]
    styles += [(DIE_LAYER, 0x808080, 1, 1), (MACRO_LAYER, 0x202020, 1, 2), (SLICE_LAYER, 0x000000, 1, 1), (TEXT_LAYER, 0x000000, 0, 0)]
    for number, colour, hollow, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    bounds = top.dbbox().enlarged(2.0, 2.0)
    view.zoom_box(bounds)
    width = int(args.width)
    height = max(1, round(width * bounds.height() / bounds.width()))
    view.save_image(args.out, width, height)
    print(f"picture: {args.out}, {width} x {height} px, {sum(region.count() for region in regions)} cells, "
          f"{macros} SRAMs, {len(columns)} slice columns")


if __name__ == "__main__":
    main()
