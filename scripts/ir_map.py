#!/usr/bin/env python3

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# GLYPHS
# A 5 x 9 cell: rows 0 to 6 stand on the baseline and rows 7 and 8 take descenders. Each pair of hex
# digits is one row, the most significant of the five bits on the left.
GLYPHS = {
    " ": "", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 00 0c 0c 04 08", ":": "00 0c 0c 00 0c 0c",
    "%": "18 19 02 04 08 13 03", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "-": "00 00 00 1f", "+": "00 04 04 1f 04 04", "=": "00 00 1f 00 1f", "_": "00 00 00 00 00 00 00 1f",
    "/": "00 01 02 04 08 10", ">": "08 04 02 01 02 04 08", "<": "02 04 08 10 08 04 02",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 0a 0a 04 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 00 0f 11 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 11 11 1e 10 10", "q": "00 00 0f 11 11 11 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 0a 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
}
GLYPH_ROWS = 9
ADVANCE = 6  # cell width plus one column of space

# COLOURS
BACKGROUND = 235
OVER_SHARE = (230, 0, 230)
OUTLINE = (0, 0, 0)
MACRO_FRAME = (110, 110, 110)


def text_size(text, zoom):
    return len(text) * ADVANCE * zoom - zoom, GLYPH_ROWS * zoom


def draw_text(image, text, left, top, zoom, rgb=(0, 0, 0)):
    width, height = text_size(text, zoom)
    if left < 0 or top < 0 or left + width > image.shape[1] or top + height > image.shape[0]:
        sys.exit(f"ir_map: the label '{text}' does not fit in the picture")
    for index, char in enumerate(text):
        if char not in GLYPHS:
            sys.exit(f"ir_map: no glyph for '{char}' in the label '{text}'")
        rows = [int(value, 16) for value in GLYPHS[char].split()]
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * zoom
                    x = left + (index * ADVANCE + column) * zoom
                    image[y:y + zoom, x:x + zoom] = rgb


def read_points(path, net, supply):
    xs, ys, drops, by_instance = [], [], [], {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed.issubset(reader.fieldnames):
            sys.exit(f"ir_map: {path} has no columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            if row["Terminal"] != net:
                sys.exit(f"ir_map: {path} line {line} is a pin of {row['Terminal']}, not of {net}")
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            # A rail above the supply or below ground means the wrong --supply, not a small drop.
            if not -1e-6 <= drop <= supply:
                sys.exit(f"ir_map: {path} line {line} reads {volts} V, outside 0 to {supply} V")
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop)
            by_instance[row["Instance"].replace("\\", "")] = drop
    if not xs:
        sys.exit(f"ir_map: {path} holds no pins")
    return np.array(xs), np.array(ys), np.array(drops), by_instance


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if found and "CLASS BLOCK" in body:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(def_path, sizes):
    text = Path(def_path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        sys.exit(f"ir_map: {def_path} has no DESIGN statement")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = {}
    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes[name.replace("\\", "")] = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
    return design.group(1), die, boxes


def read_bumps(path, net):
    # The header that flow/bumps.py writes: a chessboard with VDD at the first bump.
    text = Path(path).read_text()
    found = re.search(r"(\d+) x (\d+) bumps at ([\d.]+) um, pads of ([\d.]+) um, the first at \(([\d.]+), ([\d.]+)\)", text)
    if not found:
        sys.exit(f"ir_map: {path} has no bump header")
    columns, rows = int(found.group(1)), int(found.group(2))
    pitch, pad, left, bottom = (float(v) for v in found.groups()[2:])
    parity = 0 if net == "VDD" else 1
    return pad, [(left + c * pitch, bottom + r * pitch) for c in range(columns) for r in range(rows) if (c + r) % 2 == parity]


def colour(values):
    # Dark blue at no drop to red at the share, and one flat colour above it.
    stops = np.array([[0.0, 20, 20, 120], [0.25, 30, 90, 220], [0.5, 40, 190, 90], [0.75, 240, 220, 40], [1.0, 220, 30, 30]])
    clipped = np.clip(values, 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1)
    rgb[values > 1.0] = OVER_SHARE
    return rgb.astype(np.uint8)


def nice_step(span, most):
    base = 10.0 ** math.floor(math.log10(span / most))
    for factor in (1, 2, 2.5, 5, 10):
        if span / (factor * base) <= most:
            return factor * base
    return 10 * base


def decimals(step):
    for places in range(6):
        if abs(step * 10 ** places - round(step * 10 ** places)) < 1e-9:
            return places
    return 6


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")) for key, value in notes.items())
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of the static drop on one rail from the sign-off IR check's pin voltages.")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off IR check")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts at the corner of the check")
    parser.add_argument("--share", type=float, required=True, help="the level's share of the drop, in percent of the supply")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sources", help="the sources file of the top, for its bump pads")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per dot of the lettering")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 0 < args.share < 100:
        sys.exit(f"ir_map: a share of {args.share}% of the supply is not a share")

    xs, ys, drops, by_instance = read_points(args.voltage, args.net, args.supply)
    level, die, boxes = read_def(args.def_file, macro_sizes(args.lef))
    limit = args.supply * args.share / 100.0
    worst = drops.max()
    over_pins = int((drops > limit).sum())

    # DROP MAP
    width = int(round((die[2] - die[0]) * args.scale)) + 1
    height = int(round((die[3] - die[1]) * args.scale)) + 1
    peak = np.full((height, width), -1.0)
    columns = np.clip(((xs - die[0]) * args.scale).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - ys) * args.scale).astype(int), 0, height - 1)
    np.maximum.at(peak, (rows, columns), drops)

    # Empty pixels take the largest drop of their eight neighbours.
    padded = np.pad(peak, 1, constant_values=-1.0)
    around = np.max([padded[1 + dr:1 + dr + height, 1 + dc:1 + dc + width]
                     for dr in (-1, 0, 1) for dc in (-1, 0, 1)], axis=0)
    peak = np.where(peak >= 0, peak, around)

    # The check gives a macro (an SRAM or a lane) a single supply point, so its whole outline takes that
    # point's drop.
    def pixels(x1, y1, x2, y2):
        c1, c2 = sorted(int(round((v - die[0]) * args.scale)) for v in (x1, x2))
        r1, r2 = sorted(int(round((die[3] - v) * args.scale)) for v in (y1, y2))
        return max(r1, 0), min(r2, height - 1), max(c1, 0), min(c2, width - 1)

    for name, box in boxes.items():
        if name not in by_instance:
            sys.exit(f"ir_map: the macro {name} has no supply pin in {args.voltage}")
        r1, r2, c1, c2 = pixels(*box)
        peak[r1:r2 + 1, c1:c2 + 1] = by_instance[name]

    picture = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    covered = peak >= 0
    picture[covered] = colour(peak[covered] / limit)

    def frame(box, rgb):
        r1, r2, c1, c2 = pixels(*box)
        picture[r1, c1:c2 + 1] = rgb
        picture[r2, c1:c2 + 1] = rgb
        picture[r1:r2 + 1, c1] = rgb
        picture[r1:r2 + 1, c2] = rgb

    for box in boxes.values():
        frame(box, MACRO_FRAME)
    if args.sources:
        pad, centres = read_bumps(args.sources, args.net)
        for cx, cy in centres:
            frame((cx - pad / 2, cy - pad / 2, cx + pad / 2, cy + pad / 2), OUTLINE)

    # Ring every region over the share two pixels wide, so a single hot pin is still seen.
    over = peak > limit
    ring = np.pad(over, 2)
    grown = np.zeros_like(over)
    for dr in range(-2, 3):
        for dc in range(-2, 3):
            grown |= ring[2 + dr:2 + dr + height, 2 + dc:2 + dc + width]
    picture[grown & ~over] = OUTLINE

    # SCALE
    # 0 at the bottom, the share or the worst pin at the top, whichever is higher, with room above the
    # share for the over-share colour.
    zoom = args.zoom
    char_height = GLYPH_ROWS * zoom
    top_volts = max(limit * 1.25, worst * 1.05)
    bar_width = 10 * zoom
    bar_height = max(height - 2 * char_height, 40 * zoom)
    top_mv = top_volts * 1000
    top_percent = top_volts / args.supply * 100
    mv_step = nice_step(top_mv, 6)
    percent_step = nice_step(top_percent, 6)
    share_label = f"{args.share:g}% share"
    share_mv = f"{limit * 1000:.2f}"
    mv_labels = [(value, f"{value:.{decimals(mv_step)}f}") for value in np.arange(0, top_mv + 1e-9, mv_step)]
    percent_labels = [(value, f"{value:.{decimals(percent_step)}f}") for value in np.arange(0, top_percent + 1e-9, percent_step)]
    left_width = max(text_size(label, zoom)[0] for label in [share_mv, "mV"] + [label for _, label in mv_labels])
    right_width = max(text_size(label, zoom)[0] for label in [share_label, "%"] + [label for _, label in percent_labels])
    tick = 3 * zoom
    gap = 3 * zoom
    panel_width = 8 * zoom + left_width + gap + tick + bar_width + tick + gap + right_width + 4 * zoom

    # TITLE
    title = [
        f"{level}, {args.net} static drop",
        f"worst {worst * 1000:.2f} mV = {worst / args.supply * 100:.3f}% of {args.supply:g} V",
        f"share {args.share:g}% = {limit * 1000:.2f} mV, "
        + {0: "no pin over it", 1: "1 pin over it"}.get(over_pins, f"{over_pins} pins over it"),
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
    bar_left = margin + width + 8 * zoom + left_width + gap + tick
    bar_top = map_top + 2 * char_height
    bar_bottom = bar_top + bar_height - 1

    def bar_row(volts):
        return int(round(bar_bottom - volts / top_volts * (bar_height - 1)))

    levels = np.linspace(top_volts, 0.0, bar_height)
    image[bar_top:bar_bottom + 1, bar_left:bar_left + bar_width] = colour(levels / limit)[:, np.newaxis, :]
    share_row = bar_row(limit)
    image[share_row - zoom // 2:share_row - zoom // 2 + zoom, bar_left - tick:bar_left + bar_width + tick] = OUTLINE

    def label_at(row, text, side):
        y = min(max(row - char_height // 2, 0), image.shape[0] - char_height)
        if side == "left":
            x = bar_left - tick - gap - text_size(text, zoom)[0]
            image[row, bar_left - tick:bar_left] = OUTLINE
        else:
            x = bar_left + bar_width + tick + gap
            image[row, bar_left + bar_width:bar_left + bar_width + tick] = OUTLINE
        draw_text(image, text, x, y, zoom)

    # Ticks that would overlap the share's own label are left out.
    clear = char_height + 3 * zoom
    for value, text in mv_labels:
        row = bar_row(value / 1000)
        if abs(row - share_row) >= clear:
            label_at(row, text, "left")
    for value, text in percent_labels:
        row = bar_row(value / 100 * args.supply)
        if abs(row - share_row) >= clear:
            label_at(row, text, "right")
    label_at(share_row, share_mv, "left")
    label_at(share_row, share_label, "right")
    draw_text(image, "mV", bar_left - tick - gap - text_size("mV", zoom)[0], map_top, zoom)
    draw_text(image, "%", bar_left + bar_width + tick + gap, map_top, zoom)

    write_png(args.out, image, {
        "Software": "scripts/ir_map.py (generated file)",
        "Source": args.voltage,
        "Description": f"static drop of {level} on {args.net}, worst {worst * 1000:.2f} mV, "
                       f"share {args.share}% of {args.supply} V ({limit * 1000:.2f} mV)",
    })
    print(f"ir_map: {level} {args.net} {len(drops)} pins, worst {worst * 1000:.2f} mV "
          f"({worst / args.supply * 100:.3f}%), share {args.share}% = {limit * 1000:.2f} mV, "
          f"{over_pins} pins over it, {args.out}")


if __name__ == "__main__":
    main()
