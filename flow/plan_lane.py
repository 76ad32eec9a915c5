#!/usr/bin/env python3
"""Outline, bank slots and pin regions of the lane partition, written as Tcl for the layout stages."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
BANK_PIN_GRID = 2.160    # rows (0.27) and M4 tracks (0.048) meet every 2.16 um
BANK_MASTER = "fakeram7_256x34"
PIN_ORDER = ["in_", "ld_", "out_", "cfg_", "bist_", "test"]   # from the end nearest the die centre
TEST_PORTS = {"clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}


def snap(value, step, up=True):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step, 4)


def lef_size(lef_dir, master):
    text = (Path(lef_dir) / f"{master}.lef").read_text()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not found:
        sys.exit(f"plan_lane: no SIZE in the LEF of {master}")
    return float(found.group(1)), float(found.group(2))


def cell_areas(report):
    """Cell counts and Liberty areas from the synthesis cell report."""
    cells = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"[\d.]+$", fields[1]) and fields[2] != "cells":
            cells[fields[2]] = (int(fields[0]), float(fields[1]))
    if not cells:
        sys.exit(f"plan_lane: no cells read from {report}")
    return cells


def port_widths(netlist):
    """Bits of each port of the netlist's module."""
    widths = {}
    for direction, vector, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", Path(netlist).read_text(), re.M):
        bits = 1
        if vector:
            high, low = map(int, vector[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            widths[name.strip().lstrip("\\")] = bits
    if not widths:
        sys.exit(f"plan_lane: no ports read from {netlist}")
    return widths


def group_of(port):
    if port in TEST_PORTS:
        return "test"
    for prefix in PIN_ORDER[:-1]:
        if port.startswith(prefix):
            return prefix
    sys.exit(f"plan_lane: port {port} belongs to no pin group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--bank-gap", type=float, required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--pin-offset", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this outline, as a speed grade keeps its release's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # AREA
    cells = cell_areas(args.cells)
    bank_width, bank_height = lef_size(args.lef_dir, BANK_MASTER)
    banks = cells.get(BANK_MASTER, (0, 0.0))[0]
    if banks != 4:
        sys.exit(f"plan_lane: {banks} instances of {BANK_MASTER}, four expected")
    flops = sum(count for name, (count, _) in cells.items() if re.match(r"DFF[HL]QNx\d_", name))
    scan_growth = flops * (1.350 - 1.080) * ROW_HEIGHT
    standard = sum(area for name, (_, area) in cells.items() if name != BANK_MASTER) + scan_growth
    macros = banks * bank_width * bank_height
    core = (standard + macros) / args.utilization

    # OUTLINE
    # The top mirrors two copies about the x axis, which puts a pin at the outline's height less its own.
    # The M4 pins then stay on the top's M4 tracks only if the height is 4 rows over a multiple of 8.
    width = snap(math.sqrt(core / args.aspect), SITE_WIDTH)
    rows = math.ceil((width * args.aspect / ROW_HEIGHT - 4) / 8) * 8 + 4
    height = round(rows * ROW_HEIGHT, 4)
    if args.die:
        width, height = args.die

    # BANKS
    # Two columns of two banks stand against the west edge, pins facing each other across the datapath.
    # The bank pins are M4 stubs that the router reaches only on a track, and a bank is 42 um high, so
    # the upper bank starts at the first height above it that is on both the row and the track grid.
    upper = snap(bank_height, BANK_PIN_GRID)
    east = snap(bank_width + args.bank_gap, SITE_WIDTH)
    slots = [(0.0, 0.0, "MY"), (0.0, upper, "MY"), (east, 0.0, "R0"), (east, upper, "R0")]

    # PINS
    groups = {name: 0 for name in PIN_ORDER}
    for port, bits in port_widths(args.netlist).items():
        groups[group_of(port)] += bits
    regions = []
    start = args.pin_offset
    for name in PIN_ORDER:
        end = start + groups[name] * args.pin_pitch
        regions.append((name, round(start, 3), round(end, 3)))
        start = end + 1.0
    if start > height / 2:
        sys.exit(f"plan_lane: the pins take {start:.1f} um, more than half of the {height} um edge")

    # RESULT
    utilization = (standard + macros) / (width * height)
    lines = [
        f"# written by flow/plan_lane.py from {args.cells}",
        f"set die_width {width}",
        f"set die_height {height}",
        f"set bank_master {BANK_MASTER}",
        f"set bank_slots {{{' '.join(f'{{{x} {y} {o}}}' for x, y, o in slots)}}}",
        f"set bank_band_x {{{bank_width} {east}}}",
        f"set bank_band_y {{0.0 {round(upper + bank_height, 3)}}}",
        f"set pin_regions {{{' '.join(f'{{{n} {a} {b}}}' for n, a, b in regions)}}}",
        f"set planned_utilization {utilization:.4f}",
        f"set planned_flops {flops}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"plan_lane: {width} x {height} um, cells {standard:.0f} um2 with scan, banks {macros:.0f} um2, "
          f"utilization {100 * utilization:.1f}%, pins {groups}")


if __name__ == "__main__":
    main()
