#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map, the cells' own layouts and those of hardened blocks."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and hardened blocks")
    parser.add_argument("--empty", action="append", default=[], help="masters that have no layout, as patterns")
    parser.add_argument("--pin-layers", action="store_true",
                        help="also draw the top cell's pin shapes as metal, for a block that a higher level joins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The technology gives the layer map. Every component becomes an empty cell of its master's name,
    # which the layouts read next fill in.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # A block's layout holds the kit's cells too, so a cell that is already drawn is not read again.
    # The libraries bring every cell they hold, and those that the design does not use are dropped.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, reading)
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # CHECK FOR EMPTY CELLS
    # A master that stays empty has no layout, which only the SRAMs may lack: they are black boxes.
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no layout, such as {', '.join(sorted(missing)[:5])}")

    # PIN SHAPES AS METAL
    # The DEF's pins land on the .PIN datatype alone. A higher level's wires end on the pin, so the
    # pin's shape is also drawn on the metal layer, where the rule deck and the trace find it.
    if args.pin_layers:
        copied = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 251:
                continue
            metal = layout.layer(info.layer, 0)
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(metal).insert(shapes)
        print(f"gds: {copied} pin shapes also drawn as metal")

    # No time stamps, so that the same layout gives the same file and its hash.
    writing = db.SaveLayoutOptions()
    writing.gds2_write_timestamps = False
    layout.write(args.out, writing)
    print(f"gds: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
