#!/usr/bin/env python3
"""Traces the scan chains of a netlist, through the lane instances of the top, for the shift simulation."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"QN", "Y", "GCLK", "CON", "SN", "H", "L"}


def bits(expression, widths):
    """Net bits of a port expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in bits(part, widths)]
    name = expression.split("[")[0].strip()
    if "[" not in expression and name in widths:
        high, low = widths[name]
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
    return [expression.replace(" ", "")]


def split_top(text):
    parts, depth, start = [], 0, 0
    for i, char in enumerate(text):
        depth += char == "{"
        depth -= char == "}"
        if char == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_modules(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        widths, ports, instances, aliases = {}, {}, [], {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                port = port.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    widths[port] = (high, low)
                if direction != "wire":
                    for bit in bits(port, widths):
                        ports[bit] = direction
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            aliases[target] = source
        for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin] = bits(expression, widths)
            instances.append((cell, instance.lstrip("\\"), connections))
        modules[name] = (ports, instances, aliases)
    return modules


class Module:
    def __init__(self, name, modules):
        self.name = name
        self.ports, self.instances, self.aliases = modules[name]
        self.loads = defaultdict(list)
        self.drivers = {}
        self.cells = {}
        self.connections = {}
        for cell, instance, connections in self.instances:
            self.cells[instance] = cell
            self.connections[instance] = connections
            sub_ports = modules[cell][0] if cell in modules else {}
            for pin, nets in connections.items():
                if cell in modules:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        bit = f"{pin}[{width - 1 - index}]" if f"{pin}[0]" in sub_ports else pin
                        if sub_ports.get(bit) == "output":
                            self.drivers[net] = (instance, bit)
                        else:
                            self.loads[net].append((instance, bit))
                else:
                    net = nets[0]
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("assign", target))

    def net_of(self, instance, pin):
        connections = self.connections.get(instance, {})
        if pin in connections:
            return connections[pin][0]
        port, _, index = pin.partition("[")
        if index and port in connections:
            nets = connections[port]
            return nets[len(nets) - 1 - int(index[:-1])]
        return None

    def tied(self, instance, pin):
        net = self.net_of(instance, pin)
        driver = self.drivers.get(net) if net else None
        return driver is not None and self.cells.get(driver[0], "").startswith("TIE")

    def open_output(self, instance, pin):
        net = self.net_of(instance, pin)
        return not net or (not self.loads.get(net) and net not in self.ports)

    def spare(self, instance):
        """A spare flop has data, scan input and scan enable on tie cells and its output open."""
        return all(self.tied(instance, pin) for pin in ("D", "SI", "SE")) and self.open_output(instance, "QN")

    def clock_port(self, net, depth=0):
        while depth < 64:
            if self.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            cell = self.cells[instance]
            if cell.startswith("ICG"):
                net = self.net_of(instance, "CLK")
            elif FOLLOW.match(cell):
                net = self.net_of(instance, "A")
            else:
                return None
            depth += 1
        return None


def trace(module, scan_in, scan_out, lanes):
    """Follows one chain. Returns the flops in order (with lane chains as tuples), the inversions and a fault."""
    order, inversions, net = [], 0, scan_in
    for _ in range(200000):
        if net == scan_out:
            return order, inversions, None
        frontier, found = [(net, 0)], []
        for _ in range(8):
            ahead = []
            for hop, inverted in frontier:
                if hop == scan_out:
                    found.append(("port", None, inverted, hop))
                for instance, pin in module.loads.get(hop, []):
                    cell = module.cells.get(instance, "")
                    if instance == "assign":
                        ahead.append((pin, inverted))
                    elif pin == "SI" and cell.startswith("SDF"):
                        found.append(("flop", instance, inverted, None))
                    elif cell in lanes and pin.startswith("scan_in["):
                        found.append(("lane", (instance, pin), inverted, None))
                    elif pin == "A" and FOLLOW.match(cell):
                        ahead.append((module.net_of(instance, "Y"), inverted ^ bool(INVERTING.match(cell))))
            if found:
                break
            frontier = [(hop, inverted) for hop, inverted in ahead if hop]
        if len(found) != 1:
            names = ", ".join(str(f[1]) for f in found) or "nothing"
            return order, inversions, f"the chain forks or stops after {len(order)} flops (next: {names})"
        kind, what, inverted, _ = found[0]
        inversions += inverted
        if kind == "port":
            return order, inversions, None
        if kind == "flop":
            order.append(what)
            inversions += 1
            net = module.net_of(what, "QN")
        else:
            instance, pin = what
            chain = "scan_out[" + pin[len("scan_in["):]
            length, lane_inversions, last = lanes[module.cells[instance]][pin]
            order.append((instance, pin, length, last))
            inversions += lane_inversions
            net = module.net_of(instance, chain)
    return order, inversions, "the chain does not end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the lane's first, then the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="CLOCK:SCAN_IN:SCAN_OUT ...")
    parser.add_argument("--not-last", default="*.meta*", help="flops that may not end a chain")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            sys.exit(f"scan_chains: {netlist} is missing")
        modules.update(read_modules(netlist))
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top}")

    # LANE CHAINS
    lanes = {}
    if args.top != "tmo_lane" and "tmo_lane" in modules:
        lane = Module("tmo_lane", modules)
        lanes["tmo_lane"] = {}
        for index in range(2):
            order, inversions, fault = trace(lane, f"scan_in[{index}]", f"scan_out[{index}]", {})
            if fault:
                sys.exit(f"scan_chains: tmo_lane scan_in[{index}]: {fault}")
            lanes["tmo_lane"][f"scan_in[{index}]"] = (len(order), inversions % 2, order[-1] if order else "")

    module = Module(args.top, modules)
    not_last = re.compile(args.not_last.replace(".", r"\.").replace("*", ".*") + "$")
    faults, lines, chained = [], [], {}
    flops = {name for name, cell in module.cells.items() if cell.startswith("SDF")}
    spares = sorted(name for name in flops if module.spare(name))
    flops -= set(spares)
    for index, chain in enumerate(args.chains.split()):
        clock, scan_in, scan_out = chain.split(":")
        order, inversions, fault = trace(module, scan_in, scan_out, lanes)
        if fault:
            faults.append(f"{scan_in}: {fault}")
        length = sum(item[2] if isinstance(item, tuple) else 1 for item in order)
        clocks = set()
        for item in order:
            if isinstance(item, tuple):
                clocks.add(module.clock_port(module.net_of(item[0], "clk")))
            else:
                if item in chained:
                    faults.append(f"{item} is on {chained[item]} and {scan_in}")
                chained[item] = scan_in
                clocks.add(module.clock_port(module.net_of(item, "CLK")))
        if clocks != {clock}:
            faults.append(f"{scan_in} holds flops of {sorted(map(str, clocks))}, not of {clock} alone")
        last = order[-1][3] if order and isinstance(order[-1], tuple) else (order[-1] if order else "")
        if last and not_last.match(last):
            faults.append(f"{scan_in} ends on {last}, the first stage of a synchronizer")
        through = " through " + ", ".join(f"{item[0]}.{item[1]}" for item in order if isinstance(item, tuple)) \
            if any(isinstance(item, tuple) for item in order) else ""
        print(f"scan_chains: {args.top} chain {scan_in} to {scan_out} on {clock}: {length} flops{through}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}, last {last or 'none'}")
        lines += [f"+length_{index}={length}", f"+invert_{index}={inversions % 2}"]
    if spares:
        print(f"scan_chains: {args.top} {len(spares)} spare flops (inputs tied, output open) left off the chains, such as {spares[0]}")
    missing = sorted(flops - set(chained))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    lines.append(f"+chains={len(args.chains.split())}")
    Path(args.plusargs).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
