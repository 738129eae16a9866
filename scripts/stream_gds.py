#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file that holds cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty, such as abstract-only macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # Cells of the DEF other than vias are placeholders: mark them as ghosts, so that the first GDS
    # that holds a cell fills it and later ones leave it alone.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    # only the design's own tree is written
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in out.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() or cell.ghost_cell:
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} kept as an empty box")
            else:
                print(f"stream_gds: no layout for {cell.name}")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"stream_gds: stray top cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, nothing written")

    out.write(args.out)
    print(f"stream_gds: wrote {args.out} with {out.cells()} cells")


if __name__ == "__main__":
    main()
