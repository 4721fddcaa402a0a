#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF files are given with full paths, because the reader counts
    # relative ones from the DEF's folder and stands in an empty macro for a
    # LEF that it does not find, which places mirrored blocks wrongly.
    for path in args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"error: no file {path}")
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # Empty the cells that the LEF gave, keeping the vias
    # The DEF's vias take the design's name, so that those of a block's own
    # layout, read later, stay apart from them. The emptied cells are marked
    # as placeholders, so that each is filled once, by the first layout that
    # holds it.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
        else:
            cell.clear()
            cell.ghost_cell = True

    # Read the cells' layouts
    reading = kdb.LoadLayoutOptions()
    reading.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path, reading)

    # Keep what found no layout as an empty cell
    for cell in layout.each_cell():
        cell.ghost_cell = False

    # Copy the design alone into a new layout
    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(layout.cell(args.top))

    # Check every cell for a layout
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"cell {cell.name} has no layout, as allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1

    result.write(args.out)
    print(f"wrote {args.out} with {result.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
