#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FRAME_STORE = "fakeram7_2048x39"
PIN_MARGIN = 10.0   # um in from the lane's east edge
KINDS = {
    "hold": ("hold",),
    "setup": ("rebuffer", "split"),
    "electrical": ("load_slew", "max_length", "wire", "max_cap", "slew"),
    "port": ("input", "output"),
    "clock tree": ("clkbuf", "clkload", "cts"),
    "remap": ("remap",),
}
PREFIXES = sorted((prefix for group in KINDS.values() for prefix in group), key=len, reverse=True)
REPAIR_NAME = re.compile(r"(%s)(?=[\d_]|$)" % "|".join(PREFIXES))
ROW_ORDER = list(KINDS) + ["other", "change", "scan swap", "resized, Vt", "resized, size", "resized, other function"]
VERILOG_DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def fail(message):
    sys.exit(f"repair_cells: {message}")


def is_fill(master):
    return master.startswith(("FILLER", "TAPCELL"))


def pattern(name):
    return re.sub(r"\d+", "N", name)


# LEF

def read_lefs(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro, pin = fields[1], None
                directions.setdefault(macro, {})
            elif macro and fields[0] == "SIZE" and pin is None:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and fields[0] == "DIRECTION":
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes, directions


# DEF

def section(lines, keyword, path):
    for number, line in enumerate(lines):
        if line.startswith(keyword + " "):
            return number + 1, int(line.split()[1])
    fail(f"{path} has no {keyword} section")


def def_statements(lines, first, end, path):
    text, start = [], None
    for number in range(first, len(lines)):
        line = lines[number].strip()
        if line.startswith(end):
            if text:
                fail(f"{path} line {start + 1}: statement has no closing ';'")
            return
        if not line:
            continue
        if not text:
            if not line.startswith("- "):
                fail(f"{path} line {number + 1}: not read: {line[:80]}")
            start = number
        text.append(line)
        if line.endswith(";"):
            yield start, " ".join(text)
            text = []
    fail(f"{path} has no '{end}'")


def net_statements(lines, first, path):
    """Yield every net with its connections, which are read only up to the net's first '+'."""
    name, connections, reading = None, [], False
    for number in range(first, len(lines)):
        line = lines[number].strip()
        if line.startswith("END NETS"):
            if name:
                fail(f"{path}: net {name} has no closing ';'")
            return
        if line.startswith("- "):
            if name:
                fail(f"{path} line {number + 1}: net {name} has no closing ';'")
            fields = line.split(None, 2)
            name, connections, reading = fields[1], [], True
            line = fields[2] if len(fields) > 2 else ""
        elif name is None:
            if line:
                fail(f"{path} line {number + 1}: not read: {line[:80]}")
            continue
        if reading:
            head = re.split(r"(?:^|\s)[+;]", line, 1)
            connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
            reading = len(head) == 1
        if line.endswith(";"):
            yield name.replace("\\", ""), [(cell.replace("\\", ""), pin) for cell, pin in connections]
            name = None
    fail(f"{path} has no 'END NETS'")


def read_def(path, with_nets=False):
    lines = Path(path).read_text().splitlines()
    units = next((float(line.split()[3]) for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")

    cells = {}
    first, count = section(lines, "COMPONENTS", path)
    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for number, text in def_statements(lines, first, "END COMPONENTS", path):
        fields = text.split()
        found = placement.search(text)
        if len(fields) < 3 or not found:
            fail(f"{path} line {number + 1}: component not placed or not read: {text[:80]}")
        cells[fields[1].replace("\\", "")] = (fields[2], int(found.group(1)) / units,
                                             int(found.group(2)) / units, found.group(3))
    if len(cells) != count:
        fail(f"{path} declares {count} components, {len(cells)} read")
    if not with_nets:
        return cells, {}, {}

    ports = {}
    first, count = section(lines, "PINS", path)
    for number, text in def_statements(lines, first, "END PINS", path):
        found = re.search(r"\+ DIRECTION (\w+)", text)
        if not found:
            fail(f"{path} line {number + 1}: pin has no DIRECTION")
        ports[text.split()[1].replace("\\", "")] = found.group(1)
    if len(ports) != count:
        fail(f"{path} declares {count} pins, {len(ports)} read")

    nets = {}
    first, count = section(lines, "NETS", path)
    for name, connections in net_statements(lines, first, path):
        nets[name] = connections
    if len(nets) != count:
        fail(f"{path} declares {count} nets, {len(nets)} read")
    return cells, ports, nets


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    cells, modules, line = {}, 0, 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        while body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        word = body.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in VERILOG_DECLARATIONS:
            continue
        found = instance.match(body)
        if not found:
            fail(f"{path} line {start}: not read: {body[:80]}")
        cells[found.group(2).lstrip("\\")] = found.group(1)
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist is needed")
    if not cells:
        fail(f"{path} has no cell instances")
    return cells


# CHANGE RECORD

def read_change(path):
    added, removed = {}, set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "added" and len(fields) == 5:
            added[fields[1].replace("\\", "")] = fields[2]
        elif fields[0] == "removed" and len(fields) >= 2:
            removed.add(fields[1].replace("\\", ""))
        else:
            fail(f"{path} line {number}: not read: {line[:80]}")
    if not added:
        fail(f"{path} lists no added cell")
    return added, removed


# PLAN AND REGIONS

def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        fail(f"unbalanced braces in '{text[:60]}'")
    if word:
        words.append(word)
    return words


def numbers(value):
    return [float(word) for word in tcl_words(value)]


def read_plan(path):
    plan = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = re.match(r"set (\w+) (.*)$", line)
        words = tcl_words(found.group(2)) if found and not found.group(2).startswith("[") else []
        if found and found.group(2).startswith("[dict create ") and found.group(2).endswith("]"):
            words = tcl_words(found.group(2)[len("[dict create "):-1])
            plan[found.group(1)] = dict(zip(words[::2], words[1::2]))
        elif len(words) == 1:
            plan[found.group(1)] = words[0]
        else:
            fail(f"{path} line {number}: not read: {line[:80]}")
    for key in ("die_width", "die_height"):
        if key not in plan:
            fail(f"{path} sets no {key}")
    return plan


def top_regions(plan, sizes, path):
    west, east = numbers(plan["spine"])
    channels = [numbers(channel) for channel in tcl_words(plan["channels"])]
    if FRAME_STORE not in plan["macro_slots"] or FRAME_STORE not in sizes:
        fail(f"frame store {FRAME_STORE} missing from {path} or from the LEFs")
    width, height = sizes[FRAME_STORE]
    slots = [tcl_words(slot) for slot in tcl_words(plan["macro_slots"][FRAME_STORE])]
    if any(orient.startswith(("R90", "R270", "MXR90", "MYR90")) for _, _, orient in slots):
        height = width
    bottom = min(float(y) for _, y, _ in slots)
    top = max(float(y) for _, y, _ in slots) + height

    def region(x, y):
        if west <= x < east:
            if y >= top:
                return "spine north"
            return "spine south" if y < bottom else "spine middle"
        for x1, y1, x2, y2 in channels:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return "west channel" if x < west else "east channel"
        return "lane"

    return region, ["spine north", "spine middle", "spine south", "west channel", "east channel", "lane"]


def lane_regions(plan):
    band_west, band_east = numbers(plan["bank_band_x"])
    band_top = numbers(plan["bank_band_y"])[1]
    pins = float(plan["die_width"]) - PIN_MARGIN

    def region(x, y):
        if y >= band_top:
            name = "north of the banks"
        elif band_west <= x < band_east:
            return "between the banks"
        else:
            name = "beside the banks"
        return name + ", at the pins" if x >= pins else name

    return region, ["north of the banks", "north of the banks, at the pins", "between the banks",
                    "beside the banks", "beside the banks, at the pins"]


def centre(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# KINDS

def vt_split(master):
    found = re.match(r"(.*)_(L|R|SL)$", master)
    return (found.group(1), found.group(2)) if found else (master, "")


def family(master):
    return re.sub(r"x[\dp]+f?(DC)?$", "", vt_split(master)[0].split("_ASAP7")[0])


def master_change(old, new):
    if family(old).startswith("DFFHQN") and family(new).startswith("SDFH"):
        return "scan swap"
    if vt_split(old)[0] == vt_split(new)[0]:
        return "resized, Vt"
    if family(old) == family(new):
        return "resized, size"
    return "resized, other function"


def repair_kind(name):
    leaf = name.rsplit("/", 1)[-1]
    found = REPAIR_NAME.match(leaf)
    if not found:
        return "other", pattern(leaf)
    return next(kind for kind, group in KINDS.items() if found.group(1) in group), found.group(1)


# NETS UNDER ONE KIND

def net_graph(cells, ports, nets, directions):
    driver, inputs, outputs = {}, defaultdict(list), defaultdict(list)
    for net, connections in nets.items():
        for cell, pin in connections:
            if cell == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = "PIN"
                continue
            if cell not in cells:
                fail(f"net {net} connects to {cell}, which is not a component")
            master = cells[cell][0]
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                fail(f"no direction for pin {pin} of {master} in the LEFs")
            if direction == "OUTPUT":
                driver[net] = cell
                outputs[cell].append(net)
            elif direction == "INPUT":
                inputs[cell].append(net)
    return driver, inputs, outputs


def root_net(name, driver, inputs, repair):
    """Net that a repair buffer serves, followed up through any repair buffers above it."""
    if len(inputs[name]) != 1:
        fail(f"{name} has {len(inputs[name])} input nets, nets are traced for single-input cells only")
    net, seen = inputs[name][0], set()
    while driver.get(net) in repair and len(inputs[driver[net]]) == 1 and net not in seen:
        seen.add(net)
        net = inputs[driver[net]][0]
    return net, driver.get(net)


def driver_group(cell, change, repair):
    if cell is None:
        return "no driver"
    if cell == "PIN":
        return "port"
    label = pattern(re.split(r"[.\[$]", cell, 1)[0])
    if cell in change:
        return "change " + label
    return ("repair " if cell in repair else "start ") + label


def net_span(net, nets, cells, outputs, repair, sizes):
    """Half perimeter round every pin below a root net, down through its repair buffers."""
    points, queue, seen = [], [net], set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, _ in nets[current]:
            if cell != "PIN":
                points.append(centre(cells[cell], sizes))
                if cell in repair:
                    queue += outputs[cell]
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


# TABLES

def extent(names, cells, sizes):
    if not names:
        return ["-", "-"]
    xs, ys = zip(*(centre(cells[name], sizes) for name in names))
    return [f"{min(xs):.0f}-{max(xs):.0f}", f"{min(ys):.0f}-{max(ys):.0f}"]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).rjust(width) if re.fullmatch(r"-?[\d.]+", str(value)) else str(value).ljust(width)
                 for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells that the router's repair added to a layout, by kind and region.")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    start = parser.add_mutually_exclusive_group(required=True)
    start.add_argument("--start", help="DEF that an ECO's repair started from")
    start.add_argument("--netlist", help="synthesized netlist that the flow started from")
    parser.add_argument("--change", help="cell record of the ECO's change stage, whose added cells are not repair")
    parser.add_argument("--plan", required=True, help="floorplan plan of the level (Tcl)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for sizes and pin directions")
    parser.add_argument("--nets-of", help="repair prefix whose nets are traced (default: the most cells)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.final, args.start, args.netlist, args.change, args.plan] + args.lef:
        if path and not Path(path).is_file():
            fail(f"{path} not found")

    sizes, directions = read_lefs(args.lef)
    plan = read_plan(args.plan)
    if all(key in plan for key in ("spine", "channels", "macro_slots")):
        region, region_names = top_regions(plan, sizes, args.plan)
    elif all(key in plan for key in ("bank_band_x", "bank_band_y")):
        region, region_names = lane_regions(plan)
    else:
        fail(f"{args.plan} is neither a top plan (spine, channels, macro_slots) nor a lane plan (bank_band_x, bank_band_y)")

    final, ports, nets = read_def(args.final, with_nets=True)
    unsized = sorted({cell[0] for cell in final.values()} - set(sizes))
    if unsized:
        fail(f"no LEF SIZE for {len(unsized)} masters of the final layout, such as {', '.join(unsized[:3])}")
    if args.start:
        start_cells = {name: cell[0] for name, cell in read_def(args.start)[0].items()}
    else:
        start_cells = read_netlist(args.netlist)
    kept = {name for name, master in start_cells.items() if not is_fill(master)}
    # A mismatch in name escaping between the start and the final would show as a flood of added cells.
    if len(kept & set(final)) < len(kept) / 2:
        fail(f"only {len(kept & set(final))} of {len(kept)} start cells are named in the final layout")
    added, removed = read_change(args.change) if args.change else ({}, set())

    # CLASSIFY
    rows = defaultdict(list)
    fill = Counter()
    for name, cell in final.items():
        master = cell[0]
        if is_fill(master):
            if name not in start_cells:
                fill[master.split("_")[0]] += 1
        elif name in start_cells:
            if start_cells[name] != master:
                rows[(master_change(start_cells[name], master), "")].append(name)
        elif name in added:
            rows[("change", "")].append(name)
        else:
            rows[repair_kind(name)].append(name)
    keys = sorted(rows, key=lambda key: (ROW_ORDER.index(key[0]), -len(rows[key]), key[1]))
    repair_keys = [key for key in keys if key[0] in KINDS or key[0] == "other"]
    repair = {name for key in repair_keys for name in rows[key]}
    gone = sorted(kept - set(final))
    gone_otherwise = [name for name in gone if name not in removed]

    # KINDS BY REGION
    out = [f"final {args.final}", f"start {args.start or args.netlist}"]
    if args.change:
        out.append(f"change {args.change}")
    out += [f"plan {args.plan}", "", "KINDS BY REGION (cell centres)"]
    body = []
    for label, prefix, names in [(key[0], key[1] or "-", rows[key]) for key in keys] + [("repair in all", "-", repair)]:
        places = Counter(region(*centre(final[name], sizes)) for name in names)
        body.append([label, prefix, len(names)] + [places[name] for name in region_names] + extent(names, final, sizes))
    out += table(["kind", "prefix", "cells"] + region_names + ["x from-to um", "y from-to um"], body)

    # MASTERS
    body = []
    for key in keys:
        if key[0].startswith(("scan", "resized")):
            masters = Counter(f"{start_cells[name]} > {final[name][0]}" for name in rows[key])
        else:
            masters = Counter(final[name][0] for name in rows[key])
        body.append([key[0], key[1] or "-", ", ".join(f"{master} {count}" for master, count in masters.most_common(3))])
    out += ["", "MASTERS (top 3 by kind)"] + table(["kind", "prefix", "masters"], body)

    # TOTALS
    body = [["cells added", len(repair) + len(rows[("change", "")])]]
    if args.change:
        body += [["of them the change", len(rows[("change", "")])], ["of them repair", len(repair)],
                 ["change cells not in the final layout", len(set(added) - set(final))],
                 ["start cells removed by the change", len(gone) - len(gone_otherwise)],
                 ["change removals still in the final layout", len(removed & set(final))]]
    body.append(["start cells removed otherwise", len(gone_otherwise)])
    body += [[key[0], len(rows[key])] for key in keys if key[0].startswith(("scan", "resized"))]
    body += [[f"new {kind.lower()} cells (not in the rows above)", count] for kind, count in sorted(fill.items())]
    out += ["", "TOTALS"] + table(["item", "cells"], body)
    if set(added) - set(final):
        out.append("change cells not in the final layout: " + ", ".join(sorted(set(added) - set(final))))
    if gone_otherwise:
        shown = Counter(pattern(name) if name.startswith("_") else repair_kind(name)[1] for name in gone_otherwise)
        out.append("start cells removed otherwise, by name: " + ", ".join(f"{name} {count}" for name, count in shown.most_common(8)))

    # NETS UNDER ONE KIND
    if repair_keys:
        chosen = max(repair_keys, key=lambda key: len(rows[key]))
        if args.nets_of:
            chosen = next((key for key in repair_keys if key[1] == args.nets_of), None)
            if chosen is None:
                fail(f"no repair cells named {args.nets_of}")
        driver, inputs, outputs = net_graph(final, ports, nets, directions)
        groups = defaultdict(Counter)
        for name in rows[chosen]:
            net, cell = root_net(name, driver, inputs, repair)
            groups[driver_group(cell, added, repair)][net] += 1
        ranked = sorted(groups.items(), key=lambda item: (-sum(item[1].values()), item[0]))
        if len(ranked) > 12:
            rest = Counter()
            for _, root_nets in ranked[11:]:
                rest.update(root_nets)
            ranked = ranked[:11] + [(f"{len(ranked) - 11} other drivers", rest)]
        body = []
        for group, root_nets in ranked:
            spans = sorted(net_span(net, nets, final, outputs, repair, sizes) for net in root_nets)
            examples = ", ".join(f"{net} {count}" for net, count in root_nets.most_common(3))
            body.append([group, sum(root_nets.values()), len(root_nets), f"{spans[len(spans) // 2]:.0f}",
                         f"{spans[-1]:.0f}", examples])
        out += ["", f"NETS UNDER {chosen[1]} BY DRIVER (root net: the net above any repair buffers)"]
        out += table(["driver", "cells", "root nets", "median span um", "widest span um", "top root nets (cells)"], body)

    Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
