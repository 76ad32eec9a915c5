#!/usr/bin/env python3
"""Which parts of a metal-only change lie in the windows that the DRC deck sampled, and which do not."""

import argparse
import glob
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from metal_eco_edits import read_def  # noqa: E402
from metal_eco_wires import blocks, shapes, units  # noqa: E402

# A window's clip holds the cells' M1 inside it alone, while some layers keep the die's outline, so a window is
# taken as the extent of its M1 (GDS layer 19).
FIRST_METAL = 19


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the drc folder of a sign-off run, with its window*.gds")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
    parser.add_argument("--start", required=True, help="DEF that the change started from")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # SAMPLED WINDOWS
    windows = []
    for path in sorted(glob.glob(os.path.join(args.drc, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(FIRST_METAL, 0)
        if index is None:
            sys.exit(f"drc windows: {path} has no M1")
        box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if not box.empty():
            windows.append((os.path.basename(path), box))
    if not windows:
        sys.exit(f"drc windows: no window GDS in {args.drc}")

    def inside(x, y):
        return [name for name, box in windows if box.left <= x <= box.right and box.bottom <= y <= box.top]

    # NETS OF THE EDIT LIST
    _, start_nets = read_def(args.start)
    pin_net = {f"{inst}/{pin}": net for net, pins in start_nets.items() for inst, pin in pins}
    listed = []
    with open(args.edits) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("create", "connect"):
                listed.append(words[1])
            elif words[0] == "disconnect":
                listed.append(pin_net[words[1]])
            else:
                listed.append(words[0])
    listed = list(dict.fromkeys(listed))
    scale = units(args.def_file)
    covered, missed = [], []
    for name, text in blocks(args.def_file, "NETS"):
        plain = name.replace("\\", "")
        if plain not in listed:
            continue
        points = []
        for (layer, shape), _ in shapes(text).items():
            if shape[0] == "segment":
                points += [shape[1], shape[2]]
            elif shape[0] == "via":
                points.append((shape[2], shape[3]))
        hits = sorted({window for x, y in points for window in inside(x / scale, y / scale)})
        (covered if hits else missed).append((plain, hits))

    # USED SPARES
    with open(args.used) as handle:
        used = [line.split("\t")[0] for line in handle if line.startswith("spare_")]
    locations = {}
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 8 and words[0] == "-" and words[1] in used and "(" in words:
                at = words.index("(")
                locations[words[1]] = (int(words[at + 1]) / scale, int(words[at + 2]) / scale)
    with open(args.out, "w") as out:
        out.write(f"windows sampled: {len(windows)}\n")
        out.write(f"nets of the edit list with a wire or via in a sampled window: {len(covered)} of {len(covered) + len(missed)}\n")
        out.write(f"used spares in a sampled window: {sum(1 for inst in used if inside(*locations[inst]))} of {len(used)}\n\n")
        for name, hits in covered:
            out.write(f"checked\t{name}\t{' '.join(hits)}\n")
        for name, _ in missed:
            out.write(f"not checked by the deck\t{name}\n")
        for inst in used:
            hits = inside(*locations[inst])
            out.write(f"{'checked' if hits else 'not checked by the deck'}\t{inst}\t{' '.join(hits)}\n")
    print(f"drc windows: {len(covered)} of {len(covered) + len(missed)} nets and "
          f"{sum(1 for inst in used if inside(*locations[inst]))} of {len(used)} used spares lie in the {len(windows)} sampled windows")


if __name__ == "__main__":
    main()
