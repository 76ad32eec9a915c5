#!/usr/bin/env python3
"""Picture of the static drop on one supply rail, from the pin voltages that the sign-off IR check writes.

Each cell supply pin is a point; a pixel shows the largest drop of the points in it, and an empty pixel takes
the largest of its neighbours. The check gives a macro (an SRAM or a lane) one point, so its outline (from the
DEF and the LEFs) is filled with that point's colour and framed in grey. The colour runs from dark blue (no
drop) through green and yellow to red at the level's share of the drop limit, and pixels above the share are
white. The bump pads of the rail (from the sources file) are framed in black. A strip under the map shows the
scale from 0 to the share.

The script only draws: the figures of record are the sign-off report's.
"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_points(path, net, supply):
    """(x, y, drop in volts) of every pin in the voltage file, and the drop at each instance."""
    xs, ys, drops, by_instance = [], [], [], {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed.issubset(reader.fieldnames):
            sys.exit(f"ir_map: {path} has no columns {sorted(needed)}")
        for row in reader:
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - volts if net == "VDD" else volts)
            by_instance[row["Instance"].replace("\\", "")] = drops[-1]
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


def macro_boxes(def_path, sizes):
    text = Path(def_path).read_text()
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
    return die, boxes


def read_bumps(path, net):
    """Bump centres of the net, from the header that flow/bumps.py writes (a chessboard, VDD at the first)."""
    text = Path(path).read_text()
    found = re.search(r"(\d+) x (\d+) bumps at ([\d.]+) um, pads of ([\d.]+) um, the first at \(([\d.]+), ([\d.]+)\)", text)
    if not found:
        sys.exit(f"ir_map: {path} has no bump header")
    columns, rows = int(found.group(1)), int(found.group(2))
    pitch, pad, left, bottom = (float(v) for v in found.groups()[2:])
    parity = 0 if net == "VDD" else 1
    return pad, [(left + c * pitch, bottom + r * pitch) for c in range(columns) for r in range(rows) if (c + r) % 2 == parity]


def colour(values):
    """Values in [0, 1] to RGB; above 1 white."""
    stops = np.array([[0.0, 20, 20, 120], [0.25, 30, 90, 220], [0.5, 40, 190, 90], [0.75, 240, 220, 40], [1.0, 220, 30, 30]])
    clipped = np.clip(values, 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1)
    rgb[values > 1.0] = 255
    return rgb.astype(np.uint8)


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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off IR check")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts at the corner of the check")
    parser.add_argument("--share", type=float, required=True, help="the level's share of the drop, in percent")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sources", help="the sources file of the top, for its bump pads")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    xs, ys, drops, by_instance = read_points(args.voltage, args.net, args.supply)
    die, boxes = macro_boxes(args.def_file, macro_sizes(args.lef))
    limit = args.supply * args.share / 100.0
    width = int(round((die[2] - die[0]) * args.scale)) + 1
    height = int(round((die[3] - die[1]) * args.scale)) + 1

    worst = np.full((height, width), -1.0)
    columns = np.clip(((xs - die[0]) * args.scale).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - ys) * args.scale).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), drops)
    # Empty pixels take the largest drop of their eight neighbours.
    padded = np.pad(worst, 1, constant_values=-1.0)
    around = np.max([padded[1 + dr:1 + dr + height, 1 + dc:1 + dc + width]
                     for dr in (-1, 0, 1) for dc in (-1, 0, 1)], axis=0)
    worst = np.where(worst >= 0, worst, around)
    image = np.full((height, width, 3), 235, dtype=np.uint8)
    covered = worst >= 0
    image[covered] = colour(worst[covered] / limit)

    def fill(x1, y1, x2, y2, rgb):
        c1, c2 = sorted(int(round((v - die[0]) * args.scale)) for v in (x1, x2))
        r1, r2 = sorted(int(round((die[3] - v) * args.scale)) for v in (y1, y2))
        image[max(r1, 0):min(r2, height - 1) + 1, max(c1, 0):min(c2, width - 1) + 1] = rgb

    def frame(x1, y1, x2, y2, rgb):
        c1, c2 = sorted(int(round((v - die[0]) * args.scale)) for v in (x1, x2))
        r1, r2 = sorted(int(round((die[3] - v) * args.scale)) for v in (y1, y2))
        c1, c2 = max(c1, 0), min(c2, width - 1)
        r1, r2 = max(r1, 0), min(r2, height - 1)
        image[r1, c1:c2 + 1] = rgb
        image[r2, c1:c2 + 1] = rgb
        image[r1:r2 + 1, c1] = rgb
        image[r1:r2 + 1, c2] = rgb

    for name, box in boxes.items():
        if name not in by_instance:
            sys.exit(f"ir_map: the macro {name} has no supply pin in {args.voltage}")
        fill(*box, colour(np.array([by_instance[name] / limit]))[0])
        frame(*box, (110, 110, 110))
    if args.sources:
        pad, centres = read_bumps(args.sources, args.net)
        for cx, cy in centres:
            frame(cx - pad / 2, cy - pad / 2, cx + pad / 2, cy + pad / 2, (0, 0, 0))

    # Scale strip: 0 at the left to the share at the right, then a white block for above.
    strip_height = max(12, height // 40)
    strip = np.full((strip_height + 4, width, 3), 255, dtype=np.uint8)
    ramp = colour(np.linspace(0.0, 1.0, int(width * 0.9)))
    strip[4:, :ramp.shape[0]] = ramp[np.newaxis, :, :]
    image = np.concatenate([image, strip], axis=0)
    write_png(args.out, image, {
        "Software": "scripts/ir_map.py (generated file)",
        "Source": args.voltage,
        "Description": f"static drop on {args.net}, scale 0 to {args.share}% of {args.supply} V ({limit * 1000:.2f} mV)",
    })
    print(f"ir_map: {args.net} {len(drops)} pins, worst {drops.max() * 1000:.2f} mV "
          f"({drops.max() / args.supply * 100:.3f}%), share {args.share}% = {limit * 1000:.2f} mV, {args.out}")


if __name__ == "__main__":
    main()
