#!/usr/bin/env python3
# ==============================================================================
# plant_fault.py    planted faults in a copy of a netlist
# ==============================================================================

import argparse
import re
import sys

import layout_def
from gate_netlist import pins_of, reconnect, statements
from scan_shift import trace


def swap_scan(text, chains, first, second, position):
    """Swaps the scan inputs of the flops at one position of two chains."""
    flops = [chains[str(index)]["flops"][position] for index in (first, second)]
    nets = [pins_of(text, flop)["SI"] for flop in flops]
    print(f"scan inputs swapped: {flops[0]} ({nets[0]}) and {flops[1]} ({nets[1]})")
    return reconnect(text, {(flops[0], "SI"): nets[1], (flops[1], "SI"): nets[0]})


def cut_reset(text, pattern):
    """Feeds a register from its own output.

    No reset then reaches it, and an unknown start value stays unknown.
    """
    matches = [name for _, _, _, name, _ in statements(text) if re.fullmatch(pattern, name)]
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances match {pattern}")
    flop = matches[0]
    output = pins_of(text, flop)["QN"]
    print(f"register cut from its reset: {flop} (D from its own output {output})")
    return reconnect(text, {(flop, "D"): output})


def tie_inputs(text, pins):
    """Ties instance pins, given as INSTANCE/PIN, to 1."""
    changes = {}
    names = {name for _, _, _, name, _ in statements(text)}
    for entry in pins:
        instance, pin = entry.rsplit("/", 1)
        if instance not in names:
            sys.exit(f"no instance {instance}")
        print(f"input tied to 1: {entry} (was {pins_of(text, instance)[pin]})")
        changes[(instance, pin)] = "1'b1"
    return reconnect(text, changes)


def main():
    parser = argparse.ArgumentParser(description="planted faults in a copy of a netlist")
    parser.add_argument("fault", choices=["swap-scan", "cut-reset", "tie-inputs"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--def", dest="layout", help="layout whose chains are traced, for swap-scan")
    parser.add_argument("--between", nargs=2, type=int, default=[2, 5], help="chains whose wires are swapped")
    parser.add_argument("--position", type=int, default=100, help="flop of each chain whose scan input moves")
    parser.add_argument("--register", default=r"u_scatter_ingest\.scat_ready\$.*", help="register to cut")
    parser.add_argument("--pins", nargs="*", default=[], help="INSTANCE/PIN inputs to tie, for tie-inputs")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.fault == "swap-scan":
        chains, faults = trace(*layout_def.read(args.layout))
        if faults:
            sys.exit(f"the chains of {args.layout} are broken already: {faults[0]}")
        text = swap_scan(text, chains, *args.between, args.position)
    elif args.fault == "tie-inputs":
        text = tie_inputs(text, args.pins)
    else:
        text = cut_reset(text, args.register)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
