#!/usr/bin/env python3

import argparse
import copy
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# A top takes the bench's traffic window and a lane the whole run, as the earlier workload figures did.
TRAFFIC = ("traffic_start_ns", "traffic_end_ns")
TEST = re.compile(r"\+test=\S+")


def fail(message):
    sys.exit(f"workload_config: {message}")


def quoted(value):
    return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'


def blocks(config):
    """Hardened blocks: macros with a Liberty view and no model of their own."""
    return [macro for macro in config.get("macro", []) if "lib" in macro and "model" not in macro]


def block_power(path, run, views):
    """Power of a block's own run at the bench run, from its report, which must match the files as they stand
    and be of the layout whose views the top links."""
    if not Path(path).is_file():
        fail(f"{path} not found: run the block at the workload first")
    report = json.loads(Path(path).read_text())
    power = report.get("checks", {}).get("power", {})
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    if power.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        fail(f"{path}: the power check did not pass")
    if not re.search(rf"on the run \+test={re.escape(run)}(\s|,)", total):
        fail(f"{path}: power was not taken at the run {run} ({total})")
    for name, digest in report.get("inputs", {}).items():
        if not Path(name).is_file() or hashlib.sha256(Path(name).read_bytes()).hexdigest() != digest:
            fail(f"{path}: {name} changed since that run")
    layouts = {str(Path(name).parent) for name in report.get("inputs", {}) if name.endswith(".def")}
    if str(Path(views).parent) not in layouts:
        fail(f"{path} judged {', '.join(sorted(layouts)) or 'no layout'}, but the top links {views}")
    return report["figures"]["power_mw"]


def tables(lines):
    """Line ranges of each table, headers included, in file order."""
    starts = [number for number, line in enumerate(lines) if re.match(r"\s*\[\[?[\w.\"-]+\]\]?\s*(#.*)?$", line)]
    return [(start, end) for start, end in zip(starts, starts[1:] + [len(lines)])]


def workload_copy(text, config, run, design, report_of, suffix, window):
    lines = text.splitlines()
    wanted = copy.deepcopy(config)
    power = wanted.setdefault("power", {})
    released = power.get("workload", "")
    power["workload"] = TEST.sub(f"+test={run}", released) if TEST.search(released) else f"+test={run}"
    power.pop("from_ns", None)
    power.pop("to_ns", None)
    traffic = window == "traffic" or (window == "auto" and blocks(wanted))
    if traffic:
        power["from_ns"], power["to_ns"] = TRAFFIC
    if design:
        wanted["design"] = design

    # BLOCK REPORTS
    # A top counts each copy of a block at the power of the block's own run, so it must read the run at the
    # workload. The power check takes a block's run only when that run is whole, so the block's power at
    # the workload is also given as its macro power, which is what the check does with a whole run.
    block_mw = {}
    for index, macro in enumerate(config.get("macro", [])):
        if macro not in blocks(config):
            continue
        name = macro["name"]
        if name not in report_of:
            released_report = macro.get("report", f"build/signoff/{name}/report.json")
            found = re.fullmatch(r"(.*/)?([^/]+)/report\.json", released_report)
            if not found:
                fail(f"block {name}: no run folder in its report {released_report}, give --report {name}=PATH")
            report_of[name] = f"{found.group(1) or ''}{found.group(2)}{suffix}/report.json"
        wanted["macro"][index]["report"] = report_of[name]
        block_mw[name] = block_power(report_of[name], run, macro.get("lef", ""))
    missing = set(report_of) - set(block_mw)
    if missing:
        fail(f"--report names {', '.join(sorted(missing))}, which is no hardened block of the configuration")
    if block_mw:
        if "macro_mw" in power:
            fail("the configuration sets power.macro_mw itself")
        power["macro_mw"] = block_mw

    # POWER TABLE
    # Lines are only dropped or inserted, so that no two edits overlap.
    dropped, inserted = set(), {}
    power_lines = [f"workload = {quoted(power['workload'])}"]
    if traffic:
        power_lines += [f"from_ns = {quoted(TRAFFIC[0])}", f"to_ns = {quoted(TRAFFIC[1])}"]
    power_lines += [f"macro_mw.{name} = {value!r}" for name, value in sorted(block_mw.items())]
    found = next(((start, end) for start, end in tables(lines) if lines[start].strip() == "[power]"), None)
    if found:
        start, end = found
        dropped |= {number for number in range(start + 1, end)
                    if re.match(r"\s*(workload|from_ns|to_ns)\s*=", lines[number])}
        comment = start
        while comment and lines[comment - 1].lstrip().startswith("#"):
            comment -= 1
        dropped |= set(range(comment, start))
        inserted[start + 1] = power_lines
    else:
        inserted[len(lines)] = ["", "[power]"] + power_lines

    # MACRO REPORTS
    macro_tables = [(start, end) for start, end in tables(lines) if lines[start].strip() == "[[macro]]"]
    for macro, (start, end) in zip(config.get("macro", []), macro_tables):
        if macro["name"] not in block_mw:
            continue
        dropped |= {number for number in range(start + 1, end) if re.match(r"\s*report\s*=", lines[number])}
        inserted.setdefault(start + 1, []).append(f"report = {quoted(report_of[macro['name']])}")

    # DESIGN FILE
    if design:
        number = next((number for number, line in enumerate(lines) if re.match(r"design\s*=", line)), None)
        if number is None:
            fail("the configuration has no top-level design key to replace")
        dropped.add(number)
        inserted.setdefault(number, []).append(f"design = {quoted(design)}")

    result = []
    for number, line in enumerate(lines + [""]):
        result += inserted.get(number, [])
        if number < len(lines) and number not in dropped:
            result.append(line)
    result = "\n".join(result).rstrip("\n") + "\n"

    # Only the keys named above may differ from the released configuration.
    try:
        written = tomllib.loads(result)
    except tomllib.TOMLDecodeError as error:
        fail(f"the copy is not valid TOML: {error}")
    if written != wanted:
        fail("the copy differs from the released configuration in more than the workload, window, blocks and design")
    return result, traffic, block_mw


def main():
    parser = argparse.ArgumentParser(description="Copy of a sign-off configuration whose power is taken at a bench run.")
    parser.add_argument("--config", required=True, help="released sign-off configuration")
    parser.add_argument("--run", default="workload", help="bench run whose activity gives the power")
    parser.add_argument("--report", action="append", default=[], metavar="BLOCK=PATH",
                        help="report of the hardened block's own run at the same bench run")
    parser.add_argument("--suffix", default="_workload",
                        help="added to the run folder of each block's released report, unless --report names one")
    parser.add_argument("--window", choices=["auto", "traffic", "whole"], default="auto",
                        help="traffic window or whole run; auto takes the traffic window for a level with hardened blocks")
    parser.add_argument("--design", help="design file in place of the configuration's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.config)
    if not source.is_file():
        fail(f"{source} not found")
    text = source.read_text()
    config = tomllib.loads(text)
    report_of = {}
    for item in args.report:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--report {item}: BLOCK=PATH expected")
        report_of[name] = path

    result, traffic, block_mw = workload_copy(text, config, args.run, args.design, report_of, args.suffix, args.window)
    name = config.get("name", source.stem)
    header = (f"# Generated by scripts/workload_config.py from {source}: power at the bench run {args.run}, "
              f"{'over its traffic window' if traffic else 'over the whole run'}.\n")
    if "name" not in config and Path(args.out).stem != name:
        fail(f"{args.out} would rename the level {name}: name the copy {name}.toml")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + result)
    window = "traffic window" if traffic else "whole run"
    reports = "".join(f", {block} at {block_mw[block]:.2f} mW from {path}" for block, path in sorted(report_of.items()))
    print(f"workload_config: {args.out} ({name}, +test={args.run}, {window}{reports})")


if __name__ == "__main__":
    main()
