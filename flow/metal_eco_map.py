#!/usr/bin/env python3
"""Map a gate-level change onto the nearest free spare cells of a routed DEF and write its edit list."""

import argparse
import math
import re
import sys
from collections import defaultdict

from metal_eco_edits import read_def, unescape

KINDS = {
    "inv": ("inv_x1", "inv_x2"), "buf": ("buf_x2", "buf_x4"), "buf_x2": ("buf_x2",), "buf_x4": ("buf_x4",), "nand2": ("nand2",), "nor2": ("nor2",),
    "aoi22": ("aoi22",), "oai22": ("oai22",), "ao22": ("ao22",), "xor2": ("xor2",), "xnor2": ("xnor2",),
    "flop": ("flop0", "flop1"),
}
OUTPUT = {"flop": "QN"}
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
# A chain keeps its synchronizer stages next to each other, so no used flop goes in before or after one.
SYNCHRONIZER = re.compile(r"sync|meta")


def fail(message):
    sys.exit(f"metal eco map: {message}")


def read_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    locations[unescape(match.group(1))] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return locations


def read_gates(path):
    cells, moves, revisions = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "revision":
                if len(words) != 3:
                    fail(f"{path}:{number}: a revision names its pairs and its value")
                revisions.append((words[1], int(words[2], 16)))
                continue
            if words[0] == "move":
                if len(words) != 3:
                    fail(f"{path}:{number}: a move names a pin and a source")
                moves.append((words[1], words[2]))
                continue
            if len(words) < 4 or words[1] not in KINDS:
                fail(f"{path}:{number}: '{line.strip()}' is not NAME KIND NEAR PIN=SOURCE...")
            pins = {}
            for word in words[3:]:
                pin, _, source = word.partition("=")
                if not source:
                    fail(f"{path}:{number}: {word} has no source")
                pins[pin] = source
            if words[1] == "flop" and not pins.get("scan", "").startswith("clock:"):
                fail(f"{words[0]} names no scan clock")
            cells.append({"name": words[0], "kind": words[1], "near": words[2].split("+"), "pins": pins})
    return cells, moves, revisions


class Layout:
    def __init__(self, def_file):
        self.components, self.nets = read_def(def_file)
        self.locations = read_locations(def_file)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net

    def where(self, names):
        points = []
        for name in names:
            if name not in self.locations:
                fail(f"no cell {name}")
            points.append(self.locations[name])
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def pin(self, text):
        inst, _, pin = text.rpartition("/")
        if inst not in self.components:
            fail(f"no cell {inst}")
        return inst, pin

    def net_at(self, text):
        key = self.pin(text)
        if key not in self.pin_net:
            fail(f"{text} is on no net")
        return self.pin_net[key]

    def nearest_pin_of(self, net, point):
        best = None
        for inst, _ in self.nets[net]:
            if inst in self.locations:
                x, y = self.locations[inst]
                distance = math.hypot(x - point[0], y - point[1])
                best = distance if best is None or distance < best else best
        return best if best is not None else math.inf

    def tree_leaves(self, gate):
        """Nets of a clock gate's tree that reach registers, found through the clock buffers below it."""
        start = self.net_at(f"{gate}/GCLK")
        leaves, todo, seen = [], [start], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if any(pin == "CLK" for _, pin in self.nets[net]):
                leaves.append(net)
            for inst, pin in self.nets[net]:
                if pin == "A" and self.components[inst].startswith(("BUF", "CKINV", "INV", "HB")):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return leaves


def chains(layout):
    """Scan chains from each scan_in port: each flop in order, traced back from its scan input through buffers."""
    source = {}
    for (inst, pin), net in layout.pin_net.items():
        if pin != "SI" or SPARE.match(inst):
            continue
        current = net
        while True:
            drivers = [(i, p) for i, p in layout.nets[current] if p in ("QN", "Y") or i == "PIN"]
            if not drivers:
                break
            driver, out = drivers[0]
            if driver == "PIN" or out == "QN":
                source[inst] = out if driver == "PIN" else driver
                break
            if not layout.components[driver].startswith(("BUF", "HB")):
                break
            current = layout.pin_net[(driver, "A")]
    following = {}
    for inst, previous in source.items():
        following.setdefault(previous, []).append(inst)
    found = {}
    for start in [name for name in following if re.match(r"scan_in\[\d+\]$", name)]:
        order = []
        current = start
        while len(following.get(current, [])) == 1:
            current = following[current][0]
            order.append(current)
        found[int(re.search(r"\d+", start).group())] = order
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--chains", required=True, help="clock of each chain, such as 'clk:0-9 hclk:10'")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--prefix", default="eco_", help="start of the names of the nets that the change creates")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    cells, moves, revisions = read_gates(args.gates)
    names = {cell["name"] for cell in cells}

    # FREE SPARES
    free = defaultdict(list)
    for inst, master in layout.components.items():
        match = SPARE.match(inst)
        if not match:
            continue
        kind = match.group(2)
        outputs = [(i, p) for i, p in layout.pin_net if i == inst and p in ("Y", "QN")]
        if outputs:
            continue
        free[kind].append(inst)
    ties = {}
    for inst in layout.components:
        match = SPARE.match(inst)
        if match and match.group(2) == "tielo":
            ties[match.group(1)] = layout.pin_net.get((inst, "L"))

    # ASSIGNMENT
    # Cells take spares in the order of the list, each the nearest free one of its kind to the logic it serves.
    chosen, used = {}, []
    for cell in cells:
        point = layout.where(cell["near"])
        clock = cell["pins"].get("CLK", "")
        candidates = []
        avoid = set(cell["pins"].pop("avoid", "").split(","))
        for kind in KINDS[cell["kind"]]:
            for inst in free[kind]:
                if inst in chosen.values() or SPARE.match(inst).group(1) in avoid:
                    continue
                if clock.startswith("clock:"):
                    if layout.pin_net.get((inst, "CLK"), "").split("_")[-1] != clock.partition(":")[2]:
                        continue
                x, y = layout.locations[inst]
                candidates.append((math.hypot(x - point[0], y - point[1]), inst))
        if not candidates:
            fail(f"no free spare for {cell['name']} ({cell['kind']})")
        _, inst = min(candidates)
        chosen[cell["name"]] = inst
        x, y = layout.locations[inst]
        distance = max(math.hypot(x - layout.locations[near][0], y - layout.locations[near][1]) for near in cell["near"])
        used.append((inst, layout.components[inst], cell["name"], "+".join(cell["near"]), distance))

    # A new net is named after its cell, and a flop's after its inverted output, so that no name of the RTL,
    # which the checks pair registers by, is given to a net of the other polarity.
    kinds = {cell["name"]: cell["kind"] for cell in cells}

    def output_net(name):
        return f"{args.prefix}{name}" + ("_n" if kinds.get(name) == "flop" else "")

    # EDITS
    edits = []
    for cell in cells:
        inst = chosen[cell["name"]]
        edits.append(("create", output_net(cell["name"])))
    for cell in cells:
        inst = chosen[cell["name"]]
        spot = layout.locations[inst]
        out = OUTPUT.get(cell["kind"], "Y")
        edits.append(("connect", output_net(cell["name"]), f"{inst}/{out}"))
        for pin, source in cell["pins"].items():
            kind, _, value = source.partition(":")
            if kind == "tie0":
                continue
            if kind == "clock":
                continue
            if kind == "cell":
                if value not in names:
                    fail(f"{cell['name']}/{pin} reads {value}, which the change does not make")
                net = output_net(value)
            elif kind == "net":
                options = value.split("|")
                for option in options:
                    if option not in layout.nets:
                        fail(f"no net {option}")
                net = min(options, key=lambda n: layout.nearest_pin_of(n, spot))
            elif kind == "pin":
                net = layout.net_at(value)
            elif kind == "tree":
                leaves = layout.tree_leaves(value)
                if not leaves:
                    fail(f"{value} has no tree")
                net = min(leaves, key=lambda n: layout.nearest_pin_of(n, spot))
            elif kind == "tie1":
                group = SPARE.match(inst).group(1)
                high = f"spare_{group}_tiehi"
                net = layout.pin_net.get((high, "H")) or output_net(f"tie_{group}")
                if (high, "H") not in layout.pin_net and ("create", net) not in edits:
                    edits.append(("create", net))
                    edits.append(("connect", net, f"{high}/H"))
            else:
                fail(f"{cell['name']}/{pin}: unknown source {source}")
            if (inst, pin) in layout.pin_net:
                edits.append(("disconnect", f"{inst}/{pin}"))
            edits.append(("connect", net, f"{inst}/{pin}"))

    # REVISION FIELD
    # Each bit whose value changes moves its net from its tie cell to the other cell of its pair.
    for pairs, value in revisions:
        pattern = re.compile("^" + re.escape(pairs).replace(r"\*", r"(\d+)") + r"\.(u_tie_high|u_tie_low)$")
        bits = defaultdict(dict)
        for inst in layout.components:
            match = pattern.match(inst)
            if match:
                bits[int(match.group(1))][match.group(2)] = inst
        if not bits:
            fail(f"no cell fits {pairs}")
        for bit, pair in sorted(bits.items()):
            if set(pair) != {"u_tie_high", "u_tie_low"}:
                fail(f"revision bit {bit} is not a pair")
            high = layout.pin_net.get((pair["u_tie_high"], "H"))
            low = layout.pin_net.get((pair["u_tie_low"], "L"))
            live = [(cell, pin, net) for cell, pin, net in ((pair["u_tie_high"], "H", high), (pair["u_tie_low"], "L", low))
                    if net and len(layout.nets[net]) > 1]
            if len(live) != 1:
                fail(f"revision bit {bit} has {len(live)} tie outputs in use, not one")
            cell, pin, net = live[0]
            now = cell == pair["u_tie_high"]
            if now != bool(value >> bit & 1):
                other, other_pin = (pair["u_tie_low"], "L") if now else (pair["u_tie_high"], "H")
                edits.insert(0, (net, f"{cell}/{pin}", f"{other}/{other_pin}"))
                print(f"metal eco map: revision bit {bit} moves from {cell} to {other}")

    # SINKS OF THE CHANGE
    for pin, source in moves:
        kind, _, value = source.partition(":")
        if kind != "cell" or value not in names:
            fail(f"move of {pin}: {source} is not a cell of the change")
        layout.pin(pin)
        edits.append(("disconnect", pin))
        edits.append(("connect", output_net(value), pin))

    # SCAN
    # A used flop goes into the chain of its clock just before the chain's flop nearest to it: it takes that
    # flop's scan input net and scan enable, and that flop takes its output instead.
    clocks = {}
    for part in args.chains.split():
        clock, _, numbers = part.partition(":")
        low, _, high = numbers.partition("-")
        for number in range(int(low), int(high or low) + 1):
            clocks[number] = clock
    stitched = []
    found = chains(layout)
    taken = set()
    for cell in cells:
        if cell["kind"] != "flop":
            continue
        inst = chosen[cell["name"]]
        spot = layout.locations[inst]
        best = None
        for number, order in found.items():
            if clocks.get(number) != cell["pins"]["scan"].partition(":")[2]:
                continue
            for position, flop in enumerate(order):
                previous = order[position - 1] if position else ""
                if flop in taken or SYNCHRONIZER.search(flop) or SYNCHRONIZER.search(previous):
                    continue
                x, y = layout.locations[flop]
                distance = math.hypot(x - spot[0], y - spot[1])
                if best is None or distance < best[0]:
                    best = (distance, number, flop)
        if best is None:
            fail(f"no chain of {cell['pins']['scan']} for {cell['name']}")
        distance, number, flop = best
        taken.add(flop)
        edits.append(("disconnect", f"{inst}/SI"))
        edits.append(("connect", layout.pin_net[(flop, "SI")], f"{inst}/SI"))
        edits.append(("disconnect", f"{inst}/SE"))
        edits.append(("connect", layout.pin_net[(flop, "SE")], f"{inst}/SE"))
        edits.append(("disconnect", f"{flop}/SI"))
        edits.append(("connect", output_net(cell["name"]), f"{flop}/SI"))
        stitched.append((inst, number, flop, distance))

    with open(args.edits, "w") as out:
        out.write(f"# generated by flow/metal_eco_map.py from {args.gates}\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    with open(args.used, "w") as out:
        out.write(f"# generated by flow/metal_eco_map.py from {args.gates}\n")
        out.write("instance\tkind\trole\tserved\tdistance_um\n")
        for inst, master, role, served, distance in used:
            kind = SPARE.match(inst).group(2)
            kind = "flop" if kind.startswith("flop") else kind
            out.write(f"{inst}\t{kind}\t{role}\t{served}\t{distance:.1f}\n")
    for inst, number, flop, distance in stitched:
        print(f"metal eco map: {inst} joins chain {number} before {flop} ({distance:.1f} um)")
    worst = max(used, key=lambda entry: entry[4])
    print(f"metal eco map: {len(used)} spares, farthest {worst[0]} for {worst[2]} at {worst[4]:.1f} um")


if __name__ == "__main__":
    main()
