import argparse
import os
import re
import sys

import klayout.db as db


def macro_sizes(lef_files):
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    sizes[name] = None
                    continue
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if match and name is not None:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_merge: {args.def_file} gives {len(layout.top_cells())} top cells")

    # macros wait for their layout
    sizes = macro_sizes(args.lef)
    placed = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in sizes:
            placed.append(cell.name)
            cell.clear()
            cell.ghost_cell = True

    # first layout of a cell wins
    for path in args.gds:
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, gds_options)

    # a black box keeps its outline on the boundary layer
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    boundary = layout.layer(db.LayerInfo(100, 0))
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed is None or not allowed.fullmatch(name) or sizes[name] is None:
                missing.append(name)
                continue
            cell.ghost_cell = False
            width, height = sizes[name]
            cell.shapes(boundary).insert(db.DBox(0, 0, width, height))
            print(f"gds_merge: {name} stays a black box")
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing)}")

    # unplaced library cells dropped
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # no time stamps, for a reproducible file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"gds_merge: wrote {args.output} with top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
