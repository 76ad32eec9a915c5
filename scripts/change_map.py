#!/usr/bin/env python3
"""Picture of a metal-only change: its used spares and the wires of its changed nets over the level's layout."""

import argparse
import os
import sys

import numpy as np

from check_spares import Layout, find_spares
from ir_map import MACRO_FRAME, draw_text, text_size, write_png

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from metal_eco_wires import blocks, shapes, units  # noqa: E402

CELL = (225, 225, 225)
MACRO_FILL = (242, 242, 242)
FREE = (150, 180, 230)
USED = (220, 30, 30)
NEW_NET = (0, 140, 60)
CHANGED_NET = (240, 150, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
    parser.add_argument("--start", required=True, help="DEF that the change started from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", required=True, help="list of the used spares")
    parser.add_argument("--wires", required=True, help="the wire comparison, whose changed nets are drawn")
    parser.add_argument("--level", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--zoom", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef)
    spares, _ = find_spares(Layout(args.start, args.lef))
    with open(args.used) as handle:
        used = {line.split("\t")[0] for line in handle if line.startswith("spare_")}
    with open(args.wires) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.count("\t") == 4 and not line.startswith("net\t")]
    changed = {row[0] for row in rows}
    created = {row[0] for row in rows if float(row[3]) == 0.0}
    scale = units(args.def_file)

    die = layout.die
    width = int(round((die[2] - die[0]) * args.scale)) + 1
    height = int(round((die[3] - die[1]) * args.scale)) + 1
    picture = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return (min(max(int(round((die[3] - y) * args.scale)), 0), height - 1),
                min(max(int(round((x - die[0]) * args.scale)), 0), width - 1))

    # MACROS AND CELLS
    for inst in layout.components:
        if layout.master(inst)[0].startswith("BLOCK"):
            x0, y0, x1, y1 = layout.box(inst)
            r1, c1 = pixel(x0, y1)
            r2, c2 = pixel(x1, y0)
            picture[r1:r2 + 1, c1:c2 + 1] = MACRO_FILL
            picture[r1, c1:c2 + 1] = MACRO_FRAME
            picture[r2, c1:c2 + 1] = MACRO_FRAME
            picture[r1:r2 + 1, c1] = MACRO_FRAME
            picture[r1:r2 + 1, c2] = MACRO_FRAME
        elif layout.standard(inst) and inst not in spares:
            picture[pixel(*layout.centre(inst))] = CELL

    # WIRES OF THE CHANGED NETS
    drawn = 0
    for name, text in blocks(args.def_file, "NETS"):
        if name.replace("\\", "") not in changed and name not in changed:
            continue
        rgb = NEW_NET if name.replace("\\", "") in created else CHANGED_NET
        for (layer, shape), _ in shapes(text).items():
            if shape[0] != "segment":
                continue
            (x1, y1), (x2, y2) = shape[1], shape[2]
            steps = max(abs(x2 - x1), abs(y2 - y1)) / scale * args.scale
            for t in np.linspace(0.0, 1.0, int(steps) + 2):
                row, column = pixel((x1 + t * (x2 - x1)) / scale, (y1 + t * (y2 - y1)) / scale)
                picture[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = rgb
        drawn += 1

    # SPARES
    size = max(1, int(round(args.scale * 0.4)))
    for inst in spares:
        if inst in used:
            continue
        row, column = pixel(*layout.centre(inst))
        picture[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = FREE
    big = 3 * size
    for inst in sorted(used):
        row, column = pixel(*layout.centre(inst))
        picture[max(row - big, 0):row + big + 1, max(column - big, 0):column + big + 1] = USED

    # TITLE AND LEGEND
    zoom = args.zoom
    title = [f"{args.level}: used spares and changed nets over the base layout",
             f"{len(used)} spares used of {len(spares)}, {drawn} nets with changed wires ({len(created)} new)"]
    legend = [(USED, f"used spares ({len(used)})"), (FREE, f"free spares ({len(spares) - len(used)})"),
              (NEW_NET, f"wires of new nets ({len(created)})"),
              (CHANGED_NET, f"wires of changed nets ({len(changed) - len(created)})"),
              (MACRO_FRAME, "macros and lanes"), (CELL, "other cells")]
    margin = 4 * zoom
    line_height = text_size("A", zoom)[1] + 3 * zoom
    swatch = text_size("A", zoom)[1]
    text_width = max([text_size(line, zoom)[0] for line in title]
                     + [swatch + 2 * zoom + text_size(label, zoom)[0] for _, label in legend])
    canvas_width = max(width, text_width) + 2 * margin
    canvas_height = (len(title) + len(legend)) * line_height + height + 4 * margin
    image = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)
    for index, line in enumerate(title):
        draw_text(image, line, margin, margin + index * line_height, zoom)
    top = 2 * margin + len(title) * line_height
    for index, (rgb, label) in enumerate(legend):
        y = top + index * line_height
        image[y:y + swatch, margin:margin + swatch] = rgb
        draw_text(image, label, margin + swatch + 2 * zoom, y, zoom)
    top += len(legend) * line_height + margin
    image[top:top + height, margin:margin + width] = picture
    write_png(args.out, image, {"Title": title[0], "Software": "scripts/change_map.py (generated file)", "Source": args.def_file})
    print(f"change_map: {len(used)} used spares, {drawn} nets, {args.out}")


if __name__ == "__main__":
    main()
