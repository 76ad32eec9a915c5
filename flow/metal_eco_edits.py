#!/usr/bin/env python3
"""Write the edit list that moves each revision bit of a routed DEF to the other cell of its tie pair."""

import argparse
import re
import sys

HIGH = ("u_tie_high", "H")
LOW = ("u_tie_low", "L")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Component masters, and the pins of each net as (instance, pin), a port as ("PIN", name)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            words = text.split()
            if section == "COMPONENTS":
                components[unescape(words[1])] = words[2]
            else:
                head = text.split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pairs", required=True,
                        help="instance name of a pair with * for the bit index, such as u_rf.gen_revision[*].u_revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    pattern = re.compile("^" + re.escape(args.pairs).replace(r"\*", r"(\d+)") + r"\.(u_tie_high|u_tie_low)$")
    pairs = {}
    for name in components:
        match = pattern.match(name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not pairs:
        sys.exit(f"edits: no instance of {args.def_file} fits {args.pairs}")

    # The net of each pin, and whether that net has another pin or a port.
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = (net, len(pins) > 1)

    edits = []
    value = 0
    for bit in sorted(pairs):
        cells = pairs[bit]
        if set(cells) != {HIGH[0], LOW[0]}:
            sys.exit(f"edits: bit {bit} has {' and '.join(sorted(cells.values()))} alone")
        used = []
        for kind, pin in (HIGH, LOW):
            entry = net_of.get((cells[kind], pin))
            if entry and entry[1]:
                used.append((kind, pin, entry[0]))
        if len(used) != 1:
            sys.exit(f"edits: bit {bit} has {len(used)} tie outputs in use, not one")
        kind, pin, net = used[0]
        value |= (kind == HIGH[0]) << bit
        other, other_pin = LOW if kind == HIGH[0] else HIGH
        edits.append(f"{net}\t{cells[kind]}/{pin}\t{cells[other]}/{other_pin}\n")

    width = len(pairs)
    moved = ~value & ((1 << width) - 1)
    with open(args.out, "w") as out:
        out.writelines(edits)
    print(f"edits: {width} revision bits, 0x{value:0{(width + 3) // 4}X} now, 0x{moved:0{(width + 3) // 4}X} after the moves")


if __name__ == "__main__":
    main()
