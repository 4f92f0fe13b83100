#!/usr/bin/env python3
# ============================================================================
# check_gating.py : share of flops behind a clock gate
# ============================================================================

import argparse
import re
from collections import Counter

from check_common import CheckError, Connectivity, classify_instances, figure, read_liberty, read_netlist, \
    run_main, top_module

# Spare cells of the layout, whose flops wait with their clock tied low
SPARE_NAME = re.compile(r"^spare_\w+_g\d+_\w+$")


def clock_source(connectivity, net):
    """Kind and name of what drives a clock net, looking through buffers and inverters."""
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"clock net {net} lies on a loop")
        seen.add(net)
        if net.startswith("<"):
            return "constant", net
        drivers = connectivity.drivers.get(net, [])
        if not drivers:
            return "undriven", net
        if len(drivers) > 1:
            raise CheckError(f"clock net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance is None:
            return "port", pin
        cell = connectivity.cells.get(instance.master)
        if cell is None:
            return "macro", instance.name
        if cell.kind == "clock_gate":
            return "gate", instance.name
        if cell.kind in ("buffer", "inverter"):
            net = connectivity.net(instance, cell.inputs()[0])
            continue
        if not cell.inputs():
            return "constant", instance.name
        return "logic", instance.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="masters that are not standard cells")
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--level", default=None, help="prefix of the figures")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    module = top_module(read_netlist(args.netlist), args.top, args.netlist)
    standard, blocks, physical = classify_instances(module, cells, set(args.macro))
    connectivity = Connectivity(module, cells)

    flops = 0
    gated = 0
    spares = 0
    roots = Counter()
    examples = {}
    for instance in standard:
        cell = cells[instance.master]
        if cell.kind != "flop":
            continue
        if len(cell.clock_pins) != 1:
            raise CheckError(f"{instance.master}: {len(cell.clock_pins)} clock pins")
        net = connectivity.net(instance, next(iter(cell.clock_pins)))
        if net is None:
            kind, root = "open", "-"
        else:
            kind, root = clock_source(connectivity, net)

        # A spare flop that a change has clocked counts as any other flop
        if SPARE_NAME.match(instance.name) and kind == "constant":
            spares += 1
            continue
        flops += 1
        if kind == "gate":
            gated += 1
        else:
            roots[(kind, root)] += 1
            examples.setdefault((kind, root), instance.name)

    if flops == 0:
        raise CheckError(f"{args.netlist}: no flop")
    share = 100.0 * gated / flops
    prefix = f"{args.level}_" if args.level else ""
    print(f"{args.netlist}: {len(standard)} cells, {len(blocks)} macros, {len(physical)} physical cells")
    for (kind, root), count in roots.most_common(12):
        print(f"  ungated {count:6d} flops, clock from {kind} {root} (such as {examples[(kind, root)]})")
    if spares:
        print(f"  spare   {spares:6d} flops with their clock tied off, counted apart")
    figure(f"{prefix}flops", flops)
    figure(f"{prefix}spare_flops", spares)
    figure(f"{prefix}gated_flops", gated)
    figure(f"{prefix}gated_flops_pct", f"{share:.2f}")
    if share < args.min_pct:
        print(f"FAIL: {share:.2f} % of flops behind a clock gate, below {args.min_pct:g} %")
        return 1
    print(f"PASS: {share:.2f} % of flops behind a clock gate, at least {args.min_pct:g} %")
    return 0


if __name__ == "__main__":
    run_main(main)
