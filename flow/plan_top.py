#!/usr/bin/env python3
"""Outline, partition and SRAM slots and pin regions of the top level, written as Tcl for the layout stages."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_SPACING = 0.080   # over the 0.072 um that M4 keeps from wide metal
PIN_GRID = 2.160    # rows (0.27) and M4 tracks (0.048) meet every 2.16 um
M5_OFFSET, M5_PITCH = 0.012, 0.048
PIN_DEPTH = 0.024   # how far an SRAM's M4 pin reaches in from its edge
FRAME_STORE = "fakeram7_2048x39"
GRAIN = "fakeram_256x64"
HISTOGRAM = "fakeregfile_128x64"
LANE = "tmo_lane"


def snap(value, step, up=True):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step, 4)


def on_m5_track(pin_x):
    """Whether an M5 track centre lies on a macro pin that starts at pin_x and is PIN_DEPTH wide."""
    first = math.ceil((pin_x - M5_OFFSET) / M5_PITCH - 1e-9)
    return M5_OFFSET + first * M5_PITCH <= pin_x + PIN_DEPTH + 1e-9


def lef_size(path, master):
    text = Path(path).read_text()
    found = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"plan_top: no SIZE of {master} in {path}")
    return float(found.group(1)), float(found.group(2))


def cell_areas(report):
    cells = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"[\d.]+$", fields[1]) and fields[2] != "cells":
            cells[fields[2]] = (int(fields[0]), float(fields[1]))
    if not cells:
        sys.exit(f"plan_top: no cells read from {report}")
    return cells


def tcl_slots(slots):
    return "{" + " ".join(f"{{{x} {y} {o}}}" for x, y, o in slots) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--spine-utilization", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--grain-channel", type=float, required=True)
    parser.add_argument("--store-channel", type=float, required=True)
    parser.add_argument("--histogram-channel", type=float, required=True)
    parser.add_argument("--lane-halo", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this outline, as a speed grade keeps its release's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # AREA
    cells = cell_areas(args.cells)
    sizes = {m: lef_size(Path(args.lef_dir) / f"{m}.lef", m) for m in (FRAME_STORE, GRAIN, HISTOGRAM)}
    # Slots are a whole number of sites wide, so SRAMs that abut stay on the site grid. The SRAMs' M4
    # shapes reach their edges, and the 0.02 um that the snap alone leaves breaks the M4 spacing rule,
    # so each slot holds the macro and at least MACRO_SPACING of free edge.
    slot = {m: snap(sizes[m][0] + MACRO_SPACING, SITE_WIDTH) for m in sizes}
    lane_width, lane_height = lef_size(args.lane_lef, LANE)
    counts = {m: cells.get(m, (0, 0.0))[0] for m in (FRAME_STORE, GRAIN, HISTOGRAM, LANE)}
    expected = {FRAME_STORE: 3, GRAIN: 6, HISTOGRAM: 2, LANE: 4}
    if counts != expected:
        sys.exit(f"plan_top: macro counts {counts}, expected {expected}")
    flops = sum(count for name, (count, _) in cells.items() if re.match(r"DFF[HL]QNx\d_", name))
    standard = sum(area for name, (_, area) in cells.items() if name not in expected) + flops * 0.27 * ROW_HEIGHT
    macros = sum(counts[m] * sizes[m][0] * sizes[m][1] for m in (FRAME_STORE, GRAIN, HISTOGRAM))

    # OUTLINE
    # Two lanes stand on each side of the spine, one above the other, with a plain channel between them.
    # The spine is as wide as its cells and SRAMs need at the planned utilization, and no narrower than
    # the row of six grain SRAMs across its north edge.
    channel = snap(args.channel, 2 * ROW_HEIGHT, up=False)
    height = round(2 * lane_height + channel, 4)
    grain_height = sizes[GRAIN][1]
    grain_channel = snap(args.grain_channel, SITE_WIDTH)
    grain_row = 6 * slot[GRAIN] + 3 * grain_channel + 2 * args.lane_halo
    spine = snap(max((standard + macros) / args.spine_utilization / height, grain_row), SITE_WIDTH)
    if args.die:
        if abs(args.die[1] - height) > 1e-3:
            sys.exit(f"plan_top: the lanes and channel give a height of {height}, not {args.die[1]}")
        spine = round(args.die[0] - 2 * lane_width, 4)
    width = round(2 * lane_width + spine, 4)
    west, east = lane_width, round(lane_width + spine, 4)

    # LANES
    # Every pin edge faces the spine and every pin group the die centre.
    upper = round(lane_height + channel, 4)
    if abs(upper / PIN_GRID - round(upper / PIN_GRID)) > 1e-6:
        sys.exit(f"plan_top: the upper lanes at {upper} um would put their M4 pins off the top's tracks")
    lanes = [(0.0, upper, "R0"), (0.0, 0.0, "MX"), (east, upper, "MY"), (east, 0.0, "R180")]

    # GRAIN SRAMS
    # Across the north edge in three facing pairs, pins into a channel between the two of a pair.
    # The SRAM pins are M4 stubs that the router reaches only on a track, so every SRAM stands at a
    # height on both the row and the track grid.
    grain_y = snap(height - grain_height, PIN_GRID, up=False)
    grain = []
    x = snap(west + args.lane_halo, SITE_WIDTH)
    for pair in range(3):
        grain.append((round(x, 4), grain_y, "MY"))
        x += slot[GRAIN] + grain_channel
        grain.append((round(x, 4), grain_y, "R0"))
        x += slot[GRAIN]

    # FRAME STORE
    # Upright under the grain row. The first two stand back to back, pins out; the third faces the second
    # across a channel.
    store_width, store_height = sizes[FRAME_STORE]
    store_channel = snap(args.store_channel, SITE_WIDTH)
    group = 3 * slot[FRAME_STORE] + store_channel
    store_y = snap(grain_y - store_height, PIN_GRID, up=False)
    store_x = snap(west + (spine - group) / 2, SITE_WIDTH)
    store = [(store_x, store_y, "R0"),
             (round(store_x + slot[FRAME_STORE], 4), store_y, "MY"),
             (round(store_x + 2 * slot[FRAME_STORE] + store_channel, 4), store_y, "R0")]
    if store_y < sizes[HISTOGRAM][1] + 2 * ROW_HEIGHT:
        sys.exit(f"plan_top: {store_y} um under the frame store leaves no room for the histogram banks")

    # HISTOGRAM BANKS
    # Against the south edge under the frame store, pins facing each other. Their 213 pins are the
    # densest edge of the die, and where an M5 track crossed the pins the router dropped vias onto
    # neighbouring pins and broke cut spacing. Each bank is moved by whole sites until its pin edge
    # lies between M5 tracks, so the pins are reached on M4.
    bank_width = sizes[HISTOGRAM][0]
    west_bank = store_x
    while on_m5_track(west_bank + bank_width - PIN_DEPTH):
        west_bank = round(west_bank + SITE_WIDTH, 4)
    east_bank = snap(west_bank + bank_width + args.histogram_channel, SITE_WIDTH)
    while on_m5_track(east_bank):
        east_bank = round(east_bank + SITE_WIDTH, 4)
    histogram = [(west_bank, 0.0, "MY"), (east_bank, 0.0, "R0")]

    # PINS
    # Pixels in on the west edge and out on the east edge, both in the channel between the lanes.
    # The slave, the interrupt and the test and clock ports sit on the north edge over the spine.
    pins = {"west": (round(lane_height + 0.5, 3), round(lane_height + channel - 0.5, 3)),
            "east": (round(lane_height + 0.5, 3), round(lane_height + channel - 0.5, 3)),
            "north": (round(west + 1.0, 3), round(east - 1.0, 3))}
    channels = [(0.0, lane_height, lane_width, upper), (east, lane_height, width, upper)]

    # RESULT
    utilization = (standard + macros) / (spine * height)
    lines = [
        f"# written by flow/plan_top.py from {args.cells}",
        f"set die_width {width}",
        f"set die_height {height}",
        f"set lane_slots {tcl_slots(lanes)}",
        f"set macro_slots [dict create {FRAME_STORE} {tcl_slots(store)} {GRAIN} {tcl_slots(grain)} "
        f"{HISTOGRAM} {tcl_slots(histogram)}]",
        f"set channels {{{' '.join('{' + ' '.join(map(str, box)) + '}' for box in channels)}}}",
        f"set pin_regions [dict create {' '.join(f'{edge} {{{lo} {hi}}}' for edge, (lo, hi) in pins.items())}]",
        f"set spine {{{west} {east}}}",
        f"set planned_utilization {utilization:.4f}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"plan_top: {width} x {height} um, spine {spine} um, cells {standard:.0f} um2 with scan, "
          f"SRAMs {macros:.0f} um2, spine utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
