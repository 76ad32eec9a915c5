#!/usr/bin/env python3

import argparse
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from check_spares import CLOCKS, REACH, Layout, find_spares, group_of, logic_cells
from ir_map import MACRO_FRAME, draw_text, text_size, write_png

CELL = (215, 215, 215)
MACRO_FILL = (240, 240, 240)
OUT_OF_REACH = (160, 0, 200)
CENTRE = (0, 0, 0)
GATE = (30, 90, 220)
TIE = (40, 170, 90)
FLOP = {"clk": (220, 30, 30), "hclk": (230, 140, 0)}
UNKNOWN_CLOCK = (230, 0, 230)


def main():
    parser = argparse.ArgumentParser(description="Picture of a level's spare groups over its layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", help="the level's name for the title, the design's by default")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per dot of the lettering")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef)
    spares, _ = find_spares(layout)
    die = layout.die
    width = int(round((die[2] - die[0]) * args.scale)) + 1
    height = int(round((die[3] - die[1]) * args.scale)) + 1
    picture = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return (min(max(int(round((die[3] - y) * args.scale)), 0), height - 1),
                min(max(int(round((x - die[0]) * args.scale)), 0), width - 1))

    # MACROS AND CELLS
    for inst in layout.components:
        kind = layout.master(inst)[0]
        if kind.startswith("BLOCK"):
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

    # LOGIC OUT OF REACH
    groups = defaultdict(list)
    for inst in spares:
        if group_of(inst) is not None:
            groups[group_of(inst)].append(layout.centre(inst))
    centres = np.array([np.mean(points, axis=0) for points in groups.values()]).reshape(-1, 2)
    logic, _ = logic_cells(layout, spares)
    far = []
    for inst in logic:
        x, y = layout.centre(inst)
        if not len(centres) or np.hypot(centres[:, 0] - x, centres[:, 1] - y).min() > REACH:
            far.append((x, y))
    for x, y in far:
        row, column = pixel(x, y)
        picture[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = OUT_OF_REACH

    # SPARES
    clocks = Counter()
    size = max(1, int(round(args.scale * 0.4)))
    for inst, kind in spares.items():
        if kind == "flop":
            net = layout.term_net.get((inst, "CLK"))
            port = layout.clock_root(net)[0] if net else None
            clocks[port if port in CLOCKS else "none"] += 1
            rgb = FLOP.get(port, UNKNOWN_CLOCK)
        else:
            rgb = TIE if kind == "tie" else GATE
        row, column = pixel(*layout.centre(inst))
        picture[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = rgb
    for cx, cy in centres:
        row, column = pixel(cx, cy)
        picture[row, max(column - 3, 0):column + 4] = CENTRE
        picture[max(row - 3, 0):row + 4, column] = CENTRE

    # TITLE AND LEGEND
    zoom = args.zoom
    placed = sum(1 for inst in layout.components if layout.standard(inst))
    gates = sum(1 for kind in spares.values() if kind not in ("flop", "tie"))
    ties = sum(1 for kind in spares.values() if kind == "tie")
    title = [f"{args.level or layout.design}: spare cells of {Path(args.def_file).stem}",
             f"{len(groups)} groups, {len(spares)} spares = {100 * len(spares) / max(placed, 1):.2f}% of {placed} placed cells"]
    legend = [(GATE, f"spare gates, buffers and inverters ({gates})"), (TIE, f"spare ties ({ties})")]
    legend += [(FLOP[clock], f"spare flops on {clock} ({clocks[clock]})") for clock in CLOCKS if clocks[clock]]
    if clocks["none"]:
        legend.append((UNKNOWN_CLOCK, f"spare flops on no clock port ({clocks['none']})"))
    legend += [(CENTRE, "group centre"), (OUT_OF_REACH, f"logic cells over {REACH:g} um from every group ({len(far)})"),
               (MACRO_FRAME, "macros"), (CELL, "other cells")]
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
    write_png(args.out, image, {"Title": title[0], "Software": "scripts/spare_map.py (generated file)", "Source": args.def_file})
    print(f"spare_map: {args.level or layout.design} {len(groups)} groups, {len(spares)} spares, {args.out}")


if __name__ == "__main__":
    main()
