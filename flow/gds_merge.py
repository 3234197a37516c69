"""GDS of a routed level: the DEF's wires, vias and pins, with each cell's and block's own layout."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell and block layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes LEF paths relative to the DEF's folder, so every LEF is given by its full
    # path. A LEF that it misses only warns, and its cells are then placed without their size.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # Cells come from their own GDS, so the abstracts that the LEF gave them are cleared first.
    # Vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # A block's GDS repeats the kit's cells, so a cell read again replaces the earlier copy
    # instead of adding its shapes a second time.
    gds_options = kdb.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds_file in args.gds:
        layout.read(gds_file, gds_options)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"gds_merge: cell {cell.name} has no layout")
            faults += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed")
            faults += 1
    if faults:
        sys.exit(f"gds_merge: {faults} faults, {args.out} not written")

    merged.write(args.out)
    print(f"gds_merge: {args.out} holds {merged.cells()} cells")


if __name__ == "__main__":
    main()
