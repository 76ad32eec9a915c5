#!/usr/bin/env python3
"""Writes a bad case of the spare check, a copy of a level's DEF with the faults of a recipe planted in it."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"spare_bad_case: {message}")


def read_recipe(path):
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "remove-group" and len(words) == 2 and words[1].isdigit():
            steps.append(("remove-group", words[1]))
        elif words[0] == "open-input" and len(words) == 3:
            steps.append(("open-input", words[1], words[2]))
        else:
            fail(f"{path} line {number} is neither 'remove-group GROUP' nor 'open-input INSTANCE PIN': {line}")
    if not steps:
        fail(f"{path} plants no fault")
    return steps


def split_section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        fail(f"the DEF has no {name} section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps = read_recipe(args.recipe)
    text = Path(args.def_file).read_text()

    # COMPONENTS
    removed = set()
    components = split_section(text, "COMPONENTS")
    kept = []
    for line in components.group(2).splitlines(keepends=True):
        name = re.match(r"\s*- (\S+) ", line)
        if name and any(step[0] == "remove-group" and name.group(1).startswith(f"spare_{step[1]}_") for step in steps):
            removed.add(name.group(1))
        else:
            kept.append(line)
    for step in steps:
        if step[0] == "remove-group" and not any(name.startswith(f"spare_{step[1]}_") for name in removed):
            fail(f"the DEF has no group {step[1]}")
    body = f"COMPONENTS {int(components.group(1)) - len(removed)} ;\n" + "".join(kept)
    text = text[:components.start()] + body + text[components.start(2) + len(components.group(2)):]

    # NETS
    # A net loses the pins of the removed cells and the opened inputs, and goes with its routing once
    # no pin is left.
    opened = {(step[1], step[2]) for step in steps if step[0] == "open-input"}
    found_open = set()
    nets = split_section(text, "NETS")
    entries = re.split(r"(?m)^(?=\s*- )", nets.group(2))
    kept = []
    dropped = 0
    for entry in entries:
        if not entry.strip():
            kept.append(entry)
            continue
        cut = min(position for position in (entry.find("+"), entry.rfind(";")) if position >= 0)
        connections = entry[:cut]
        terms = re.findall(r"\( (\S+) (\S+) \)", connections)
        keep = [term for term in terms if term[0] not in removed and term not in opened]
        if len(keep) == len(terms):
            kept.append(entry)
            continue
        found_open.update(term for term in terms if term in opened)
        if not keep:
            dropped += 1
            continue
        name = re.match(r"\s*- (\S+)", entry).group(1)
        kept.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in keep) + " " + entry[cut:])
    missing = opened - found_open
    if missing:
        inst, pin = sorted(missing)[0]
        fail(f"the DEF has no connection of {inst} {pin}")
    body = f"NETS {int(nets.group(1)) - dropped} ;\n" + "".join(kept)
    text = text[:nets.start()] + body + text[nets.start(2) + len(nets.group(2)):]

    Path(args.out).write_text(text)
    print(f"spare_bad_case: {args.out}: {len(removed)} cells removed, {len(opened)} inputs opened, {dropped} nets left empty")


if __name__ == "__main__":
    main()
