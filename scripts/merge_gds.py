#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts in place of their LEF abstracts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so they are given here in full
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # the abstracts are emptied and filled from the cell libraries; the DEF's own vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout, allowed")
            else:
                print(f"merge_gds: {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is placed nowhere")
            errors += 1

    merged.write(args.out)
    print(f"merge_gds: {merged.cells()} cells written to {args.out}, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
