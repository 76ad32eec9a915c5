#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from repair_cells import read_change, read_def, read_lefs, repair_kind, table

BUFFER = re.compile(r"^(BUF|HB)")


def fail(message):
    sys.exit(f"eco_cell_trace: {message}")


class Stage:
    def __init__(self, path, directions):
        self.name = Path(path).name.removesuffix(".def")
        self.cells, _, self.nets = read_def(path, with_nets=True)
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.cell_pins = {}
        for net, connections in self.nets.items():
            for cell, pin in connections:
                if cell == "PIN":
                    continue
                self.net_of[(cell, pin)] = net
                self.cell_pins.setdefault(cell, []).append(pin)
                if self.direction(cell, pin) == "OUTPUT":
                    self.driver[net] = cell

    def direction(self, cell, pin):
        master = self.cells[cell][0]
        if pin not in self.directions.get(master, {}):
            fail(f"{self.name}: no direction for pin {pin} of {master} in the LEFs")
        return self.directions[master][pin]

    def pins(self, cell, direction):
        return sorted((pin, self.net_of[(cell, pin)]) for pin in self.cell_pins.get(cell, [])
                      if self.direction(cell, pin) == direction)

    def loads(self, net, but=None):
        return [(cell, pin) for cell, pin in self.nets[net]
                if cell not in ("PIN", but) and self.direction(cell, pin) == "INPUT"]

    def root(self, net):
        """First driver above a net that is not a buffer, through buffers of any age."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            cell = self.driver[net]
            inputs = self.pins(cell, "INPUT")
            if not BUFFER.match(self.cells[cell][0]) or len(inputs) != 1:
                return cell
            net = inputs[0][1]
        return self.driver.get(net, "port")


def surviving_loads(before, after, cell, seen=None):
    """Input pins fed by a removed cell, followed down through other removed cells to those that stayed."""
    seen = seen if seen is not None else set()
    found = []
    for _, net in before.pins(cell, "OUTPUT"):
        for load, pin in before.loads(net, but=cell):
            if load in after.cells:
                found.append((load, pin))
            elif load not in seen:
                seen.add(load)
                found += surviving_loads(before, after, load, seen)
    return found


def rebuilt_cone(before, after, net, cone):
    """Cells that the removing stage made above a net: new gates, and new buffers that carry their outputs.
    A new buffer on a signal of an older cell belongs to another repair and ends the cone."""
    cell = after.driver.get(net)
    if cell is None or cell in before.cells or cell in cone:
        return
    inputs = after.pins(cell, "INPUT")
    if BUFFER.match(after.cells[cell][0]) and len(inputs) == 1 and after.root(inputs[0][1]) in before.cells:
        return
    cone[cell] = after.cells[cell][0]
    for _, above in inputs:
        rebuilt_cone(before, after, above, cone)


def buffer_chain(before, after, net):
    """New buffers from a load's net up to the first cell that the stage before had."""
    chain = {}
    while net in after.driver and after.driver[net] not in before.cells:
        cell = after.driver[net]
        inputs = after.pins(cell, "INPUT")
        chain[cell] = after.cells[cell][0]
        if len(inputs) != 1:
            break
        net = inputs[0][1]
    return chain, after.driver.get(net, "port")


def trace_buffer(before, after, cell):
    source = before.root(before.pins(cell, "INPUT")[0][1])
    chain, joined, gone, lost, pins = {}, set(), set(), set(), 0
    for _, net in before.pins(cell, "OUTPUT"):
        pins += len(before.loads(net, but=cell))
        for load in sorted({load for load, _ in before.loads(net, but=cell)}):
            if load not in after.cells:
                gone.add(load)
                continue
            # Setup repair may swap the pins of a load, so the signal is looked for on every input.
            carried = [above for _, above in after.pins(load, "INPUT") if after.root(above) == source]
            if not carried:
                lost.add(load)
            for above in carried:
                found, top = buffer_chain(before, after, above)
                chain.update(found)
                if not found:
                    joined.add(top)
    role = f"buffer of {source}'s output for {pins} load pins"
    place = [describe(chain)] if chain else []
    place += [f"loads on {top}'s net" for top in sorted(joined)]
    place += [f"load {load} removed too" for load in sorted(gone)]
    kept = "no, lost at " + ", ".join(sorted(lost)) if lost else "yes"
    return role, "; ".join(place), kept


def trace_gate(before, after, cell, twin_of):
    loads = sorted(set(surviving_loads(before, after, cell)))
    if not loads:
        fail(f"{cell}: no load of it is left in {after.name}")
    cone = {}
    for load in loads:
        rebuilt_cone(before, after, after.net_of[load], cone)
    ends = sorted({load for load, _ in loads})
    role = "gate, first kept loads " + ", ".join(ends[:2]) + (f" and {len(ends) - 2} more" if len(ends) > 2 else "")

    # A new gate of the cone that reads exactly the same signals stands for this one.
    signals = {twin_of.get(root, root) for root in (before.root(net) for _, net in before.pins(cell, "INPUT"))}
    twins = sorted(new for new, master in cone.items() if not BUFFER.match(master)
                   and {after.root(net) for _, net in after.pins(new, "INPUT")} == signals)
    if len(twins) == 1:
        twin_of[cell] = twins[0]
    same = "same inputs as " + ", ".join(twins) if twins else "no gate with its inputs"
    return role, describe(cone) or "nothing new above its loads", same


def describe(cone):
    if not cone:
        return ""
    names = sorted(cone, key=lambda name: (repair_kind(name)[1], name))
    return ", ".join(f"{name} ({cone[name].split('_ASAP7')[0]})" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Stage and repair cells that took the place of each change cell "
                                                 "missing from an ECO's final layout.")
    parser.add_argument("--cells", required=True, help="cell record of the ECO's change stage")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="DEF of each stage in flow order, the change stage first")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--out", help="file for the table, besides the standard output")
    args = parser.parse_args()

    for path in [args.cells] + args.defs + args.lef:
        if not Path(path).is_file():
            fail(f"{path} not found")
    _, directions = read_lefs(args.lef)
    added, _ = read_change(args.cells)

    # STAGE OF REMOVAL
    names = [Path(path).name.removesuffix(".def") for path in args.defs]
    present = {}
    for name, path in zip(names, args.defs):
        cells = read_def(path)[0]
        present[name] = {cell for cell in added if cell in cells}
    if present[names[0]] != set(added):
        fail(f"{len(added) - len(present[names[0]])} cells of the record are not in {names[0]}")
    removed_in = {}
    for cell in added:
        for earlier, later in zip(names, names[1:]):
            if cell in present[earlier] and cell not in present[later]:
                removed_in[cell] = (earlier, later)
                break
    returned = [cell for cell, (_, later) in removed_in.items()
                if any(cell in present[name] for name in names[names.index(later):])]
    if returned:
        fail(f"{len(returned)} cells come back after a stage removed them, such as {returned[0]}")

    # WHAT TOOK THEIR PLACE
    # The gates go twice, so that the twin of one gate can stand for it among the inputs of another.
    loaded, twin_of = {}, {}
    for _ in range(2):
        rows = []
        for cell in sorted(removed_in, key=lambda cell: (removed_in[cell], added[cell], cell)):
            earlier, later = removed_in[cell]
            for name, path in zip(names, args.defs):
                if name in (earlier, later) and name not in loaded:
                    loaded[name] = Stage(path, directions)
            before, after = loaded[earlier], loaded[later]
            master = before.cells[cell][0]
            if BUFFER.match(master) and len(before.pins(cell, "INPUT")) == 1:
                role, place, kept = trace_buffer(before, after, cell)
            else:
                role, place, kept = trace_gate(before, after, cell, twin_of)
            rows.append([cell, master.split("_ASAP7")[0], role, later, place, kept])

    header = ["cell", "master", "role", "removed in", "in its place", "signal kept, twin"]
    out = [f"{len(removed_in)} of {len(added)} change cells are missing from {names[-1]}"] + table(header, rows)
    if args.out:
        Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
