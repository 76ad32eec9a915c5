#!/usr/bin/env python3
"""Random simulation of a routed netlist, cut at its registers, to find existing nets by their function."""

import glob
import gzip
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from metal_eco_edits import read_def  # noqa: E402

WIDTH = 256
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """Output pins with their functions, and the input pins, of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs, inputs, sequential = {}, set(), "ff (" in body or "latch (" in body or "statetable" in body
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
                else:
                    inputs.add(pin.group(1))
            cells.setdefault(name, (outputs, inputs, sequential))
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


class Netlist:
    def __init__(self, def_file, liberty):
        self.components, self.nets = read_def(def_file)
        self.cells = read_liberty(liberty)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net
        self.inst_pins = defaultdict(dict)
        for (inst, pin), net in self.pin_net.items():
            if inst != "PIN":
                self.inst_pins[inst][pin] = net

    def is_output(self, inst, pin):
        master = self.components.get(inst)
        cell = self.cells.get(master)
        if cell is None:
            return None
        return pin in cell[0] or pin.split("[")[0] in cell[0]

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst == "PIN" or self.is_output(inst, pin):
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if inst != "PIN" and self.is_output(inst, pin) is False]

    def simulate(self, seed=1, fixed=None):
        """Values of every net for random sources: ports, register and macro outputs. fixed overrides sources."""
        rng = random.Random(seed)
        fixed = fixed or {}
        value = {}
        gates = []
        for inst, pins in self.inst_pins.items():
            master = self.components[inst]
            cell = self.cells.get(master)
            if cell is None or cell[2] or None in cell[0].values():
                for pin, net in pins.items():
                    if cell is None or pin in cell[0] or pin.split("[")[0] in cell[0]:
                        value[net] = fixed.get(net, rng.getrandbits(WIDTH))
                continue
            for pin, function in cell[0].items():
                if pin in pins and function:
                    gates.append((inst, pin, pins[pin], function))
        for net in self.nets:
            if net not in value and self.driver(net) and self.driver(net)[0] == "PIN":
                value[net] = fixed.get(net, rng.getrandbits(WIDTH))
        compiled = {}
        pending = {(inst, pin): (net, function) for inst, pin, net, function in gates}
        waiting = defaultdict(list)
        ready = []
        missing = {}
        for key, (net, function) in pending.items():
            inputs = self.inst_pins[key[0]]
            need = [n for p, n in inputs.items() if p not in self.cells[self.components[key[0]]][0]]
            missing[key] = sum(1 for n in need if n not in value)
            for n in need:
                if n not in value:
                    waiting[n].append(key)
            if missing[key] == 0:
                ready.append(key)
        while ready:
            key = ready.pop()
            net, function = pending[key]
            if function not in compiled:
                compiled[function] = compile_function(function)
            inputs = {p: value.get(n, 0) for p, n in self.inst_pins[key[0]].items()}
            value[net] = compiled[function](inputs)
            for other in waiting.pop(net, []):
                missing[other] -= 1
                if missing[other] == 0:
                    ready.append(other)
        return value


def register(netlist, value, name):
    """True value of a register by its instance name, from its inverted output."""
    return ~value[netlist.pin_net[(name, "QN")]] & MASK


def liberty_files(platform):
    return sorted(glob.glob(f"{platform}/lib/NLDM/*_TT_*.lib*")) + sorted(glob.glob(f"{platform}/lib/NLDM/fake*.lib"))
