#!/usr/bin/env python3
"""Compare the wires of every net in two routed DEFs of one design, by layer."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_edits import read_def  # noqa: E402


def blocks(path, section):
    """Yield (name, text) of each statement of a DEF section, such as NETS or SPECIALNETS."""
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith(section + " ")
                continue
            if stripped.startswith("END " + section):
                return
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                yield name, " ".join(lines)
                name = None
    if not inside:
        sys.exit(f"wires: {path} has no {section} section")


def cut_layer(via):
    match = re.match(r"VIA(\d)(\d)", via)
    return f"V{match.group(1)}" if match else via


def shapes(text):
    """The shapes of a net's wiring as (layer, shape) pairs: segments, vias and rectangles."""
    result = collections.Counter()
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD | NEW ", text)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        tokens = part.split()
        layer = tokens[0]
        points = []
        x = y = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:end])
                result[(layer, ("rect", x + dx1, y + dy1, x + dx2, y + dy2))] += 1
                position = end + 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                position += 1 if token == "TAPER" else 2
            else:
                result[(cut_layer(token), ("via", token, x, y))] += 1
                position += 1
        for start, end in zip(points, points[1:]):
            result[(layer, ("segment", min(start, end), max(start, end)))] += 1
    return result


def units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    sys.exit(f"wires: {path} gives no units")


def length(wiring):
    total = 0
    for (layer, shape), count in wiring.items():
        if shape[0] == "segment":
            (x1, y1), (x2, y2) = shape[1], shape[2]
            total += count * (abs(x2 - x1) + abs(y2 - y1))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--edits", help="edit list, whose nets are expected to change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--strict", action="store_true", help="fail when a net that is not listed changed")
    args = parser.parse_args()

    listed = set()
    if args.edits:
        pin_net = {}
        with open(args.edits) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        if any(words[0] == "disconnect" for words in lines):
            _, nets = read_def(args.start)
            pin_net = {f"{inst}/{pin}": net for net, pins in nets.items() for inst, pin in pins}
        for words in lines:
            if words[0] in ("create", "connect"):
                listed.add(words[1])
            elif words[0] == "disconnect":
                if words[1] not in pin_net:
                    sys.exit(f"wires: {words[1]} is on no net of {args.start}")
                listed.add(pin_net[words[1]])
            else:
                listed.add(words[0])

    scale = units(args.final)
    start = {name: shapes(text) for name, text in blocks(args.start, "NETS")}
    final = {name: shapes(text) for name, text in blocks(args.final, "NETS")}
    special_same = dict(blocks(args.start, "SPECIALNETS")) == dict(blocks(args.final, "SPECIALNETS"))

    # CHANGED NETS
    rows = []
    layers_touched = collections.Counter()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, collections.Counter())
        after = final.get(name, collections.Counter())
        if before == after:
            continue
        difference = (before - after) + (after - before)
        layers = sorted({layer for layer, _ in difference})
        layers_touched.update(layers)
        rows.append((name, name.replace("\\", "") in listed, layers, length(before) / scale, length(after) / scale))

    missing = sorted(listed - {row[0].replace("\\", "") for row in rows})
    others = [row for row in rows if not row[1]]
    with open(args.out, "w") as out:
        out.write(f"nets compared: {len(set(start) | set(final))}\n")
        out.write(f"nets changed: {len(rows)} ({len(rows) - len(others)} listed, {len(others)} others)\n")
        out.write(f"listed nets unchanged: {len(missing)}{' ' + ' '.join(missing) if missing else ''}\n")
        out.write(f"special nets unchanged: {'yes' if special_same else 'no'}\n")
        out.write("layers touched: " + " ".join(f"{layer}:{count}" for layer, count in sorted(layers_touched.items())) + "\n")
        out.write("\nnet\tlisted\tlayers\tlength_before_um\tlength_after_um\n")
        for name, is_listed, layers, before, after in rows:
            out.write(f"{name}\t{'yes' if is_listed else 'no'}\t{','.join(layers)}\t{before:.3f}\t{after:.3f}\n")
    print(f"wires: {len(rows)} nets changed, {len(others)} of them not listed; layers {' '.join(sorted(layers_touched))}")
    if args.strict and (others or not special_same):
        names = " ".join(row[0] for row in others[:10])
        sys.exit(f"wires: FAIL {len(others)} nets changed that are not listed {names}"
                 + ("" if special_same else "; the special nets changed"))


if __name__ == "__main__":
    main()
