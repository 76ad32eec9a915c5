#!/usr/bin/env python3
"""Check that the existing nets that eco/curve_hold/gates.tsv reads carry the RTL signals that it names."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from eco_signals import MASK, WIDTH, Netlist, liberty_files, register  # noqa: E402

SLAVE = "u_control.u_ahb_slave."
CLIP_LIMIT_INDEX = 0x013
DEFER = 1


def read_sources(gates):
    """The alternatives of each net source of the gate list, by the cell pin that reads them."""
    sources = {}
    with open(gates) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            for word in words[3:]:
                pin, _, source = word.partition("=")
                if source.startswith("net:"):
                    sources[f"{words[0]}/{pin}"] = source[4:].split("|")
    return sources


def index_patterns(rng, bias):
    """Word addresses, half of them CLIP_LIMIT's and the rest one or two bits away, if biased."""
    patterns = []
    for bit in range(WIDTH):
        if not bias:
            patterns.append(rng.getrandbits(14))
        elif bit % 2:
            patterns.append(CLIP_LIMIT_INDEX ^ (1 << rng.randrange(14)) ^ (rng.randrange(2) << rng.randrange(14)))
        else:
            patterns.append(CLIP_LIMIT_INDEX)
    return [sum(((patterns[bit] >> k) & 1) << bit for bit in range(WIDTH)) for k in range(14)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gates", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.def_file, liberty_files(args.platform) + args.lib)
    sources = read_sources(args.gates)
    rng = random.Random(1)
    failed = 0

    # SIGNALS OF THE RTL
    # Three simulations: the address phase's address random, biased to CLIP_LIMIT from haddr, and biased to
    # CLIP_LIMIT from the deferred address.
    signals = {}
    for run, (from_bus, from_deferred) in enumerate(((False, False), (True, False), (False, True))):
        fixed = {}
        for k, word in enumerate(index_patterns(rng, from_bus)):
            fixed[f"haddr[{k + 2}]"] = word
        for k, word in enumerate(index_patterns(rng, from_deferred)):
            fixed[netlist.pin_net[(f"{SLAVE}address_q[{k + 2}]$_DFFE_PP_", "QN")]] = ~word & MASK
        value = netlist.simulate(seed=run + 1, fixed=fixed)
        state = [register(netlist, value, f"{SLAVE}state[{k}]{suffix}")
                 for k, suffix in enumerate(("$_DFF_P_", "$_SDFF_PP0_", "$_SDFF_PP0_"))]
        defer = MASK
        for k in range(3):
            defer &= state[k] if (DEFER >> k) & 1 else ~state[k]
        address = [register(netlist, value, f"{SLAVE}address_q[{k + 2}]$_DFFE_PP_") for k in range(14)]
        index = [(defer & address[k]) | (~defer & value[f"haddr[{k + 2}]"]) & MASK for k in range(14)]
        same = MASK
        decoded = MASK
        for k in range(14):
            same &= ~(address[k] ^ index[k])
            decoded &= index[k] if (CLIP_LIMIT_INDEX >> k) & 1 else ~index[k]
        write = register(netlist, value, f"{SLAVE}write_pending$_SDFF_PP0_")
        expected = {
            "read_after_write": write & same & MASK,
            "not_read_after_write": ~(write & same) & MASK,
            "clip_limit_read": decoded & MASK,
            "wdata[16]": value["hwdata[16]"],
            "hrst_n": register(netlist, value, "u_control.u_fabric_reset.rst_sync_n$_DFF_P_"),
        }
        for name, word in expected.items():
            signals.setdefault(name, []).append((value, word))
        if run == 1 and not expected["clip_limit_read"]:
            sys.exit("signals: the biased run never decodes CLIP_LIMIT")

    # NETS OF THE GATE LIST
    meaning = {"reg_clear/A": "wdata[16]", "reg_clear/B": "hrst_n", "read_bit/A1": "read_after_write",
               "read_bit/A2": "wdata[16]", "read_bit/B1": "not_read_after_write", "read_or/A1": "clip_limit_read"}
    for pin, nets in sorted(sources.items()):
        name = meaning.get(pin)
        if name is None:
            if pin == "read_or/B1":
                continue
            print(f"signals: FAIL {pin} reads {'|'.join(nets)}, which no rule here names")
            failed += 1
            continue
        for net in nets:
            if net not in netlist.nets:
                print(f"signals: FAIL {pin}: no net {net}")
                failed += 1
                continue
            wrong = sum(1 for value, word in signals[name] if value[net] != word)
            if wrong:
                print(f"signals: FAIL {pin}: {net} is not {name} in {wrong} of 3 runs")
                failed += 1
        print(f"signals: {pin} reads {name}: {len(nets)} nets, {'checked' if not failed else 'see above'}")
    print(f"signals: {'FAIL' if failed else 'PASS'} {len(sources)} sources, {WIDTH} patterns in each of 3 runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
