#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' layouts merged in.

The register files have no layout in the PDK. They stay empty cells of their
own name, at their places, so that sign-off treats them as black boxes, and
the script refuses any other cell that is left without a layout.
"""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--black-box", default="", help="regular expression of cells without layout")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # the technology file gives the layer map; its LEF paths are relative to
    # the DEF's folder, so the LEF files are given in full instead
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: {arguments.def_file} has no cell {arguments.top}", file=sys.stderr)
        return 2

    # cells come from their layouts; vias that the DEF reader made stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    missing = []
    boxes = []
    for cell in merged.each_cell():
        if cell.name == arguments.top or not cell.is_empty():
            continue
        if black_box is not None and black_box.fullmatch(cell.name):
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
    orphans = [cell.name for cell in merged.each_cell()
               if cell.name != arguments.top and cell.parent_cells() == 0]

    for name in boxes:
        print(f"merge_gds: {name} has no layout and is kept as an empty black box")
    for name in missing:
        print(f"merge_gds: {name} has no layout", file=sys.stderr)
    for name in orphans:
        print(f"merge_gds: {name} is placed nowhere", file=sys.stderr)
    if missing or orphans:
        return 1

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    # dates stay zero, so that a rebuild of the same layout is equal byte for byte
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out, save_options)
    print(f"merge_gds: wrote {arguments.out}, {sum(1 for _ in merged.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
