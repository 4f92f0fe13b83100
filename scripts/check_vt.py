#!/usr/bin/env python3
# ============================================================================
# check_vt.py : share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import re
from collections import Counter

from check_common import CheckError, classify_instances, figure, read_def_components, read_lef_macros, \
    read_liberty, read_netlist, run_main, top_module

FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}

# Spare cells of the layout, counted apart from the share
SPARE_NAME = re.compile(r"^spare_\w+_g\d+_\w+$")


def masters_of_netlist(args, cells):
    module = top_module(read_netlist(args.netlist), args.top, args.netlist)
    standard, blocks, physical = classify_instances(module, cells, set(args.macro))
    return [(instance.name, instance.master) for instance in standard], len(blocks), len(physical)


def masters_of_def(args, cells):
    pins = read_lef_macros(args.lef)
    masters = []
    blocks = 0
    physical = 0
    for name, master in read_def_components(args.def_file):
        if master in cells:
            masters.append((name, master))
        elif master in args.macro:
            blocks += 1
        elif pins.get(master) == 0:
            physical += 1
        else:
            raise CheckError(f"component {name} of {master}: not in the Liberty files, not a named macro "
                             f"and not a physical cell of the LEF files")
    return masters, blocks, physical


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--top", help="module of the netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, to find physical cells of a DEF")
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--level", default=None)
    args = parser.parse_args()
    if args.netlist and not args.top:
        parser.error("--netlist needs --top")

    cells = read_liberty(args.liberty)
    if args.netlist:
        masters, blocks, physical = masters_of_netlist(args, cells)
    else:
        masters, blocks, physical = masters_of_def(args, cells)
    if not masters:
        raise CheckError("no standard cell")

    flavours = Counter()
    spares = Counter()
    for name, master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in FLAVOURS:
            raise CheckError(f"{master}: no threshold voltage suffix")
        if SPARE_NAME.match(name):
            spares[FLAVOURS[match.group(1)]] += 1
        else:
            flavours[FLAVOURS[match.group(1)]] += 1

    # The share is of the cells in use; spares only wait for a change
    total = sum(flavours.values())
    if total == 0:
        raise CheckError("no standard cell but spares")
    share = 100.0 * flavours["slvt"] / total
    prefix = f"{args.level}_" if args.level else ""
    print(f"{args.netlist or args.def_file}: {len(masters)} standard cells ({sum(spares.values())} spares), "
          f"{blocks} macros, {physical} physical cells")
    print(f"  {'':5s} {'cells':>7s}  {'share':>8s}  {'spares':>7s}")
    for flavour in ("rvt", "lvt", "slvt", "sram"):
        print(f"  {flavour:5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / total:6.2f} %  "
              f"{spares[flavour]:7d}")
    figure(f"{prefix}std_cells", len(masters))
    figure(f"{prefix}spare_cells", sum(spares.values()))
    figure(f"{prefix}spare_rvt_cells", spares["rvt"])
    figure(f"{prefix}slvt_cells", flavours["slvt"])
    figure(f"{prefix}slvt_pct", f"{share:.2f}")
    if share > args.max_pct:
        print(f"FAIL: SLVT is {share:.2f} % of the cells in use, above {args.max_pct:g} %")
        return 1
    print(f"PASS: SLVT is {share:.2f} % of the cells in use, at most {args.max_pct:g} %")
    return 0


if __name__ == "__main__":
    run_main(main)
