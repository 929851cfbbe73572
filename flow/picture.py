"""Picture of the routed block from its DEF: cells and SRAMs, signal wires, and the clock tree on top."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds  # noqa: E402

METALS = (20, 30, 40, 50, 60, 70)
CLOCK = 1000
# GDS layer, colour, stipple and line width, drawn in this order
LAYERS = [(235, 0xd4d4d4, 0, 1)] + [(number, 0xb8c4dc, 1, 1) for number in METALS] + [(CLOCK, 0xd01010, 0, 1)]


def options():
    given = {name: globals()[name] for name in ("def_file", "platform", "out", "width") if name in globals()}
    if given:
        return argparse.Namespace(**given)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-file", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", default=800)
    return parser.parse_args()


def clock_nets(def_file):
    """The nets that the DEF marks USE CLOCK."""
    names, current, inside = set(), None, False
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                entry = re.match(r"\s*- (\S+)", line)
                if entry:
                    current = entry.group(1)
                if current and "+ USE CLOCK" in line:
                    names.add(current.replace("\\", ""))
    return names


def main():
    args = options()
    if not os.path.isfile(args.def_file):
        sys.exit(f"picture: {args.def_file} is missing")
    reading = gds.reader(args.def_file, args.platform)
    reading.lefdef_config.produce_special_routing = False
    reading.lefdef_config.produce_pins = False
    reading.lefdef_config.produce_labels = False
    layout = db.Layout()
    layout.read(args.def_file, reading)
    top = layout.top_cell()

    # clock wires onto a layer of their own
    clocks = clock_nets(args.def_file)
    if not clocks:
        sys.exit(f"picture: {args.def_file} has no clock net")
    target = top.shapes(layout.layer(CLOCK, 0))
    for number in METALS:
        for shape in top.shapes(layout.layer(number, 0)).each():
            if str(shape.property(1)).replace("\\", "") in clocks:
                target.insert(shape)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for number, colour, pattern, width in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox()
    view.zoom_box(box)
    width = int(args.width)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(args.out, width, height)
    print(f"picture: {args.out}, {width} x {height} px, {len(clocks)} clock nets")


if __name__ == "__main__":
    main()
