#!/usr/bin/env python3

import argparse
import csv
import math
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True  # no cache of ir_map in scripts/
from ir_map import GLYPH_ROWS, OUTLINE, colour, decimals, draw_text, macro_sizes, nice_step, read_def, text_size, write_png

HEADER = ["x0", "y0", "x1", "y1", "value (%)"]
NO_DATA = (235, 235, 235)
MACRO_FRAME = (255, 255, 255)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_gcells(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            fail(f"{path} starts with {','.join(header)}, not with the heat map's {','.join(HEADER)}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                fail(f"{path} line {line} has {len(fields)} fields, not {len(HEADER)}")
            try:
                x0, y0, x1, y1, value = (float(field) for field in fields)
            except ValueError:
                fail(f"{path} line {line} holds a field that is not a number: {','.join(fields)}")
            if not all(math.isfinite(v) for v in (x0, y0, x1, y1, value)) or x1 <= x0 or y1 <= y0 or value < 0:
                fail(f"{path} line {line} is no gcell: {','.join(fields)}")
            rows.append((x0, y0, x1, y1, value))
    if not rows:
        fail(f"{path} holds no gcells")
    return np.array(rows)


def rounding(values):
    # The heat map is written with four significant figures, so an edge of the dump may miss the true
    # edge by half a unit in the fourth figure.
    values = np.abs(np.asarray(values, dtype=float))
    figures = np.floor(np.log10(np.where(values > 0, values, 1.0)))
    return np.where(values > 0, 0.5 * 10.0 ** (figures - 3), 0.0) + 1e-9


def main():
    parser = argparse.ArgumentParser(description="Picture of the routing congestion heat map of a global route.")
    parser.add_argument("--congestion", required=True, help="the Routing heat map dumped by flow/congestion.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF that was routed")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the outlines")
    parser.add_argument("--stage", help="the stage named in the title (the DEF's name if left out)")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per dot of the lettering")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gcells = read_gcells(args.congestion)
    if not Path(args.def_file).is_file():
        fail(f"no DEF {args.def_file}")
    # The DEF reader of the drop maps stops with its own name on a DEF without a design, and raises on one
    # without units, die or components.
    try:
        level, die, boxes = read_def(args.def_file, macro_sizes(args.lef))
    except SystemExit as error:
        fail(str(error).replace("ir_map: ", "", 1))
    except (AttributeError, IndexError, ValueError):
        fail(f"{args.def_file} has no UNITS, DIEAREA or COMPONENTS section")
    stage = args.stage or Path(args.def_file).stem

    # EXTENT AGAINST THE DIE
    extent = [gcells[:, 0].min(), gcells[:, 1].min(), gcells[:, 2].max(), gcells[:, 3].max()]
    if (np.abs(np.array(extent) - die) > rounding(die)).any():
        fail(f"{args.congestion} spans ({extent[0]:g}, {extent[1]:g}) to ({extent[2]:g}, {extent[3]:g}) um, "
             f"but the die of {args.def_file} is ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um")

    # FIGURES
    values = gcells[:, 4]
    worst_index = int(values.argmax())
    worst = values[worst_index]
    over_90 = int((values > 90).sum())
    over_100 = int((values > 100).sum())
    share_90 = over_90 / len(values) * 100
    share_100 = over_100 / len(values) * 100

    # A gcell over a macro, even in part, reads high from the macro's blockages, so the shares are also
    # given for the gcells clear of every macro. Each gcell is grown by the dump's rounding for this test,
    # since a gcell may reach into a macro by less than the rounding.
    left = gcells[:, 0] - rounding(gcells[:, 0])
    bottom = gcells[:, 1] - rounding(gcells[:, 1])
    right = gcells[:, 2] + rounding(gcells[:, 2])
    top = gcells[:, 3] + rounding(gcells[:, 3])
    clear = np.ones(len(values), dtype=bool)
    for x1, y1, x2, y2 in boxes.values():
        clear &= ~((right > x1) & (left < x2) & (top > y1) & (bottom < y2))
    if not clear.any():
        fail(f"every gcell of {args.congestion} meets a macro of {args.def_file}")
    clear_90 = (values[clear] > 90).mean() * 100
    clear_100 = (values[clear] > 100).mean() * 100
    clear_index = int(np.where(clear, values, -1.0).argmax())
    clear_x = (gcells[clear_index, 0] + gcells[clear_index, 2]) / 2
    clear_y = (gcells[clear_index, 1] + gcells[clear_index, 3]) / 2
    if clear[worst_index]:
        worst_text = f"worst gcell {worst:.1f}% at ({clear_x:.1f}, {clear_y:.1f}) um"
    else:
        worst_text = (f"worst gcell {worst:.1f}% at a macro, {values[clear_index]:.1f}% clear of them "
                      f"at ({clear_x:.1f}, {clear_y:.1f}) um")

    # CONGESTION MAP
    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))

    def pixels(x1, y1, x2, y2):
        c1, c2 = sorted(int(round((v - die[0]) * args.scale)) for v in (x1, x2))
        r1, r2 = sorted(int(round((die[3] - v) * args.scale)) for v in (y1, y2))
        return max(r1, 0), min(r2, height), max(c1, 0), min(c2, width)

    load = np.full((height, width), -1.0)
    for x0, y0, x1, y1, value in gcells:
        r1, r2, c1, c2 = pixels(x0, y0, x1, y1)
        load[r1:max(r2, r1 + 1), c1:max(c2, c1 + 1)] = value
    picture = np.full((height, width, 3), NO_DATA, dtype=np.uint8)
    covered = load >= 0
    picture[covered] = colour(load[covered] / 100.0)

    # Every gcell over capacity is ringed as well, because one alone is a few pixels wide.
    over = load > 100
    ring = np.pad(over, 2)
    grown = np.zeros_like(over)
    for dr in range(-2, 3):
        for dc in range(-2, 3):
            grown |= ring[2 + dr:2 + dr + height, 2 + dc:2 + dc + width]
    picture[grown & ~over] = OUTLINE

    def frame(box, rgb, grow=0):
        r1, r2, c1, c2 = pixels(*box)
        r1, c1 = max(r1 - grow, 0), max(c1 - grow, 0)
        r2, c2 = min(max(r2 - 1, r1) + grow, height - 1), min(max(c2 - 1, c1) + grow, width - 1)
        picture[r1, c1:c2 + 1] = rgb
        picture[r2, c1:c2 + 1] = rgb
        picture[r1:r2 + 1, c1] = rgb
        picture[r1:r2 + 1, c2] = rgb

    for box in boxes.values():
        frame(box, MACRO_FRAME)
    frame(gcells[clear_index, :4], OUTLINE, grow=2)

    # SCALE
    zoom = args.zoom
    char_height = GLYPH_ROWS * zoom
    top_percent = max(125.0, worst * 1.05)
    step = nice_step(top_percent, 6)
    ticks = [(value, f"{value:.{decimals(step)}f}") for value in np.arange(0, top_percent + 1e-9, step)]
    full_label = "100 full"
    heading = "% of capacity"
    tick = 3 * zoom
    gap = 3 * zoom
    bar_width = 10 * zoom
    labels_width = max(text_size(text, zoom)[0] for text in [full_label] + [text for _, text in ticks])
    panel_width = max(8 * zoom + bar_width + tick + gap + labels_width, 8 * zoom + text_size(heading, zoom)[0]) + 4 * zoom
    bar_height = max(height - 2 * char_height, 40 * zoom)

    # TITLE
    title = [
        f"{level}, routing congestion after {stage}",
        f"global route of {Path(args.def_file).parent.name}/{Path(args.def_file).name}",
        f"{worst_text} (boxed)",
        f"over 90%: {share_90:.2f}% of {len(values)} gcells ({over_90}), {clear_90:.2f}% clear of the macros",
        f"over 100%: {share_100:.2f}% of {len(values)} gcells ({over_100}), {clear_100:.2f}% clear of the macros",
    ]
    margin = 4 * zoom
    line_height = char_height + 3 * zoom
    title_height = len(title) * line_height + 2 * zoom
    canvas_width = max(width + panel_width, max(text_size(line, zoom)[0] for line in title)) + 2 * margin
    canvas_height = title_height + max(height, bar_height + 3 * char_height) + 2 * margin
    image = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)
    for index, line in enumerate(title):
        draw_text(image, line, margin, margin + index * line_height, zoom)

    map_top = margin + title_height
    image[map_top:map_top + height, margin:margin + width] = picture

    # COLOUR BAR
    bar_left = margin + width + 8 * zoom
    bar_top = map_top + 2 * char_height
    bar_bottom = bar_top + bar_height - 1

    def bar_row(percent):
        return int(round(bar_bottom - percent / top_percent * (bar_height - 1)))

    levels = np.linspace(top_percent, 0.0, bar_height)
    image[bar_top:bar_bottom + 1, bar_left:bar_left + bar_width] = colour(levels / 100.0)[:, np.newaxis, :]

    def label_at(row, text):
        image[row, bar_left + bar_width:bar_left + bar_width + tick] = OUTLINE
        y = min(max(row - char_height // 2, 0), image.shape[0] - char_height)
        draw_text(image, text, bar_left + bar_width + tick + gap, y, zoom)

    full_row = bar_row(100.0)
    room = char_height + 3 * zoom
    for value, text in ticks:
        row = bar_row(value)
        if abs(row - full_row) >= room:
            label_at(row, text)
    image[full_row - zoom // 2:full_row - zoom // 2 + zoom, bar_left - tick:bar_left + bar_width + tick] = OUTLINE
    label_at(full_row, full_label)
    draw_text(image, heading, bar_left, map_top, zoom)

    write_png(args.out, image, {
        "Software": "scripts/congestion_map.py (generated file)",
        "Source": f"{args.congestion}, {args.def_file}",
        "Description": f"routing congestion of {level} after {stage}, {worst_text}, "
                       f"{share_90:.2f}% of gcells over 90%, {share_100:.2f}% over 100%",
    })
    print(f"congestion_map: {level} {stage} {len(values)} gcells, {worst_text}, over 90% {share_90:.2f}% ({over_90}), "
          f"over 100% {share_100:.2f}% ({over_100}), clear of the macros {clear_90:.2f}% and {clear_100:.2f}%, {args.out}")


if __name__ == "__main__":
    main()
