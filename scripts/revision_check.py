#!/usr/bin/env python3
"""Checks the revision field of a top: its sources against release 1.1's, and its tie pairs in a netlist."""

import argparse
import filecmp
import json
import re
import sys
from pathlib import Path

BITS = 8
PAIR = r"u_control\.u_register_file\.gen_revision\[(\d+)\]\.u_revision\.u_tie_(high|low)"
CELLS = {"high": ("TIEHIx1_ASAP7_75t_L", "H"), "low": ("TIELOx1_ASAP7_75t_L", "L")}

# SOURCES
# Files that the change may touch, each with the only difference it may make.
CHANGED = {"rtl/top/register_file.sv", "design.json"}
ADDED = {"rtl/lib/revision_bit.sv"}
LANE_DESIGN = "designs/tmo_lane.json"


def relative_files(root):
    return {str(path.relative_to(root)) for path in Path(root).rglob("*") if path.is_file()}


def without_revision_bit(design, key):
    design = json.loads(json.dumps(design))
    files = design[key]["files"] if key else design["files"]
    if files.count("rtl/lib/revision_bit.sv") != 1:
        return None
    files.remove("rtl/lib/revision_bit.sv")
    return design


def check_sources(args):
    faults = []
    release = relative_files(args.release)
    base = relative_files(args.base) - {LANE_DESIGN}
    for path in sorted(release - base):
        faults.append(f"{path} is missing from the patched copy")
    for path in sorted(base - release - ADDED):
        faults.append(f"{path} is new in the patched copy")
    for path in sorted(ADDED - base):
        faults.append(f"{path} is missing from the patched copy")
    same = 0
    changed = 0
    for path in sorted(release & base):
        if filecmp.cmp(Path(args.release, path), Path(args.base, path), shallow=False):
            same += 1
        elif path in CHANGED:
            changed += 1
        else:
            faults.append(f"{path} differs from release 1.1's")

    # The design's file list gains the wrapper and nothing else, as does the lane bench's.
    if without_revision_bit(json.load(open(Path(args.base, "design.json"))), None) != \
            json.load(open(Path(args.release, "design.json"))):
        faults.append("design.json differs from release 1.1's by more than rtl/lib/revision_bit.sv")
    if without_revision_bit(json.load(open(Path(args.base, LANE_DESIGN))), "bench") != json.load(open(args.lane)):
        faults.append(f"{LANE_DESIGN} differs from {args.lane} by more than rtl/lib/revision_bit.sv in its bench")

    for fault in faults:
        print(f"revision sources: FAIL {fault}")
    print(f"revision sources: {same} files equal to release 1.1's byte for byte, {changed} changed "
          f"({', '.join(sorted(CHANGED))}), {len(ADDED & base)} added, {len(faults)} faults")
    return 1 if faults else 0


# TIE PAIRS
# The cell of the bit's value in ID is the used one, and its output must reach some pin. The partner's
# output must reach none: it is unconnected, or on a net of its own.
def find_pairs(text):
    pairs = {}
    for found in re.finditer(r"^\s*(\w+)\s+\\(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = found.groups()
        match = re.fullmatch(PAIR, name)
        if not match:
            continue
        bit, side = int(match.group(1)), match.group(2)
        if cell != CELLS[side][0]:
            sys.exit(f"revision_check: {name} is a {cell}, not a {CELLS[side][0]}")
        pin = re.search(rf"\.{CELLS[side][1]}\s*\(\s*([^)]*?)\s*\)", pins)
        net = pin.group(1) if pin and pin.group(1) else None
        pairs.setdefault(bit, {})[side] = {"name": name, "net": net, "pins": found.span(3)}
    return pairs


def loads(text, net):
    return len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", text)) - 1 if net else 0


def side_of(value, bit):
    return "high" if (value >> bit) & 1 else "low"


def other(side):
    return "low" if side == "high" else "high"


def check_pairs(text, pairs, expected):
    faults = []
    for bit in range(BITS):
        used, partner = pairs[bit][side_of(expected, bit)], pairs[bit][other(side_of(expected, bit))]
        if loads(text, used["net"]) == 0:
            faults.append(f"bit {bit}: the output of {used['name']} reaches no pin")
        if loads(text, partner["net"]) != 0:
            faults.append(f"bit {bit}: the output of {partner['name']} is not open")
    return faults


# MOVES
# The bit's net leaves the used cell, whose output is left open, and lands on the partner's output.
def move(text, pairs, bit, side):
    net = pairs[bit][side]["net"]
    edits = []
    for cell_side, connection in ((side, ""), (other(side), net)):
        start, end = pairs[bit][cell_side]["pins"]
        pin = CELLS[cell_side][1]
        pins = text[start:end]
        if re.search(rf"\.{pin}\s*\(", pins):
            pins = re.sub(rf"\.{pin}\s*\([^)]*\)", f".{pin}({connection})", pins)
        else:
            pins = f"\n    .{pin}({connection})\n  "
        edits.append((start, end, pins))
    for start, end, pins in sorted(edits, reverse=True):
        text = text[:start] + pins + text[end:]
    return text


def write_moves(args):
    # Taps and fill hold no logic, and the simulation models have no cell for them.
    text, physical = re.subn(r"^[ \t]*(TAPCELL|FILLER|FILLERxp5)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\s*\);[ \t]*\n", "",
                             Path(args.netlist).read_text(), flags=re.M)
    expected = int(args.expected, 16)
    pairs = find_pairs(text)
    missing = [f"{side} {bit}" for bit in range(BITS) for side in CELLS if side not in pairs.get(bit, {})]
    if missing:
        print(f"revision pairs: FAIL no tie cell for {', '.join(missing)} (side and bit)")
        return 1
    unconnected = [bit for bit in range(BITS) if not pairs[bit][side_of(expected, bit)]["net"]]
    if unconnected:
        print(f"revision pairs: FAIL the tie cell of bits {unconnected} drives no net, so there is no wire to move")
        return 1

    # Faults of structure are reported, and the runs still go ahead, so that they show what the fault does.
    for bit in range(BITS):
        used = pairs[bit][side_of(expected, bit)]
        print(f"revision pairs: bit {bit} net {used['net']} on {used['name']}, load pins {loads(text, used['net'])}")
    for fault in check_pairs(text, pairs, expected):
        print(f"revision pairs: FAIL {fault}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "unmoved.v").write_text(text)
    variants = [("unmoved", (out / "unmoved.v").resolve(), expected)]
    for bit in range(BITS):
        moved = move(text, pairs, bit, side_of(expected, bit))
        landed = find_pairs(moved)[bit]
        if landed[side_of(expected, bit)]["net"] or landed[other(side_of(expected, bit))]["net"] != \
                pairs[bit][side_of(expected, bit)]["net"]:
            print(f"revision pairs: FAIL the net of bit {bit} did not land on its partner")
            return 1
        path = out / f"move_{bit}.v"
        path.write_text(moved)
        variants.append((f"move_{bit}", path.resolve(), expected ^ (1 << bit)))
    with open(out / "variants.txt", "w") as listing:
        for name, path, value in variants:
            listing.write(f"{name} {path} {value:08X}\n")
    print(f"revision pairs: {BITS} moved netlists and the unmoved one written to {out}, "
          f"without {physical} tap and fill cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="the patched copy against release 1.1's, file by file")
    sources.add_argument("--release", required=True, help="release 1.1's patched copy")
    sources.add_argument("--base", required=True, help="the copy with the revision field")
    sources.add_argument("--lane", required=True, help="the lane's description that the copy started from")
    moves = commands.add_parser("moves", help="one netlist for each bit with its net on the other cell")
    moves.add_argument("--netlist", required=True)
    moves.add_argument("--expected", required=True, help="ID of the netlist as it stands, in hex")
    moves.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.exit(check_sources(args) if args.command == "sources" else write_moves(args))


if __name__ == "__main__":
    main()
