#!/usr/bin/env python3
"""Holds a placed or routed layout of either level to the targets that the sign-off command does not measure."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import ORIENTATIONS, lef_sizes, unescape

ROW_HEIGHT = 0.27
EPSILON = 0.005

# TARGETS
UTILIZATION = 0.56
CHANNEL = 12.0
SLVT_SHARE = 0.35

# Cells that hold no logic: taps, fill and decoupling capacitors.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
LANE = "tmo_lane"
SRAMS = ("fakeram7_2048x39", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x34")

# TOP FLOORPLAN
LANES = {"u_lane0": ("R0", "west", "north"), "u_lane1": ("MX", "west", "south"),
         "u_lane2": ("MY", "east", "north"), "u_lane3": ("R180", "east", "south")}
WEST_PORTS = re.compile(r"^pix_in_")
EAST_PORTS = re.compile(r"^pix_out_")
NORTH_PORTS = re.compile(r"^(h\w+|irq|scan_\w+|test_mode|clk|rst_n)$")


def read_layout(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            sys.exit(f"check_targets: no {name} section in {path}")
        return found.group(1)

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"), re.M):
        components[unescape(name)] = (master, int(x) / units, int(y) / units, ORIENTATIONS[orient])
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x0, y0 = int(x) / units, int(y) / units
        rows.append((x0, y0, x0 + int(count) * int(step) / units, y0 + ROW_HEIGHT))
    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if name and "+ SPECIAL" not in entry:
            pins[unescape(name.group(1))] = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
    return die, components, rows, pins


def lef_pin_centres(paths, macro):
    for path in paths:
        found = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}", Path(path).read_text(), re.M | re.S)
        if found:
            centres = {}
            for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", found.group(1), re.M | re.S):
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
                if rects and "USE POWER" not in body and "USE GROUND" not in body:
                    x0, y0, x1, y1 = rects[0]
                    centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
            return centres
    sys.exit(f"check_targets: no MACRO {macro} in the LEF files")


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def oriented(point, size, orient):
    x, y = point
    width, height = size
    return {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y)}[orient]


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def channels(die, blocks, rows):
    """Gaps from each side of a macro to the next macro or the die edge that no row enters."""
    found, seen = [], set()
    for name, (x0, y0, x1, y1) in blocks.items():
        for side in ("west", "east", "south", "north"):
            horizontal = side in ("west", "east")
            low, high = (y0, y1) if horizontal else (x0, x1)
            start = {"west": x0, "east": x1, "south": y0, "north": y1}[side]
            edge = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}[side]
            facing, stop = "the die edge", edge
            for other, (a0, b0, a1, b1) in blocks.items():
                span = (b0, b1) if horizontal else (a0, a1)
                if other == name or min(high, span[1]) - max(low, span[0]) < 1.0:
                    continue
                near = {"west": a1, "east": a0, "south": b1, "north": b0}[side]
                if (side in ("west", "south") and stop - EPSILON <= near <= start + EPSILON) or \
                   (side in ("east", "north") and start - EPSILON <= near <= stop + EPSILON):
                    facing, stop = other, near
            width = abs(stop - start)
            if width < EPSILON:
                continue
            gap = (min(start, stop), low, max(start, stop), high) if horizontal else (low, min(start, stop), high, max(start, stop))
            key = tuple(round(v, 2) for v in gap)
            if key not in seen and not any(overlaps(gap, row) for row in rows):
                seen.add(key)
                found.append((width, name, side, facing))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_targets: {path} is missing")
    sizes = lef_sizes(args.lef)
    die, components, rows, pins = read_layout(args.def_file)
    unknown = {c[0] for c in components.values()} - set(sizes)
    if unknown:
        sys.exit(f"check_targets: no LEF size for {sorted(unknown)}")
    results = []

    def judge(passed, text):
        results.append(("PASS" if passed else "FAIL", text))

    # SLVT SHARE
    logic = [c[0] for c in components.values() if not PHYSICAL.match(c[0]) and c[0] not in SRAMS and c[0] != LANE]
    slvt = sum(1 for m in logic if SLVT.search(m))
    share = slvt / len(logic) if logic else 1.0
    judge(logic and share <= SLVT_SHARE,
          f"{args.level} SLVT share {100 * share:.1f}% ({slvt} of {len(logic)} cells), at most {100 * SLVT_SHARE:.0f}%")

    # UTILIZATION
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    for component in components.values():
        if not PHYSICAL.match(component[0]):
            x0, y0, x1, y1 = box(component, sizes)
            used += (x1 - x0) * (y1 - y0)
    if args.level == "lane":
        utilization = used / die_area
        judge(utilization >= UTILIZATION - 1e-4,
              f"partition utilization {100 * utilization:.1f}% of {die_area:.0f} um2, at least {100 * UTILIZATION:.0f}%")

    # CHANNELS
    blocks = {name: box(c, sizes) for name, c in components.items() if c[0] in SRAMS or c[0] == LANE}
    plain = channels(die, blocks, rows)
    for width, name, side, facing in sorted(plain, reverse=True):
        if width > CHANNEL + EPSILON:
            judge(False, f"plain channel of {width:.2f} um {side} of {name} to {facing}, over {CHANNEL:.0f} um")
    widest = max((width for width, *_ in plain), default=0.0)
    if widest <= CHANNEL + EPSILON:
        judge(True, f"{len(plain)} plain channels, the widest {widest:.2f} um, at most {CHANNEL:.0f} um")

    if args.level == "top":
        # LANES
        lane_pins = lef_pin_centres(args.lef, LANE)
        centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
        for name, (orient, column, row) in LANES.items():
            if name not in components:
                judge(False, f"{name} is missing")
                continue
            master, x, y, actual = components[name]
            x0, y0, x1, y1 = blocks[name]
            place_ok = ((x1 + x0) / 2 < centre_x) == (column == "west") and ((y1 + y0) / 2 > centre_y) == (row == "north")
            judge(actual == orient and place_ok,
                  f"{name} is {actual} in the {'north' if (y0 + y1) / 2 > centre_y else 'south'}-"
                  f"{'west' if (x0 + x1) / 2 < centre_x else 'east'}, expected {orient} in the {row}-{column}")
            points = [oriented(p, sizes[LANE], actual) for p in lane_pins.values()]
            mean_x = sum(p[0] for p in points) / len(points) + x0
            mean_y = sum(p[1] for p in points) / len(points) + y0
            facing = abs(mean_x - centre_x) < abs((x0 + x1) / 2 - centre_x)
            near = abs(mean_y - centre_y) < abs((y0 + y1) / 2 - centre_y)
            judge(facing and near, f"{name} pins {'face' if facing else 'turn away from'} the spine and lie "
                                   f"{'near' if near else 'away from'} the die centre")

        # SRAMS
        # An SRAM has its pins on its west edge in R0 and on its east edge in MY. That edge must face a
        # channel or logic, never another macro or the die edge.
        faults = []
        for name, component in sorted(components.items()):
            master, x, y, orient = component
            if master not in SRAMS:
                continue
            if orient not in ("R0", "MY"):
                faults.append(f"{name} is {orient}, not upright (R0 or MY)")
                continue
            x0, y0, x1, y1 = blocks[name]
            strip = (x0 - 0.5, y0, x0, y1) if orient == "R0" else (x1, y0, x1 + 0.5, y1)
            blocked = [other for other, b in blocks.items() if other != name and overlaps(strip, b)]
            if strip[0] < die[0] - EPSILON or strip[2] > die[2] + EPSILON:
                blocked.append("the die edge")
            if blocked:
                faults.append(f"{name} ({orient}) has its pins against {blocked[0]}")
        srams = sum(1 for c in components.values() if c[0] in SRAMS)
        if srams != 11:
            faults.append(f"{srams} SRAMs at the top, 11 expected")
        for text in faults:
            judge(False, text)
        if not faults:
            judge(True, f"{srams} SRAMs upright, each with its pin edge free")

        # PINS
        spine = (max(blocks[n][2] for n in ("u_lane0", "u_lane1") if n in blocks),
                 min(blocks[n][0] for n in ("u_lane2", "u_lane3") if n in blocks))
        west = (blocks["u_lane1"][3], blocks["u_lane0"][1]) if {"u_lane0", "u_lane1"} <= set(blocks) else (0, 0)
        east = (blocks["u_lane3"][3], blocks["u_lane2"][1]) if {"u_lane2", "u_lane3"} <= set(blocks) else (0, 0)
        misplaced = []
        for name, place in sorted(pins.items()):
            base = name.split("[")[0]
            if place is None:
                misplaced.append(f"{name} is not placed")
            elif WEST_PORTS.match(base):
                if abs(place[0] - die[0]) > 0.5 or not west[0] <= place[1] <= west[1]:
                    misplaced.append(f"{name} is not on the west edge in the channel between the lanes")
            elif EAST_PORTS.match(base):
                if abs(place[0] - die[2]) > 0.5 or not east[0] <= place[1] <= east[1]:
                    misplaced.append(f"{name} is not on the east edge in the channel between the lanes")
            elif NORTH_PORTS.match(base):
                if abs(place[1] - die[3]) > 0.5 or not spine[0] <= place[0] <= spine[1]:
                    misplaced.append(f"{name} is not on the north edge over the spine")
            else:
                misplaced.append(f"{name} belongs to no pin group")
        for text in misplaced:
            judge(False, f"pin {text}")
        if not misplaced:
            judge(True, f"{len(pins)} signal pins on their edges")

    for status, text in results:
        print(f"check_targets: {status} {text}")
    if any(status == "FAIL" for status, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
