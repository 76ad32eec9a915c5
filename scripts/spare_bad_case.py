#!/usr/bin/env python3
"""Writes a case of the spare check, a copy of a level's DEF with the changes of a recipe made in it, and the
list of spares in use that goes with it."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import ORIENTATIONS, unescape
from check_spares import PHYSICAL, USED_HEADER, read_lefs

FORMS = {"remove-group": (1,), "open-input": (2,), "open-output": (2,), "move": (3,), "list": (4, 5), "unlist": (1,),
         "header": range(1, 10)}
USAGE = ("'remove-group GROUP', 'open-input INSTANCE PIN', 'open-output INSTANCE PIN', 'move INSTANCE PIN NET', "
         "'list INSTANCE KIND ROLE SERVED [DISTANCE]', 'unlist INSTANCE' or 'header WORD ...'")


def fail(message):
    sys.exit(f"spare_bad_case: {message}")


def read_recipe(path):
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) - 1 not in FORMS.get(words[0], ()) or (words[0] == "remove-group" and not words[1].isdigit()):
            fail(f"{path} line {number} is none of {USAGE}: {line}")
        steps.append(tuple(words))
    if not steps:
        fail(f"{path} changes nothing")
    return steps


def split_section(text, name):
    """Start of the section, start and end of its body, and its count."""
    found = re.search(rf"\n{name} (\d+) ;\n", text)
    end = text.find(f"\nEND {name}\n", found.end() - 1) if found else -1
    if end < 0:
        fail(f"the DEF has no {name} section")
    return found.start() + 1, found.end(), end + 1, int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files, for the sizes and classes of cells")
    parser.add_argument("--used", help="list of spares in use that the recipe starts from")
    parser.add_argument("--used-out", help="list of spares in use to write")
    parser.add_argument("--bare", action="store_true",
                        help="leave out the fill and tap cells and the wiring, which the spare check does not read")
    args = parser.parse_args()

    steps = read_recipe(args.recipe)
    if any(step[0] in ("list", "unlist", "header") for step in steps) and not args.used_out:
        fail(f"{args.recipe} lists spares and no --used-out is given")
    text = Path(args.def_file).read_text()
    masters = read_lefs(args.lef)
    physical = {name for name, (kind, *_) in masters.items() if kind.endswith(PHYSICAL)}
    if args.bare and not physical:
        fail("--bare needs the LEF files of the fill and tap cells")

    # COMPONENTS
    groups = {step[1] for step in steps if step[0] == "remove-group"}
    wanted = {unescape(step[1]) for step in steps if step[0] != "remove-group"}
    wanted |= {unescape(cell) for step in steps if step[0] == "list" for cell in step[4].split("+")}
    removed, placed, bare = set(), {}, 0
    start, body_start, body_end, count = split_section(text, "COMPONENTS")
    kept = []
    for line in text[body_start:body_end].splitlines(keepends=True):
        found = re.match(r"\s*- (\S+) (\S+)", line)
        group = found and re.match(r"spare_(\d+)_", found.group(1))
        if group and group.group(1) in groups:
            removed.add(found.group(1))
            continue
        if args.bare and found and found.group(2) in physical:
            bare += 1
            continue
        kept.append(line)
        if found and unescape(found.group(1)) in wanted:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            placed[unescape(found.group(1))] = (found.group(1), found.group(2), place)
    for group in sorted(groups - {re.match(r"spare_(\d+)_", name).group(1) for name in removed}):
        fail(f"the DEF has no group {group}")
    for step in steps:
        if step[0] in ("open-input", "open-output", "move") and unescape(step[1]) not in placed:
            fail(f"the DEF has no cell {step[1]}")
    text = text[:start] + f"COMPONENTS {count - len(removed) - bare} ;\n" + "".join(kept) + text[body_end:]

    # NETS
    # A net loses the pins of the removed cells and the pins that are opened or moved, and takes the pins moved
    # onto it. A net goes with its routing once no pin is left, and a net that the DEF lacks is made.
    opened = {(unescape(step[1]), step[2]) for step in steps if step[0] in ("open-input", "open-output")}
    moves = {(unescape(step[1]), step[2]): unescape(step[3]) for step in steps if step[0] == "move"}
    leaving = opened | set(moves)
    joining = defaultdict(list)
    for (inst, pin), net in moves.items():
        joining[net].append((placed[inst][0], pin))
    found_open = set()
    start, body_start, body_end, count = split_section(text, "NETS")
    kept = []
    dropped = 0
    for entry in re.split(r"(?m)^(?=\s*- )", text[body_start:body_end]):
        if not entry.strip():
            kept.append(entry)
            continue
        name = re.match(r"\s*- (\S+)", entry).group(1)
        cut = min(position for position in (entry.find("+"), entry.rfind(";")) if position >= 0)
        terms = re.findall(r"\( (\S+) (\S+) \)", entry[:cut])
        keep = [term for term in terms if term[0] not in removed and (unescape(term[0]), term[1]) not in leaving]
        found_open.update((unescape(inst), pin) for inst, pin in terms if (unescape(inst), pin) in opened)
        keep += joining.pop(unescape(name), [])
        if keep == terms and not args.bare:
            kept.append(entry)
        elif not keep:
            dropped += 1
        else:
            kept.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in keep) + (" ;\n" if args.bare else " " + entry[cut:]))
    for net, terms in joining.items():
        kept.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " + USE SIGNAL ;\n")
    missing = opened - found_open
    if missing:
        inst, pin = sorted(missing)[0]
        fail(f"the DEF has no connection of {inst} {pin}")
    text = text[:start] + f"NETS {count - dropped + len(joining)} ;\n" + "".join(kept) + text[body_end:]
    Path(args.out).write_text(text)
    print(f"spare_bad_case: {args.out}: {len(removed)} cells removed, {len(opened)} pins opened, {len(moves)} pins moved, "
          f"{len(joining)} nets made, {dropped} nets left empty" + (f", {bare} fill and tap cells and the wiring left out" if args.bare else ""))

    # LIST OF SPARES IN USE
    if not args.used_out:
        return
    rows = []
    if args.used:
        lines = [line for line in Path(args.used).read_text().splitlines() if line.strip() and not line.startswith("#")]
        if not lines or lines[0].split("\t") != USED_HEADER:
            fail(f"{args.used} does not begin with the header line {' '.join(USED_HEADER)}")
        rows = [line.split("\t") for line in lines[1:]]
    sizes = {name: size for name, (_, size, _) in masters.items()}
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    def centre(inst):
        _, master, place = placed.get(inst, (None, None, None))
        if not place or master not in sizes:
            fail(f"{inst} has no placement or LEF size, so its distance must be given in {args.recipe}")
        width, height = sizes[master]
        if ORIENTATIONS[place.group(3)] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return int(place.group(1)) / scale + width / 2, int(place.group(2)) / scale + height / 2

    header = USED_HEADER
    for step in steps:
        if step[0] == "header":
            header = list(step[1:])
        elif step[0] == "unlist":
            if not any(unescape(row[0]) == unescape(step[1]) for row in rows):
                fail(f"{step[1]} is not in the list")
            rows = [row for row in rows if unescape(row[0]) != unescape(step[1])]
        elif step[0] == "list":
            _, inst, kind, role, served, *distance = step
            if not distance:
                gaps = [math.dist(centre(unescape(inst)), centre(unescape(cell))) for cell in served.split("+") if served != "-"]
                distance = [f"{min(gaps):.2f}" if gaps else "-"]
            rows.append([inst, kind, role, served, distance[0]])
    Path(args.used_out).write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    print(f"spare_bad_case: {args.used_out}: {len(rows)} spares in use")


if __name__ == "__main__":
    main()
