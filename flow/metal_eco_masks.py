#!/usr/bin/env python3
"""Compare two GDS layouts of one design layer by layer, and list the layers on which they differ."""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(properties):
    """Names of the layers in a KLayout layer properties file, by (layer, datatype)."""
    with open(properties) as handle:
        text = handle.read()
    return {(int(layer), int(datatype)): " ".join(name.split())
            for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS before the change")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp), for names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    began = time.time()
    names = layer_names(args.layers)
    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, final = layouts
    if start.top_cell().name != final.top_cell().name:
        sys.exit(f"masks: top cells {start.top_cell().name} and {final.top_cell().name} differ")

    # XOR OF EACH LAYER
    # The layers are compared through the hierarchy, so cells, fill and vias count where they are placed.
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in layouts for index in layout.layer_indexes()})
    rows = []
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        rows.append((names.get((layer, datatype), "?"), layer, datatype, difference.count(), area))

    changed = [row for row in rows if row[3]]
    with open(args.out, "w") as out:
        out.write(f"layers compared: {len(rows)}\n")
        out.write(f"layers changed: {len(changed)} ({', '.join(row[0] for row in changed)})\n")
        out.write(f"seconds: {time.time() - began:.0f}\n")
        out.write("\nlayer\tgds\tpolygons_differing\tarea_um2\n")
        for name, layer, datatype, count, area in rows:
            out.write(f"{name}\t{layer}/{datatype}\t{count}\t{area:.4f}\n")
    print(f"masks: {len(changed)} of {len(rows)} layers differ: {', '.join(row[0] for row in changed)}")


if __name__ == "__main__":
    main()
