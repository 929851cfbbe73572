"""GDS of the routed block: the DEF's wires and vias, with the kit's cells placed as instances."""

import argparse
import os
import re
import sys

import klayout.db as db

VTS = ("L", "SL", "R")


def options():
    # Under 'klayout -zz -r', the -rd values arrive as globals; run by Python, they are options.
    given = {name: globals()[name] for name in ("def_file", "platform", "top", "out") if name in globals()}
    if given:
        return argparse.Namespace(**given)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-file", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def masters(def_file):
    with open(def_file) as text:
        body = text.read()
    section = body[body.index("COMPONENTS"):body.index("END COMPONENTS")]
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M))


def reader(def_file, platform):
    """The platform's reading options for the DEF, with every LEF that it needs."""
    # LEF paths are given in full, since the technology file's count from the DEF's folder.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in sorted(masters(def_file)) if name.startswith("fakeram")]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    reading = tech.load_layout_options
    reading.lefdef_config.lef_files = lefs
    reading.lefdef_config.read_lef_with_def = False
    return reading


def main():
    args = options()
    cells = [os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]
    for path in cells:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # DEF with the platform's layer map
    layout = db.Layout()
    layout.read(args.def_file, reader(args.def_file, args.platform))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # The cells' own layouts replace the LEF views, and vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cells:
        layout.read(path)

    # top cell and what it places
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)

    # The kit's SRAMs have no layout, so they stay empty, and sign-off takes them as their LEF pins.
    missing = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != args.top)
    black_boxes = [name for name in missing if name.startswith("fakeram")]
    unknown = [name for name in missing if not name.startswith("fakeram")]
    if unknown:
        sys.exit(f"gds: no layout for {', '.join(unknown)}")
    orphans = [cell.name for cell in final.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells that nothing places: {', '.join(orphans)}")

    final.write(args.out)
    placed = sum(1 for _ in final.cell(args.top).each_inst())
    print(f"gds: {args.out}, {placed} instances, {final.cells()} cells, black boxes: {', '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
