#!/usr/bin/env python3
"""Supply sources of the top for the sign-off drop analysis: the bump pads, as points on the M9 straps under them."""

import argparse
import re
import sys
from pathlib import Path


def straps(def_text, net, layer, units):
    """Centre x and y range of each upright strap of the net on the layer."""
    found = re.search(rf"^\s*- {net} .*?;\s*$", def_text.split("SPECIALNETS", 1)[1], re.M | re.S)
    if not found:
        sys.exit(f"bumps: no special net {net}")
    result = []
    for x1, y1, x2, y2 in re.findall(rf"{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(0)):
        if x1 == x2:
            result.append((int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(v) / units for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    layer = "M9"
    nets = {"VDD": straps(text, "VDD", layer, units), "VSS": straps(text, "VSS", layer, units)}

    # BUMPS
    # A bump every pitch both ways, as many as fit with their whole pad on the die, the array centred on
    # it, VDD and VSS alternating like a chessboard. Each pad feeds every strap of its net under it, at
    # points a step apart along the strap.
    points = {"VDD": [], "VSS": []}
    columns = int((width - args.pad) // args.pitch) + 1
    rows = int((height - args.pad) // args.pitch) + 1
    left = (width - (columns - 1) * args.pitch) / 2
    bottom = (height - (rows - 1) * args.pitch) / 2
    for column in range(columns):
        for row in range(rows):
            x = left + column * args.pitch
            y = bottom + row * args.pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [strap for strap in nets[net] if abs(strap[0] - x) <= args.pad / 2]
            if not under:
                sys.exit(f"bumps: no {net} strap on {layer} under the bump at ({x}, {y})")
            steps = int(args.pad // args.step)
            for strap_x, low, high in under:
                for k in range(steps + 1):
                    point_y = y - args.pad / 2 + k * args.step
                    if low <= point_y <= high:
                        points[net].append((strap_x, round(point_y, 3)))

    lines = [f"# written by flow/bumps.py from {args.def_file}: {columns} x {rows} bumps at {args.pitch} um,"
             f" pads of {args.pad} um, the first at ({left:.2f}, {bottom:.2f})", "[power]"]
    for net, found in points.items():
        entries = ", ".join(f'["{layer}", {x}, {y}]' for x, y in found)
        lines.append(f"sources.{net} = [{entries}]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"bumps: {columns * rows} bumps, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS source points")


if __name__ == "__main__":
    main()
