#!/usr/bin/env python3
"""Writes zero-delay Verilog models of the standard cells that netlists use, from the kit's Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yields (name, body) of every top-level group of one kind, such as cell or pin, in text."""
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, found.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                sys.exit(f"liberty_cells: unbalanced group {kind} {found.group(1)}")
            if 0 <= next_open < next_close:
                depth, position = depth + 1, next_open + 1
            else:
                depth, position = depth - 1, next_close + 1
        yield found.group(1), text[found.end():position - 1]


def attribute(body, name):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return found.group(1).strip() if found else None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                     attribute(pin_body, "state_function"))
    ports = [p for p, (direction, _, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"    {direction} {p};" for p, (direction, _, _) in pins.items() if direction in ("input", "output")]

    # CLOCK GATE
    # The enable is latched while the clock is low, so a change of enable in the high phase waits for the
    # next cycle and the gated clock never glitches.
    if attribute(body, "clock_gating_integrated_cell"):
        kind = attribute(body, "clock_gating_integrated_cell")
        if kind != "latch_posedge_precontrol":
            sys.exit(f"liberty_cells: {name} is a clock gate of kind {kind}, which has no model here")
        clock = next(p for p in pins if re.search(rf"pin\s*\(\s*{p}\s*\)\s*\{{[^}}]*clock_gate_clock_pin", body))
        enable = next(p for p in pins if re.search(rf"pin\s*\(\s*{p}\s*\)\s*\{{[^}}]*clock_gate_enable_pin", body))
        test = next(p for p in pins if re.search(rf"pin\s*\(\s*{p}\s*\)\s*\{{[^}}]*clock_gate_test_pin", body))
        output = next(p for p in pins if re.search(rf"pin\s*\(\s*{p}\s*\)\s*\{{[^}}]*clock_gate_out_pin", body))
        lines += ["    reg enable_latched;",
                  f"    always @(*) if (!{clock}) enable_latched = {enable} | {test};",
                  f"    assign {output} = {clock} & enable_latched;",
                  "endmodule"]
        return "\n".join(lines)

    # FLIP-FLOPS
    internal = {}
    for variables, ff_body in groups(body, "ff"):
        state, inverse = [v.strip() for v in variables.split(",")]
        if attribute(ff_body, "clear") or attribute(ff_body, "preset"):
            sys.exit(f"liberty_cells: {name} has an asynchronous clear or preset, which has no model here")
        clocked_on = attribute(ff_body, "clocked_on")
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        lines += [f"    reg {state};",
                  f"    always @({edge} {clocked_on.lstrip('!')}) {state} <= {expression(attribute(ff_body, 'next_state'))};"]
        internal[inverse] = f"~{state}"
    if list(groups(body, "latch")) or list(groups(body, "statetable")):
        sys.exit(f"liberty_cells: {name} is a latch or a state table, which has no model here")

    # OUTPUTS
    for pin, (direction, function, _) in pins.items():
        if direction == "output":
            if function is None:
                sys.exit(f"liberty_cells: output {pin} of {name} has no function")
            value = expression(function)
            for variable, replacement in internal.items():
                value = re.sub(rf"\b{variable}\b", replacement, value)
            lines.append(f"    assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="only the cells that these instantiate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = set()
    defined = set()
    for netlist in args.netlist:
        text = Path(netlist).read_text()
        wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    wanted -= defined

    models = {}
    for lib in args.lib:
        for name, body in groups(read_text(lib), "cell"):
            if name in wanted and name not in models:
                models[name] = model(name, body)
    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f"liberty_cells: no Liberty cell for {missing}")
    header = "// written by scripts/liberty_cells.py from the kit's Liberty; zero delay\n"
    Path(args.out).write_text(header + "\n\n".join(models[n] for n in sorted(models)) + "\n")
    print(f"liberty_cells: {len(models)} cells written to {args.out}")


if __name__ == "__main__":
    main()
