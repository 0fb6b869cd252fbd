#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LEF VIEWS
    # The platform's reader options and layer map, with the LEF files given by full path: the
    # .lyt's own paths count from the DEF's folder, and a DEF elsewhere loses every via.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions have no layer in the map and would get one of their own.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell placed from its LEF view is emptied and marked as a placeholder, which the first
    # GDS that holds it fills. Cells that are already drawn, such as the kit's cells and vias inside
    # a block's GDS, are not read twice.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    placed = {layout.cell(index).name for index in top.called_cells()}
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for name in placed:
        cell = layout.cell(name)
        if name in drawn or (allowed and allowed.fullmatch(name)):
            cell.clear()
            cell.ghost_cell = True
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    missing = []
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if not (cell.ghost_cell or cell.is_empty()):
            continue
        if allowed and allowed.fullmatch(name):
            cell.ghost_cell = False
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"stream: {len(missing)} placed cells have no layout: {' '.join(missing[:20])}")

    # GDS
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream: {args.out}, top cell {top.name}, {len(placed)} cells placed, "
          f"{len(empty)} left empty ({' '.join(empty)})")


if __name__ == "__main__":
    main()
