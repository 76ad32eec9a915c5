#!/usr/bin/env python3
"""Compares the port traces of two RTL releases run on the same testbench and cases, edge for edge."""

import argparse
import sys
from itertools import zip_longest
from pathlib import Path

CORE_FIELDS = ("edge", "time", "pix_in_ready", "pix_out_valid", "pix_out_ready", "pix_out_sof", "pix_out_eol",
               "pix_out_data")
FABRIC_FIELDS = ("edge", "time", "id mark", "irq", "hreadyout", "hresp", "hrdata")
HRDATA = FABRIC_FIELDS.index("hrdata")
ID_MARK = FABRIC_FIELDS.index("id mark")


def bench_verdict(log):
    """The testbench's verdict as scripts/run_bench.sh reads it, with the exit status kept beside the log."""
    if not log.is_file():
        return f"no log {log}"
    status_file = log.with_suffix(".status")
    status = status_file.read_text().strip() if status_file.is_file() else "unknown"
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    trace_stops = [line for line in lines if line.startswith("cycle_trace: ")]
    if trace_stops:
        return trace_stops[0].strip()
    if any("BENCH FAIL" in line or "%Error" in line for line in lines):
        stops = [index for index, line in enumerate(lines) if " stopped at core cycle " in line]
        return lines[stops[0] - 1].strip() if stops and stops[0] > 0 else "BENCH FAIL"
    if status != "0":
        return f"exit status {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS line"
    return None


def id_difference(base, hold):
    """True when two fabric lines differ only in the low byte of hrdata of an ID read, 0x01 against 0x02."""
    if base[ID_MARK] != "1" or hold[ID_MARK] != "1":
        return False
    if base[:HRDATA] != hold[:HRDATA] or len(base) != len(hold):
        return False
    base_data = base[HRDATA]
    hold_data = hold[HRDATA]
    return len(base_data) == 8 and base_data[:6] == hold_data[:6] and base_data[6:] == "01" and hold_data[6:] == "02"


def compare_domain(base_path, hold_path, fields, allow_id):
    """Returns (edges, id edges, first difference or None, edges that differ)."""
    edges = 0
    id_edges = 0
    first = None
    differing = 0
    with open(base_path) as base_file, open(hold_path) as hold_file:
        for base_line, hold_line in zip_longest(base_file, hold_file):
            if base_line is None or hold_line is None:
                longer, shorter = ("2.1", "2.2") if hold_line is None else ("2.2", "2.1")
                if first is None:
                    first = f"the {shorter} trace ends before edge {edges} and the {longer} trace goes on"
                differing += 1
                break
            edges += 1
            if base_line == hold_line:
                continue
            base = base_line.split()
            hold = hold_line.split()
            if len(base) != len(fields) or len(hold) != len(fields):
                first = first or f"unreadable line at edge {edges - 1}: {base_line.strip()!r} and {hold_line.strip()!r}"
                differing += 1
                continue
            if allow_id and id_difference(base, hold):
                id_edges += 1
                continue
            differing += 1
            if first is None:
                names = [name for name, left, right in zip(fields, base, hold) if left != right]
                values = ", ".join(f"{name} 2.1 {left} 2.2 {right}"
                                   for name, left, right in zip(fields, base, hold) if left != right)
                first = f"first difference at edge {base[0]} ({base[1]} ps) in {' '.join(names)}: {values}"
    return edges, id_edges, first, differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=Path, help="folder of release 2.1's traces and logs")
    parser.add_argument("--hold", required=True, type=Path, help="folder of release 2.2's traces and logs")
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--name", default="check-hold-compare")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for run in args.runs:
        faults = []
        for side, folder in (("2.1", args.base), ("2.2", args.hold)):
            verdict = bench_verdict(folder / f"{run}.log")
            if verdict:
                faults.append(f"the testbench on {side} failed: {verdict}")
        summary = []
        for domain, fields, allow_id in (("clk", CORE_FIELDS, False), ("hclk", FABRIC_FIELDS, True)):
            paths = [folder / f"{run}.{domain}" for folder in (args.base, args.hold)]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                faults.append(f"no trace {' '.join(missing)}")
                continue
            edges, id_edges, first, differing = compare_domain(*paths, fields, allow_id)
            if edges == 0:
                faults.append(f"the {domain} traces are empty")
            if first:
                faults.append(f"{domain} {first}" + (f", {differing} edges differ" if differing > 1 else ""))
            summary.append(f"{edges} {domain} edges" + (f" ({id_edges} with ID data)" if allow_id else ""))
        if faults:
            failed += 1
            print(f"{args.name}: FAIL {run}: " + "; ".join(faults))
        else:
            passed += 1
            print(f"{args.name}: {run} equal over {', '.join(summary)}")

    print(f"{args.name}: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
