#!/usr/bin/env python3
"""Holds a placed lane partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PIN_GROUPS = ["in_", "ld_", "out_", "cfg_", "bist_", "test"]
TEST_PORTS = {"clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# LANE TARGETS
UTILIZATION = (0.53, 0.60)
ASPECT = (1.96, 2.04)
BANK_MASTER = "fakeram7_256x34"
TOP_SIGNAL_LAYER = "M6"
SUPPLY_PIN_LAYER = "M7"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"), re.M):
        components[name] = (master, int(x) / units, int(y) / units, ORIENTATIONS[orient])
    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"- (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if name:
            pins[name.group(1)] = (set(re.findall(r"LAYER (\S+)", entry)),
                                   (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None)
    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section("SPECIALNETS")))
    return die, components, pins, nets, special_layers


def unescape(name):
    return name.replace("\\", "")


def bbox(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--not-last", default="")
    parser.add_argument("--stack-gap", type=float, default=ROW_HEIGHT,
                        help="largest gap in um between two banks stacked in one column")
    args = parser.parse_args()

    faults = []
    sizes = lef_sizes(args.lef)
    die, components, pins, nets, special_layers = read_def(args.def_file)
    llx, lly, urx, ury = die
    width, height = urx - llx, ury - lly

    # OUTLINE AND UTILIZATION
    aspect = height / width
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults.append(f"outline {width:.2f} x {height:.2f} um is {aspect:.2f}:1, not 2:1 with the long edge upright")
    unknown = {c[0] for c in components.values()} - set(sizes)
    if unknown:
        sys.exit(f"check_floorplan: no LEF size for {sorted(unknown)}")
    used = 0.0
    for name, component in components.items():
        if not component[0].startswith("TAPCELL"):
            x0, y0, x1, y1 = bbox(component, sizes)
            used += (x1 - x0) * (y1 - y0)
    utilization = used / (width * height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {100 * utilization:.1f}% lies outside {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")

    # BANKS
    banks = {name: c for name, c in components.items() if c[0] == BANK_MASTER}
    if len(banks) != 4:
        faults.append(f"{len(banks)} curve banks, four expected")
    boxes = {name: bbox(c, sizes) for name, c in banks.items()}
    for name, (x0, y0, x1, y1) in boxes.items():
        orient = banks[name][3]
        label = unescape(name)
        if abs(x0 / SITE_WIDTH - round(x0 / SITE_WIDTH)) > 1e-3 or abs(y0 / ROW_HEIGHT - round(y0 / ROW_HEIGHT)) > 1e-3:
            faults.append(f"{label} at ({x0}, {y0}) is off the row grid")
        if orient not in ("R0", "MY"):
            faults.append(f"{label} is {orient}, not upright (R0 or MY)")
            continue
        # The pins of a bank are on its west edge in R0 and on its east edge in MY.
        pin_x = x0 if orient == "R0" else x1
        facing = [other for other, (a0, b0, a1, b1) in boxes.items()
                  if other != name and (a1 <= pin_x if orient == "R0" else a0 >= pin_x) and b0 < y1 and b1 > y0]
        facing_pins = [other for other in facing if (banks[other][3] == "MY") == (orient == "R0")]
        if not facing_pins:
            faults.append(f"{label} ({orient}) has no bank facing its pins across the datapath")
        if x0 > 1e-3 and orient == "MY":
            faults.append(f"{label} faces east but does not stand against the west edge")
        flush = [abs(x0 - llx) < 1e-3, abs(y0 - lly) < 1e-3, abs(x1 - urx) < 1e-3, abs(y1 - ury) < 1e-3]
        for other, (a0, b0, a1, b1) in boxes.items():
            if other != name and a0 < x1 and a1 > x0 and (abs(b0 - y1) <= args.stack_gap or abs(b1 - y0) <= args.stack_gap):
                flush.append(True)
        if not any(flush):
            faults.append(f"{label} is flush with no core edge and no other bank")

    # KEEP-OUTS
    for name, component in components.items():
        if component[0] == BANK_MASTER or component[0].startswith("TAPCELL"):
            continue
        x0, y0, x1, y1 = bbox(component, sizes)
        for bank, (a0, b0, a1, b1) in boxes.items():
            if x0 < a1 + args.macro_halo - 1e-3 and x1 > a0 - args.macro_halo + 1e-3 and \
               y0 < b1 + args.macro_halo - 1e-3 and y1 > b0 - args.macro_halo + 1e-3:
                faults.append(f"{unescape(name)} lies inside the {args.macro_halo} um halo of {unescape(bank)}")
                break

    # PINS
    spans = defaultdict(list)
    for name, (layers, place) in pins.items():
        if name in ("VDD", "VSS"):
            if layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_PIN_LAYER} alone")
            continue
        base = unescape(name).split("[")[0]
        group = "test" if base in TEST_PORTS else next((p for p in PIN_GROUPS[:-1] if base.startswith(p)), None)
        if group is None:
            faults.append(f"pin {name} belongs to no group")
            continue
        if place is None or abs(place[0] - urx) > 0.5:
            faults.append(f"pin {unescape(name)} is not on the east edge")
            continue
        if place[1] > lly + height / 2:
            faults.append(f"pin {unescape(name)} lies in the north half, away from the die centre")
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER) for layer in layers):
            faults.append(f"pin {unescape(name)} is on {sorted(layers)}, above {TOP_SIGNAL_LAYER}")
        spans[group].append(place[1])
    ordered = [(min(spans[g]), max(spans[g]), g) for g in PIN_GROUPS if spans[g]]
    for (low, high, group), (next_low, _, next_group) in zip(ordered, ordered[1:]):
        if high >= next_low:
            faults.append(f"pin group {group} reaches {high:.2f} um, past the start of {next_group} at {next_low:.2f} um")

    # ROUTING LAYERS
    top_signal = args.signal_layers.split("-")[-1]
    if LAYER_ORDER.index(top_signal) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
        faults.append(f"the flow routes signals up to {top_signal}, above {TOP_SIGNAL_LAYER}")
    if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(SUPPLY_PIN_LAYER) for layer in special_layers):
        faults.append(f"the grid uses {sorted(special_layers)}, above {SUPPLY_PIN_LAYER}")

    # SCAN CHAINS
    drivers, loads = {}, defaultdict(list)
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[unescape(pin)] = net
            elif pin in ("QN", "Y", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    term_net = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    flops = {name for name, c in components.items() if re.match(r"(SDF|DFF)", c[0])}

    # A spare flop is known by its connections, never by its name: data, scan input and scan enable on
    # tie cells and the output open. One taken into use is a flop like any other.
    def tied(inst, pin):
        driver = drivers.get(term_net.get((inst, pin)))
        return driver is not None and components[driver[0]][0].startswith("TIE")

    def open_output(inst, pin):
        net = term_net.get((inst, pin))
        return net is None or all(term == (inst, pin) for term in nets[net])

    spares = sorted(n for n in flops if all(tied(n, pin) for pin in ("D", "SI", "SE")) and open_output(n, "QN"))
    flops -= set(spares)
    plain = sorted(unescape(n) for n in flops if not components[n][0].startswith("SDF"))
    if plain:
        faults.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")

    def clock_of(inst):
        net = term_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for pin, pnet in pin_net.items() if pnet == net]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            net = term_net.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        return None

    # Repair may put buffers into a chain, so a link is followed through buffers and inverters.
    def follow(net, target):
        reached, frontier = [], [net]
        for _ in range(8):
            ahead = []
            for hop in frontier:
                if hop == target:
                    return [], hop
                reached += [inst for inst, pin in loads.get(hop, []) if pin == "SI"]
                ahead += [term_net.get((inst, "Y")) for inst, pin in loads.get(hop, [])
                          if pin == "A" and re.match(r"(BUF|HB|INV)", components[inst][0])]
            if reached:
                return reached, None
            frontier = [hop for hop in ahead if hop]
        return [], None

    chained = {}
    for chain in args.scan_chains.split():
        clock, scan_in, scan_out = chain.split(":")
        net = pin_net.get(scan_in)
        target = pin_net.get(scan_out)
        order = []
        while True:
            nxt, end = follow(net, target)
            if end or len(nxt) != 1:
                break
            order.append(nxt[0])
            net = term_net.get((nxt[0], "QN"))
        if end != target:
            faults.append(f"chain {scan_in} does not reach {scan_out} (it stops after {len(order)} flops)")
        for inst in order:
            if inst in chained:
                faults.append(f"{unescape(inst)} is on chains {chained[inst]} and {scan_in}")
            chained[inst] = scan_in
        clocks = {clock_of(inst) for inst in order}
        if clocks != {clock}:
            faults.append(f"chain {scan_in} holds flops of {sorted(map(str, clocks))}, not of {clock} alone")
        if order and any(re.search(pattern, unescape(order[-1])) for pattern in args.not_last.split()):
            faults.append(f"chain {scan_in} ends on {unescape(order[-1])}, a synchronizer's first stage")
        print(f"check_floorplan: chain {scan_in} to {scan_out}: {len(order)} flops")
    missing = sorted(unescape(n) for n in flops if n not in chained)
    if missing:
        faults.append(f"{len(missing)} flops are on no chain, such as {missing[0]}")

    if spares:
        print(f"check_floorplan: {len(spares)} spare flops (inputs tied, output open) left off the chains, such as {unescape(spares[0])}")
    print(f"check_floorplan: {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%, "
          f"{len(banks)} banks, {len(pins)} pins, {len(flops)} flops")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
