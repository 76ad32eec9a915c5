#!/usr/bin/env python3
"""Places the spare-cell groups of a level where its logic is, and gives each group the clock of its flops."""

import argparse
import re
import sys

import numpy

MACRO_PREFIXES = ("fakeram", "fakeregfile", "tmo_lane")
ROW_HEIGHT = 0.27
SITE_CLEARANCE = 0.1

# Widths of a group's cells in the order that the spare stage lays them out (um).
GROUP_CELLS = [0.162, 0.162, 0.216, 0.27, 0.378, 0.216, 0.216, 0.324, 0.324, 0.486, 0.486, 0.486, 0.162, 1.35, 1.35]


def rows_needed(width):
    """Rows that a group takes when its cells fill each row up to the width."""
    count, used = 1, 0.0
    for cell in GROUP_CELLS:
        if used and used + cell > width + 1e-6:
            count, used = count + 1, 0.0
        used += cell
    return count
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_FOLLOW = re.compile(r"^(ICG|BUF|HB|INV|CKINV)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section, re.M):
        components[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for block in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", block, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    rows = [(int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    pins = [(int(x) / units, int(y) / units)
            for x, y in re.findall(r"^\s*-\s+\S+\s+\+\s+NET[^;]*?\+\s+USE SIGNAL[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", 
                                   re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1), re.M | re.S)]
    return components, nets, rows, pins


def clock_of_flops(components, nets, ports):
    """Clock port of every flop, followed back through clock gates, buffers and inverters."""
    driver, pin_net = {}, {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN" and pin in ports:
                driver[net] = ("PIN", pin)
            elif instance in components and pin in ("GCLK", "Y"):
                driver[net] = (instance, pin)

    def trace(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 20:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        master = components[instance][0]
        if not CLOCK_FOLLOW.match(master):
            return None
        return trace(pin_net.get((instance, "CLK" if master.startswith("ICG") else "A")), depth + 1)

    clocks = {}
    for name, (master, _, _) in components.items():
        if master.startswith(("SDF", "DFF")):
            clocks[name] = trace(pin_net.get((name, "CLK")))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from logic to a group, um")
    parser.add_argument("--margin", type=float, default=4.0, help="kept for legalization, um")
    parser.add_argument("--class-radius", type=float, default=30.0, help="how far the class of fix reaches, um")
    parser.add_argument("--class-groups", type=int, default=5, help="groups that hold the class of fix")
    parser.add_argument("--class-margin", type=float, default=3.0,
                        help="kept for legalization and for the buffers that repair adds where no logic stood, um")
    parser.add_argument("--group-width", type=float, default=3.5, help="row length that a group takes at most, um")
    parser.add_argument("--candidate-step", type=float, default=2.0, help="pitch of the sites tried along a row, um")
    parser.add_argument("--candidate-rows", type=int, default=4, help="every how many rows sites are tried")
    parser.add_argument("--clocks", default="clk", help="clock ports that groups may take")
    parser.add_argument("--spine", action="store_true", help="only between the lanes, never over or beside them")
    parser.add_argument("--lane-lef", help="the lane's abstract, for its width")
    parser.add_argument("--lane-keepout", type=float, default=2.0, help="distance kept from the lanes, um")
    parser.add_argument("--long-nets", type=float, default=0.0,
                        help="two-pin nets longer than this get points along them, where repair buffers them, um")
    parser.add_argument("--long-net-paths", choices=["straight", "manhattan"], default="straight",
                        help="points on the straight line between the cells, or on both L-shaped routes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, nets, rows, pins = read_def(args.def_path)

    # LOGIC CELLS
    lanes = [x for master, x, _ in components.values() if master == "tmo_lane"]
    west_edge, east_edge = -1e9, 1e9
    if args.spine:
        if not lanes or not args.lane_lef:
            sys.exit("spare_plan: --spine needs the lane instances and the lane's LEF")
        width = float(re.search(r"SIZE\s+(\S+)\s+BY", open(args.lane_lef).read()).group(1))
        middle = (min(lanes) + max(lanes)) / 2
        west_edge = max(x for x in lanes if x < middle) + width + args.lane_keepout
        east_edge = min(x for x in lanes if x > middle) - args.lane_keepout
    logic = [(name, x, y) for name, (master, x, y) in components.items()
             if not master.startswith(MACRO_PREFIXES) and not NOT_LOGIC.match(master) and west_edge <= x <= east_edge]
    if not logic:
        sys.exit("spare_plan: no logic cells")
    cells = numpy.array([(x, y) for _, x, y in logic])

    # The buffers that the flow will put at the signal pins need spares as the logic does. A cell that global
    # placement left over a macro is legalized onto the rows beside it later, so only cells on rows count.
    edge_pins = [(x, y) for x, y in pins if west_edge <= x <= east_edge]

    # Repair buffers long wires where no logic stands, such as a scan link between distant flops. Where a cell of
    # a net lies more than --long-nets from every other cell of the net, the straight line to the nearest one gets
    # points at most half that length apart. Repair follows the route, which runs along the rows and columns, so
    # with manhattan paths both L-shaped routes between the two cells get the points instead.
    spine_cells = {name: (x, y) for name, x, y in logic}
    wire_points = []
    if args.long_nets > 0:
        for connections in nets.values():
            ends = sorted({spine_cells[instance] for instance, _ in connections if instance in spine_cells})
            if len(ends) < 2:
                continue
            spans_taken = set()
            for x0, y0 in ends:
                x1, y1 = min((end for end in ends if end != (x0, y0)),
                             key=lambda end: (end[0] - x0) ** 2 + (end[1] - y0) ** 2)
                length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
                span = tuple(sorted([(x0, y0), (x1, y1)]))
                if length > args.long_nets and span not in spans_taken:
                    spans_taken.add(span)
                    if args.long_net_paths == "straight":
                        legs = [((x0, y0), (x1, y1))]
                    else:
                        legs = [((x0, y0), (x1, y0)), ((x1, y0), (x1, y1)), ((x0, y0), (x0, y1)), ((x0, y1), (x1, y1))]
                        wire_points += [(x1, y0), (x0, y1)]
                    for (xa, ya), (xb, yb) in legs:
                        leg = ((xb - xa) ** 2 + (yb - ya) ** 2) ** 0.5
                        steps = int(numpy.ceil(leg / (args.long_nets / 2)))
                        wire_points += [(xa + (xb - xa) * k / steps, ya + (yb - ya) * k / steps) for k in range(1, steps)]
    points = numpy.vstack([cells, numpy.array(edge_pins).reshape(-1, 2), numpy.array(wire_points).reshape(-1, 2)])

    # A group starts only where rows run on for as many of its cells as they hold, so that legalization does not
    # tear it apart beside a macro. In the slivers beside the SRAMs its cells stack into a column. The free
    # sites are tried on a grid over the rows.
    spans = {}
    for row_x0, row_y, row_x1 in rows:
        spans.setdefault(round(row_y, 3), []).append((row_x0, row_x1))

    def covered(x, width, y, count):
        return all(any(x0 <= x and x + width <= x1 for x0, x1 in spans.get(round(y + index * ROW_HEIGHT, 3), []))
                   for index in range(count))

    def on_row(x, y):
        return any(x0 <= x <= x1 for x0, x1 in spans.get(round(round(y / ROW_HEIGHT) * ROW_HEIGHT, 3), []))

    points = numpy.array([point for point in points if on_row(*point)])

    candidates, widths = [], []
    for row_y in sorted(spans)[::args.candidate_rows]:
        for row_x0, row_x1 in spans[row_y]:
            width = min(row_x1 - row_x0 - 2 * SITE_CLEARANCE, args.group_width)
            if width < max(GROUP_CELLS):
                continue
            count = rows_needed(width)
            for x in numpy.arange(row_x0 + SITE_CLEARANCE, row_x1 - SITE_CLEARANCE - width + 1e-6, args.candidate_step):
                if west_edge <= x and x + width <= east_edge and covered(x, width, row_y, count):
                    candidates.append((x, row_y))
                    widths.append(width)
    candidates = numpy.array(candidates)
    widths = numpy.array(widths)
    if not len(candidates):
        sys.exit("spare_plan: no site has room for a group")

    # GROUP POSITIONS
    # Lloyd's iterations from a regular grid over the logic, so that groups gather where the logic is dense, each
    # group then starting on the free site nearest its position.
    low, high = points.min(axis=0), points.max(axis=0)
    span = numpy.maximum(high - low, 1.0)
    columns = max(1, round((args.groups * span[0] / span[1]) ** 0.5))
    grid_rows = max(1, round(args.groups / columns))
    grid_x = low[0] + (numpy.arange(columns) + 0.5) * span[0] / columns
    grid_y = low[1] + (numpy.arange(grid_rows) + 0.5) * span[1] / grid_rows
    centres = numpy.array([(x, y) for y in grid_y for x in grid_x])
    for _ in range(40):
        nearest = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        for index in range(len(centres)):
            members = points[nearest == index]
            if len(members):
                centres[index] = members.mean(axis=0)
    # Sites that a chosen group covers are taken.
    heights = numpy.array([rows_needed(width) * ROW_HEIGHT for width in widths])
    taken = numpy.zeros(len(candidates), dtype=bool)

    def footprint(index):
        x, y = candidates[index]
        return (numpy.abs(candidates[:, 0] - x) < numpy.maximum(widths, widths[index]) + SITE_CLEARANCE) & \
               (candidates[:, 1] > y - heights - SITE_CLEARANCE) & (candidates[:, 1] < y + heights[index] + SITE_CLEARANCE)

    chosen = []
    for centre in centres:
        distance = ((candidates - centre) ** 2).sum(axis=1)
        distance[taken] = numpy.inf
        chosen.append(distance.argmin())
        taken[footprint(chosen[-1])] = True

    # Groups are then added where the fabric falls short: every point must have a group within the reach and
    # the groups that hold the class of fix within its radius, less a margin for legalization. Each new group
    # goes on the free site that serves the most of the short points.
    def distances(site):
        return numpy.sqrt(((points - site) ** 2).sum(axis=1))

    nearest = numpy.full(len(points), numpy.inf)
    around = numpy.zeros(len(points), dtype=int)
    for index in chosen:
        distance = distances(candidates[index])
        nearest = numpy.minimum(nearest, distance)
        around += distance <= args.class_radius - args.class_margin
    while True:
        far = nearest > args.reach - args.margin
        short = numpy.maximum(args.class_groups - around, 0)
        if not far.any() and not short.any():
            break
        if far.any():
            need, radius = far.astype(int), args.reach - args.margin
        else:
            need, radius = short, args.class_radius - args.class_margin
        wanted = points[need > 0]
        weight = need[need > 0]
        best, score = None, 0
        for chunk in range(0, len(candidates), 512):
            block = candidates[chunk:chunk + 512]
            inside = ((block[:, None, :] - wanted[None, :, :]) ** 2).sum(axis=2) <= radius ** 2
            gain = (inside * weight).sum(axis=1) * ~taken[chunk:chunk + 512]
            if gain.max() > score:
                best, score = chunk + gain.argmax(), gain.max()
        if best is None:
            sys.exit(f"spare_plan: no free site serves the {len(wanted)} points short of the fabric, such as {wanted[0]}")
        chosen.append(best)
        taken[footprint(best)] = True
        distance = distances(candidates[best])
        nearest = numpy.minimum(nearest, distance)
        around += distance <= args.class_radius - args.class_margin
    sites = candidates[chosen]
    farthest, fewest = nearest.max(), around.min()

    # CLOCK OF EACH GROUP
    # The clock that most of the sixteen nearest flops take.
    allowed = args.clocks.split()
    clocks = clock_of_flops(components, nets, allowed)
    flops = [(components[name][1], components[name][2], clock) for name, clock in clocks.items()
             if clock in allowed and west_edge <= components[name][1] <= east_edge]
    flop_points = numpy.array([(x, y) for x, y, _ in flops])
    with open(args.out, "w") as out:
        out.write("group\tx\ty\tclock\twidth\n")
        for index, ((x, y), width) in enumerate(zip(sites, widths[chosen])):
            closest = ((flop_points - (x, y)) ** 2).sum(axis=1).argsort()[:16]
            votes = [flops[i][2] for i in closest]
            clock = max(allowed, key=votes.count)
            out.write(f"{index}\t{x:.3f}\t{y:.3f}\t{clock}\t{width:.3f}\n")
    counts = {clock: 0 for clock in allowed}
    with open(args.out) as plan:
        for line in plan.readlines()[1:]:
            counts[line.split()[3]] += 1
    print(f"spare_plan: {len(sites)} groups over {len(cells)} logic cells, {len(edge_pins)} pins and "
          f"{len(wire_points)} points on long nets, "
          f"largest distance to a group start {farthest:.1f} um, fewest groups within "
          f"{args.class_radius - args.class_margin:g} um {fewest}, "
          + ", ".join(f"{count} on {clock}" for clock, count in counts.items()))


if __name__ == "__main__":
    main()
