#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_design(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader looks for a relative LEF path in the DEF's folder. A block LEF it can't find is replaced
    # by an empty macro of no size, which places a mirrored block about its corner, so every path is made
    # absolute and must exist.
    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit(f"merge_gds: no LEF at {' '.join(missing)}")
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # cells come in empty, named as their LEF macro, and take their layout from the cell libraries below
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def add_cell_layouts(layout, libraries):
    wanted = {cell.name: cell for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0}
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for name, cell in wanted.items():
            if cell.is_empty() and library.has_cell(name):
                cell.copy_tree(library.cell(name))
    return [name for name, cell in wanted.items() if cell.is_empty()]


def copy_pins_to_drawing(layout, top, pin_datatype, drawing_datatype):
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawing_datatype)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_design(args)
    if not layout.has_cell(args.top):
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    missing = add_cell_layouts(layout, args.gds)
    allowed = re.compile(args.allow_empty)
    empty = sorted(name for name in missing if not allowed.search(name))
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # block pins are drawn on the pin datatype alone, so that the level above connects to them they are
    # copied onto the drawn metal as well
    copied = copy_pins_to_drawing(layout, top, args.pin_datatype, args.drawing_datatype)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"merge_gds: {args.out}, {len(missing)} cells without layout ({' '.join(sorted(missing))}), "
          f"{copied} pin shapes copied to datatype {args.drawing_datatype}")


if __name__ == "__main__":
    main()
