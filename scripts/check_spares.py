#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed level to the class of fix that they must serve."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from check_floorplan import ORIENTATIONS, unescape

# FABRIC
KINDS = {
    "INVx1_ASAP7_75t_R": "inv_x1", "INVx2_ASAP7_75t_R": "inv_x2",
    "BUFx2_ASAP7_75t_R": "buf_x2", "BUFx4_ASAP7_75t_R": "buf_x4",
    "NAND2xp5_ASAP7_75t_R": "nand2", "NOR2xp33_ASAP7_75t_R": "nor2",
    "AOI22xp5_ASAP7_75t_R": "aoi22", "OAI22xp5_ASAP7_75t_R": "oai22", "AO22x1_ASAP7_75t_R": "ao22",
    "XOR2xp5_ASAP7_75t_R": "xor2", "XNOR2xp5_ASAP7_75t_R": "xnor2",
    "TIEHIx1_ASAP7_75t_R": "tiehi", "TIELOx1_ASAP7_75t_R": "tielo",
    "SDFHx1_ASAP7_75t_R": "flop",
}
GROUP_MAKEUP = Counter({kind: 2 if kind == "flop" else 1 for kind in KINDS.values()})
GROUP_NAME = re.compile(r"^spare_(\d+)_")

# LIMITS
SHARE = 0.02
REACH = 20.0
RADIUS = 30.0
CLASS_FLOPS = 8
CLASS_GATES = 40
CLOCKS = ("clk", "hclk")

USED_HEADER = ["instance", "kind", "role", "served", "distance_um"]

FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = ("SPACER", "WELLTAP")


def fail(message):
    sys.exit(f"check_spares: {message}")


def category(master):
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "gate"


def read_lefs(paths):
    """Class, size and signal pins (direction, use) of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not kind or not size:
                fail(f"MACRO {name} of {path} has no CLASS or SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\S+) ;", pin_body)
                use = re.search(r"USE (\S+) ;", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use not in ("POWER", "GROUND"):
                    pins[pin] = (direction.group(1) if direction else "INPUT", use)
            masters[name] = (kind.group(1), (float(size.group(1)), float(size.group(2))), pins)
    return masters


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lefs(lef_paths)
        self.standard_masters = {name for name, (kind, *_) in self.masters.items()
                                 if kind.startswith("CORE") and not kind.endswith(PHYSICAL)}
        if not Path(def_path).is_file():
            fail(f"{def_path} is missing")
        text = Path(def_path).read_text()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not design or not units or not die:
            fail(f"{def_path} has no DESIGN, UNITS or DIEAREA statement")
        self.design = design.group(1)
        scale = float(units.group(1))
        self.die = [int(v) / scale for v in die.groups()]

        # The sections are found by plain string search, since a lazy match over a routed DEF takes seconds.
        def section(name):
            found = re.search(rf"\n{name} (\d+) ;\n", text)
            end = found.end() - 1 if found else -1
            while end >= 0:
                end = text.find(f"\nEND {name}", end)
                line_end = text.find("\n", end + 1)
                if end < 0 or not text[end + 5 + len(name):line_end if line_end >= 0 else None].strip():
                    break
                end += 1
            if end < 0:
                fail(f"no {name} section in {def_path}")
            return int(found.group(1)), text[found.end():end + 1]

        count, body = section("COMPONENTS")
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
            self.components[name] = (master, int(x) / scale, int(y) / scale, ORIENTATIONS[orient])
        if len(self.components) != count:
            fail(f"{def_path} declares {count} components and places {len(self.components)}")
        unknown = sorted({c[0] for c in self.components.values()} - set(self.masters))
        if unknown:
            fail(f"no LEF macro for {unknown[:5]}")

        count, body = section("PINS")
        self.ports = {}
        for name, net, direction in re.findall(r"^\s*- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\S+)", body, re.M):
            self.ports[name] = (net, direction)
        if len(self.ports) != count:
            fail(f"{def_path} declares {count} pins and {len(self.ports)} were read")

        # Only the connections, ahead of the first '+', are read, since the routing of a routed
        # net holds coordinate pairs of the same form.
        count, body = section("NETS")
        self.nets = {}
        for name, connections in re.findall(r"^\s*- (\S+)([^;+]*)", body, re.M):
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        if len(self.nets) != count:
            fail(f"{def_path} declares {count} nets and {len(self.nets)} were read")
        self.term_net = {term: net for net, terms in self.nets.items() for term in terms}
        self.drivers = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if self.ports.get(pin, (None, ""))[1] == "INPUT":
                        self.drivers[net] = (inst, pin)
                elif self.pin_of(inst, pin)[0] == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, inst):
        return self.masters[self.components[inst][0]]

    def pin_of(self, inst, pin):
        return self.master(inst)[2].get(pin, ("INPUT", "SIGNAL"))

    def box(self, inst):
        master, x, y, orient = self.components[inst]
        width, height = self.masters[master][1]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, inst):
        x0, y0, x1, y1 = self.box(inst)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def standard(self, inst):
        return self.components[inst][0] in self.standard_masters

    def outputs(self, inst):
        return [pin for pin, (direction, _) in self.master(inst)[2].items() if direction == "OUTPUT"]

    def data_inputs(self, inst):
        return [pin for pin, (direction, use) in self.master(inst)[2].items() if direction == "INPUT" and use != "CLOCK"]

    def loads(self, inst, pin):
        net = self.term_net.get((inst, pin))
        return [term for term in self.nets.get(net, []) if term != (inst, pin)]

    def clock_root(self, net):
        """The port a clock net comes from, the buffers and inverters on the way and the first clock gate passed."""
        buffers, gate = [], None
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, buffers, gate
            inst, pin = driver
            if inst == "PIN":
                return pin, buffers, gate
            master = self.components[inst][0]
            if master.startswith("ICG"):
                gate = gate or inst
                net = self.term_net.get((inst, "CLK"))
            elif FOLLOW.match(master):
                buffers.append(inst)
                net = self.term_net.get((inst, "A"))
            else:
                return None, buffers, gate
        return None, buffers, gate

    def clock_cells(self):
        """Buffers and inverters between a clock port and the clock pins of flops, clock gates and macros."""
        cells, seen = set(), set()
        for (inst, pin), net in self.term_net.items():
            if inst == "PIN" or net in seen:
                continue
            kind, _, pins = self.master(inst)
            if pins.get(pin, ("", ""))[1] == "CLOCK" or (kind.startswith("BLOCK") and pin.lower().endswith("clk")):
                seen.add(net)
                cells.update(self.clock_root(net)[1])
        return cells


def find_spares(layout):
    """Spare cells by their connections: no data input driven by logic, and ties that drive nothing else."""
    tie_nets = {net for net, (inst, _) in layout.drivers.items() if inst != "PIN" and layout.components[inst][0].startswith("TIE")}

    def driven(inst, pin):
        net = layout.term_net.get((inst, pin))
        return net in layout.drivers and net not in tie_nets

    spares = {}
    for inst, (master, *_) in layout.components.items():
        if not layout.standard(inst) or master.startswith("TIE"):
            continue
        inputs = layout.data_inputs(inst)
        if inputs and not any(driven(inst, pin) for pin in inputs):
            spares[inst] = category(master)
    # An open tie outside the groups is left out, since the revision field keeps the open partner of each
    # of its tie pairs for a later metal change.
    for inst, (master, *_) in layout.components.items():
        if master.startswith("TIE") and layout.standard(inst):
            loads = [term for pin in layout.outputs(inst) for term in layout.loads(inst, pin)]
            if all(term[0] in spares for term in loads) and (loads or group_of(inst) is not None):
                spares[inst] = "tie"
    return spares, tie_nets


def logic_cells(layout, spares):
    """Placed cells less spares, ties, and the buffers and inverters of the clock network."""
    tree = layout.clock_cells()
    cells = [inst for inst, (master, *_) in layout.components.items()
             if layout.standard(inst) and inst not in spares and inst not in tree and not master.startswith("TIE")]
    return cells, tree


def group_of(inst):
    found = GROUP_NAME.match(unescape(inst))
    return int(found.group(1)) if found else None


def kind_of(master):
    return KINDS.get(master, master.split("_ASAP7")[0])


def read_used(path, layout, faults):
    """Spares that a metal-only change took into use: kind, role, the cells served and the listed distance."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    lines = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), start=1)
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != USED_HEADER:
        faults.append(f"the list of used spares does not begin with the header line {' '.join(USED_HEADER)}")
    names = {unescape(inst): inst for inst in layout.components}
    used = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER) or not re.fullmatch(r"-|\d+(\.\d*)?", fields[4]):
            faults.append(f"line {number} of the list of used spares is not five tab-separated fields ending in a distance: "
                          + " ".join(fields))
            continue
        label, kind, role, served, distance = fields
        inst = names.get(unescape(label))
        if inst is None:
            faults.append(f"{label} is listed as used and is not in the layout")
            continue
        if inst in used:
            faults.append(f"{label} is listed twice")
            continue
        if group_of(inst) is None:
            faults.append(f"{label} is listed as used and belongs to no spare group")
            continue
        if kind != kind_of(layout.components[inst][0]):
            faults.append(f"{label} is listed as {kind} and is {kind_of(layout.components[inst][0])}")
        # A spare that serves several cells names them joined by '+'.
        served = [] if served == "-" else served.split("+")
        for name in served:
            if unescape(name) not in names:
                faults.append(f"{label} is listed as serving {name}, which is not in the layout")
        used[inst] = (kind, role, [names[unescape(name)] for name in served if unescape(name) in names], distance)
    if not used:
        faults.append("the list of used spares holds no spare of the layout")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", action="store_true",
                        help="the layout is from before the clock tree, so a spare flop may sit on its clock port's own net")
    parser.add_argument("--class-buffers", type=int, default=8, help="buffers that the class of fix needs")
    parser.add_argument("--list", help="TSV of the spares (instance, kind, clock, x, y) for the hand-off")
    parser.add_argument("--spine", action="store_true", help="measure the logic between the lanes alone")
    parser.add_argument("--plan", help="the groups that the flow planned, each of which must stand whole")
    parser.add_argument("--lane-keepout", type=float, default=2.0, help="distance kept from the lanes, um")
    parser.add_argument("--used", help="TSV of the spares that a metal-only change took into use "
                                       "(instance, kind, role, served, distance_um)")
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef)
    spares, tie_nets = find_spares(layout)
    faults, shortfalls = [], []
    print(f"check_spares: {layout.design} from {args.def_file}")
    group_cells = [inst for inst in layout.components if group_of(inst) is not None]

    # USED FABRIC
    # A listed spare is used whatever its connections. Every other cell of a group is held to a spare's
    # connections, so a spare taken into use and left off the list fails on its output's loads, and a tie
    # cell on the loads that it drives outside the fabric.
    used = read_used(args.used, layout, faults) if args.used else {}
    if args.used:
        for inst in used:
            spares.pop(inst, None)
        for inst in group_cells:
            if inst not in used and inst not in spares and layout.standard(inst):
                spares[inst] = category(layout.components[inst][0])

    # COUNTS
    placed = [inst for inst in layout.components if layout.standard(inst)]
    kinds = Counter(kind_of(layout.components[inst][0]) for inst in spares)
    share = len(spares) / len(placed) if placed else 0.0
    fabric_share = (len(spares) + len(used)) / len(placed) if placed else 0.0
    groups = defaultdict(list)
    for inst in list(spares) + list(used):
        groups[group_of(inst)].append(inst)
    loose = sorted(groups.pop(None, []))
    order = [kind for kind in GROUP_MAKEUP if kinds[kind]] + sorted(set(kinds) - set(GROUP_MAKEUP))
    print(f"check_spares: {len(spares)} spares in {len(groups)} groups, {100 * share:.2f}% of {len(placed)} placed cells: "
          + ", ".join(f"{kind} {kinds[kind]}" for kind in order))
    if not spares:
        faults.append("the layout holds no spare cells")
    if fabric_share < SHARE:
        faults.append(f"spares are {100 * fabric_share:.2f}% of the placed cells, under {100 * SHARE:.0f}%")
    if loose:
        print(f"check_spares: {len(loose)} spares belong to no group, such as {unescape(loose[0])}")
    incomplete = sorted(g for g, members in groups.items()
                        if Counter(kind_of(layout.components[inst][0]) for inst in members) != GROUP_MAKEUP)
    if incomplete:
        print(f"check_spares: {len(incomplete)} groups differ from the {sum(GROUP_MAKEUP.values())}-cell makeup: "
              + ", ".join(map(str, incomplete[:10])) + (" ..." if len(incomplete) > 10 else ""))
    if args.plan:
        # Every group of the plan must stand in the layout whole, whatever the margins of the reach and the class.
        with open(args.plan) as plan:
            planned = sorted(int(line.split()[0]) for line in plan.readlines()[1:] if line.strip())
        missing = [g for g in planned if g not in groups]
        torn = [g for g in planned if g in groups and g in incomplete]
        print(f"check_spares: {len(planned)} groups planned in {args.plan}, {len(planned) - len(missing)} in the layout")
        if missing:
            faults.append(f"{len(missing)} planned groups are not in the layout: " + ", ".join(map(str, missing[:10])))
        if torn:
            faults.append(f"{len(torn)} planned groups differ from the {sum(GROUP_MAKEUP.values())}-cell makeup: "
                          + ", ".join(map(str, torn[:10])))
        unplanned = sorted(set(groups) - set(planned))
        if unplanned:
            faults.append(f"{len(unplanned)} groups of the layout are not in the plan: " + ", ".join(map(str, unplanned[:10])))
    open_ties = sorted(unescape(inst) for inst, (master, *_) in layout.components.items()
                       if master.startswith("TIE") and inst not in spares and not any(layout.loads(inst, pin) for pin in layout.outputs(inst)))
    if open_ties:
        print(f"check_spares: {len(open_ties)} open tie cells outside the groups are not counted as spares, such as {open_ties[0]}")
    named = sorted(unescape(inst) for inst in group_cells if inst not in spares and inst not in used)
    if named:
        print(f"check_spares: {len(named)} cells named as spares are in use (an input driven by logic), such as {named[0]}")
    if args.used:
        given = defaultdict(list)
        for inst in sorted(used, key=unescape):
            given[group_of(inst)].append(unescape(inst)[len(f"spare_{group_of(inst)}_"):])
        print(f"check_spares: {len(used)} spares used from {len(given)} groups in {args.used}: "
              + "; ".join(f"group {group} gave {', '.join(cells)}" for group, cells in sorted(given.items())))

    # USED SPARES
    for inst in sorted(used, key=unescape):
        label = unescape(inst)
        kind, role, served, distance = used[inst]
        for pin in layout.data_inputs(inst):
            if not layout.loads(inst, pin):
                faults.append(f"input {pin} of {label} is open")
        loads = {pin: len(layout.loads(inst, pin)) for pin in layout.outputs(inst)}
        if not any(loads.values()):
            faults.append(f"{label} is listed as used and its output {', '.join(loads)} is open")
        clock = ""
        if category(layout.components[inst][0]) == "flop":
            net = layout.term_net.get((inst, "CLK"))
            port, _, gate = layout.clock_root(net) if net else (None, [], None)
            if not layout.loads(inst, "CLK"):
                faults.append(f"{label} is listed as used and its clock pin CLK is open")
            elif port not in CLOCKS:
                faults.append(f"{label} is listed as used and is clocked from {unescape(net)}, which comes from no clock port")
            else:
                clock = f", clocked from {unescape(net)} ({port}{' behind the clock gate ' + unescape(gate) if gate else ''})"
        gaps = [f"{unescape(cell)} at {np.hypot(*np.subtract(layout.centre(inst), layout.centre(cell))):.2f} um" for cell in served]
        print(f"check_spares: used {label} of group {group_of(inst)} as {kind} ({role}): output "
              + ", ".join(f"{pin} drives {count} pins" for pin, count in loads.items()) + clock
              + (f", serving {', '.join(gaps)} (listed {distance} um)" if served else ", serving no listed cell"))

    # CONNECTIONS
    for inst in sorted(spares, key=unescape):
        label = unescape(inst)
        if spares[inst] == "tie":
            outside = [term for pin in layout.outputs(inst) for term in layout.loads(inst, pin)
                       if term[0] not in spares and term[0] not in used]
            if outside:
                faults.append(f"{label} is not listed as used and drives {len(outside)} pins outside the fabric, "
                              f"such as {unescape(' '.join(outside[0]))}")
            continue
        for pin in layout.data_inputs(inst):
            net = layout.term_net.get((inst, pin))
            if net is None or not [term for term in layout.nets[net] if term != (inst, pin)]:
                faults.append(f"input {pin} of {label} is open")
            elif net in layout.drivers and net not in tie_nets:
                faults.append(f"input {pin} of {label} is on {unescape(net)}, driven by "
                              f"{unescape(' '.join(layout.drivers[net]))}, off its tie net")
            elif net not in tie_nets:
                faults.append(f"input {pin} of {label} is on {unescape(net)}, which no cell drives")
        for pin in layout.outputs(inst):
            loads = layout.loads(inst, pin)
            chained = [term for term in loads if term[0] != "PIN" and term[1] == "SI"]
            if chained:
                faults.append(f"{label} is on a scan chain (its {pin} drives the scan input of {unescape(chained[0][0])})")
            elif loads:
                faults.append(f"output {pin} of {label} drives {len(loads)} pins, such as {unescape(' '.join(loads[0]))}")

    # CLOCKS
    clocks = {}
    for inst in sorted((i for i in spares if spares[i] == "flop"), key=unescape):
        label = unescape(inst)
        net = layout.term_net.get((inst, "CLK"))
        port, buffers, gate = layout.clock_root(net) if net else (None, [], None)
        clocks[inst] = port or "none"
        if net is None:
            faults.append(f"{label} has no clock")
        elif port not in CLOCKS:
            faults.append(f"{label} is clocked from {unescape(net)}, which comes from no clock port")
        elif gate:
            faults.append(f"{label} is clocked behind the clock gate {unescape(gate)}")
        elif not buffers and not args.placed:
            faults.append(f"{label} sits on the {port} port's own net, off the clock tree")
    print(f"check_spares: spare flops by clock: "
          + (", ".join(f"{clock} {count}" for clock, count in sorted(Counter(clocks.values()).items())) or "none"))

    # REACH
    logic, tree = logic_cells(layout, spares)
    print(f"check_spares: {len(logic)} logic cells (placed cells less spares, ties and {len(tree)} clock-tree buffers and inverters)")
    if args.spine:
        # The top's fabric serves the spine. Cells in the channels between and beside the lanes are reported.
        lanes = [layout.box(inst) for inst, (master, *_) in layout.components.items() if master == "tmo_lane"]
        middle = (min(box[0] for box in lanes) + max(box[2] for box in lanes)) / 2
        west = max(box[2] for box in lanes if box[2] < middle) + args.lane_keepout
        east = min(box[0] for box in lanes if box[0] > middle) - args.lane_keepout
        outside = [inst for inst in logic if not west <= layout.centre(inst)[0] <= east]
        logic = [inst for inst in logic if west <= layout.centre(inst)[0] <= east]
        print(f"check_spares: {len(logic)} logic cells in the spine from x {west:.2f} to {east:.2f} um; "
              f"{len(outside)} in the lanes' channels are left out of the reach and the class")
    centres = {inst: layout.centre(inst) for inst in list(spares) + list(used) + logic}
    group_ids = sorted(groups)
    group_xy = np.array([np.mean([centres[inst] for inst in groups[g]], axis=0) for g in group_ids]).reshape(-1, 2)
    spread = max(((np.hypot(*(np.array(centres[inst]) - group_xy[k])), g, inst) for k, g in enumerate(group_ids) for inst in groups[g]),
                 default=None)
    if spread:
        print(f"check_spares: the widest group is {spread[1]}, whose {unescape(spread[2])} lies {spread[0]:.2f} um from its centre")
    logic_xy = np.array([centres[inst] for inst in logic]).reshape(-1, 2)
    flop_names = sorted(inst for inst in spares if spares[inst] == "flop")
    flop_xy = np.array([centres[inst] for inst in flop_names]).reshape(-1, 2)
    spare_names = sorted(spares)
    spare_xy = np.array([centres[inst] for inst in spare_names]).reshape(-1, 2)
    spare_kind = np.array([spares[inst] for inst in spare_names])
    used_names = sorted(used)
    used_xy = np.array([centres[inst] for inst in used_names]).reshape(-1, 2)
    used_kind = np.array([category(layout.components[inst][0]) for inst in used_names])
    if not len(logic) or not len(group_ids) or not len(flop_names):
        faults.append("the layout has no logic cell, no spare group or no spare flop to measure")
    else:
        group_distance = np.empty(len(logic))
        nearest_group = np.empty(len(logic), dtype=int)
        flop_distance = np.empty(len(logic))
        holdings = {name: np.empty(len(logic), dtype=int) for name in ("flop", "gate", "inverter", "buffer", "tie")}
        given_back = {name: np.empty(len(logic), dtype=int) for name in holdings}
        # The logic cells are taken in blocks by height, and a block is measured against the spares within
        # the radius of its span in y alone, which gives the counts of the whole fabric in a fraction of the time.
        by_height = np.argsort(logic_xy[:, 1], kind="stable")
        spare_order = np.argsort(spare_xy[:, 1], kind="stable")
        spare_heights = spare_xy[spare_order, 1]
        for start in range(0, len(logic), 1024):
            rows = by_height[start:start + 1024]
            block = logic_xy[rows]
            to_groups = np.hypot(block[:, None, 0] - group_xy[None, :, 0], block[:, None, 1] - group_xy[None, :, 1])
            nearest_group[rows] = to_groups.argmin(axis=1)
            group_distance[rows] = to_groups.min(axis=1)
            to_flops = np.hypot(block[:, None, 0] - flop_xy[None, :, 0], block[:, None, 1] - flop_xy[None, :, 1])
            flop_distance[rows] = to_flops.min(axis=1)
            low, high = np.searchsorted(spare_heights, [block[:, 1].min() - RADIUS - 1, block[:, 1].max() + RADIUS + 1])
            reach = spare_order[low:high]
            near = np.hypot(block[:, None, 0] - spare_xy[None, reach, 0], block[:, None, 1] - spare_xy[None, reach, 1]) <= RADIUS
            for name, counts in holdings.items():
                counts[rows] = near[:, spare_kind[reach] == name].sum(axis=1)
            near = np.hypot(block[:, None, 0] - used_xy[None, :, 0], block[:, None, 1] - used_xy[None, :, 1]) <= RADIUS
            for name, counts in given_back.items():
                counts[rows] = near[:, used_kind == name].sum(axis=1)
        worst = int(group_distance.argmax())
        far = int((group_distance > REACH).sum())
        print(f"check_spares: farthest logic cell from a group: {unescape(logic[worst])} at {group_distance[worst]:.2f} um "
              f"from group {group_ids[nearest_group[worst]]} (limit {REACH:g} um)")
        worst_flop = int(flop_distance.argmax())
        print(f"check_spares: farthest logic cell from a spare flop: {unescape(logic[worst_flop])} at {flop_distance[worst_flop]:.2f} um")
        if far:
            faults.append(f"{far} logic cells lie over {REACH:g} um from every group, the farthest {unescape(logic[worst])} "
                          f"at {group_distance[worst]:.2f} um from group {group_ids[nearest_group[worst]]}")

        # CLASS OF FIX
        # Inverters count as logic gates of the class. The worst-served cell is the one whose fabric
        # within the radius covers the smallest part of the class in any of its three kinds.
        gates = holdings["gate"] + holdings["inverter"]
        need = {"flops": (holdings["flop"], CLASS_FLOPS), "logic gates": (gates, CLASS_GATES),
                "buffers": (holdings["buffer"], args.class_buffers)}
        cover = np.min([counts / max(required, 1) for counts, required in need.values()], axis=0)
        served = int(cover.argmin())
        x, y = centres[logic[served]]
        print(f"check_spares: worst-served logic cell {unescape(logic[served])} at ({x:.2f}, {y:.2f}) has within {RADIUS:g} um "
              f"{holdings['flop'][served]} flops, {gates[served]} logic gates ({holdings['inverter'][served]} inverters), "
              f"{holdings['buffer'][served]} buffers and {holdings['tie'][served]} ties, against a class of "
              f"{CLASS_FLOPS} flops, {CLASS_GATES} logic gates and {args.class_buffers} buffers")
        # The placed fabric, used spares given back, must hold the class as in the base. What the change
        # leaves is reported against the class and does not fail, since a metal-only change cannot add a spare.
        placed_gates = gates + given_back["gate"] + given_back["inverter"]
        placed_need = {"flops": (holdings["flop"] + given_back["flop"], CLASS_FLOPS), "logic gates": (placed_gates, CLASS_GATES),
                       "buffers": (holdings["buffer"] + given_back["buffer"], args.class_buffers)}
        for name, (counts, required) in placed_need.items():
            short = int((counts < required).sum())
            if short:
                lowest = int(counts.argmin())
                faults.append(f"{short} logic cells have fewer than {required} spare {name} within {RADIUS:g} um, "
                              f"the fewest {counts[lowest]} at {unescape(logic[lowest])}")
        for name, (counts, required) in need.items() if used else ():
            short = int((counts < required).sum())
            if short:
                lowest = int(counts.argmin())
                shortfalls.append(f"{short} logic cells have fewer than {required} spare {name} left within {RADIUS:g} um, "
                                  f"the fewest {counts[lowest]} at {unescape(logic[lowest])}")

        # AROUND THE CHANGE
        if used:
            places = sorted({cell for inst in used for cell in used[inst][2] or [inst]}, key=unescape)
            place_xy = np.array([layout.centre(inst) for inst in places]).reshape(-1, 2)
            near = np.hypot(place_xy[:, None, 0] - spare_xy[None, :, 0], place_xy[:, None, 1] - spare_xy[None, :, 1]) <= RADIUS
            left = {name: near[:, spare_kind == name].sum(axis=1) for name in holdings}
            left_gates = left["gate"] + left["inverter"]
            left_need = {"flops": (left["flop"], CLASS_FLOPS), "logic gates": (left_gates, CLASS_GATES),
                         "buffers": (left["buffer"], args.class_buffers)}
            worst_place = int(np.min([counts / max(required, 1) for counts, required in left_need.values()], axis=0).argmin())
            x, y = place_xy[worst_place]
            print(f"check_spares: worst-served cell of the change {unescape(places[worst_place])} at ({x:.2f}, {y:.2f}) has left within "
                  f"{RADIUS:g} um {left['flop'][worst_place]} flops, {left_gates[worst_place]} logic gates "
                  f"({left['inverter'][worst_place]} inverters), {left['buffer'][worst_place]} buffers and {left['tie'][worst_place]} ties, "
                  f"against a class of {CLASS_FLOPS} flops, {CLASS_GATES} logic gates and {args.class_buffers} buffers "
                  f"({len(places)} cells served or used)")
            for name, (counts, required) in left_need.items():
                short = int((counts < required).sum())
                if short:
                    lowest = int(counts.argmin())
                    shortfalls.append(f"{short} of the change's {len(places)} cells have fewer than {required} spare {name} left "
                                      f"within {RADIUS:g} um, the fewest {counts[lowest]} at {unescape(places[lowest])}")

    # LIST
    if args.list:
        lines = ["instance\tkind\tclock\tx\ty"]
        for inst in sorted(spares, key=lambda inst: (group_of(inst) is None, group_of(inst) or 0, unescape(inst))):
            master, x, y, _ = layout.components[inst]
            lines.append(f"{unescape(inst)}\t{kind_of(master)}\t{clocks.get(inst, '-')}\t{x:.3f}\t{y:.3f}")
        Path(args.list).write_text("\n".join(lines) + "\n")
        print(f"check_spares: {len(spares)} spares listed in {args.list}")

    for shortfall in shortfalls:
        print(f"check_spares: SHORT {shortfall}")
    for fault in faults:
        print(f"check_spares: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
