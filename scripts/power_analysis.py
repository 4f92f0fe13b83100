#!/usr/bin/env python3
# ============================================================================
# power_analysis.py : where the power goes, from a power check's work folder
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError  # noqa: E402
from check_power import find_scope, read_saif, unescape  # noqa: E402

RUNS = ("full", "partial", "idle")
COMPONENTS = ("internal", "switching", "leakage", "total")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CELL_RE = re.compile(r"^(?P<kind>.*?)(?P<size>x(?:p)?\d+[a-z]*(?:p\d+)?(?:DC)?)_ASAP7_75t_(?P<vt>R|L|SL)$")
INSTANCE_RE = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>.*?)\);",
                         re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
SEQUENTIAL_KINDS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
SPARE_NAME = re.compile(r"(^|/)spare_\w+_g\d+_\w+$")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Master and output net of every instance of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE_RE.finditer(text):
        master = match.group("master")
        if master in KEYWORDS:
            continue
        name = match.group("name").lstrip("\\").strip()
        output = None
        for pin, net in PIN_RE.findall(match.group("body")):
            if pin in OUTPUT_PINS:
                output = net.strip().lstrip("\\")
                break
        cells[name] = (master, output)
    if not cells:
        raise CheckError(f"{path}: no instances read")
    return cells


def describe(master):
    match = CELL_RE.match(master)
    if not match:
        return master, "-", "-"
    return match.group("kind"), match.group("size"), {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group("vt")]


def category(name, kind, clock_cells):
    if SPARE_NAME.search(name):
        return "spare"
    if name in clock_cells:
        return "clock network"
    if kind.startswith(SEQUENTIAL_KINDS):
        return "sequential"
    return "logic"


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def load_run(work, run):
    def entries(suffix):
        with open(os.path.join(work, f"{run}_{suffix}.json")) as handle:
            return json.load(handle)

    try:
        cells = {unescape(entry["name"]): {key: float(entry[key]) * 1e3 for key in COMPONENTS}
                 for entry in entries("cells")}
        clock = {unescape(entry["name"]) for entry in entries("clock")}
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{work}: cannot read the power of run {run} ({error})")
    return cells, clock


def add(table, key, power):
    row = table.setdefault(key, dict.fromkeys(COMPONENTS, 0.0) | {"cells": 0})
    for component in COMPONENTS:
        row[component] += power[component]
    row["cells"] += 1


def print_table(title, table, limit=None, order="total"):
    rows = sorted(table.items(), key=lambda item: -item[1][order])
    print(f"\n{title}")
    print(f"  {'':44s} {'cells':>8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total mW':>10s}")
    for key, row in rows[:limit]:
        label = " / ".join(key) if isinstance(key, tuple) else key
        print(f"  {label:44.44s} {row['cells']:8d} {row['internal']:10.4f} {row['switching']:10.4f} "
              f"{row['leakage']:10.5f} {row['total']:10.4f}")
    if limit and len(rows) > limit:
        print(f"  ({len(rows) - limit} more rows)")


# ----------------------------------------------------------------------------
# Idle activity of the top's own nets
# ----------------------------------------------------------------------------
def toggles(saif_path, scope_path):
    tree = read_saif(saif_path)
    scope = find_scope(tree, scope_path)
    counts = []
    for net, durations in scope.nets.items():
        counts.append((durations.get("TC", 0), net))
    counts.sort(reverse=True)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="work folder of one power check")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-copy", default="g_group[0].u_tile", help="tile copy shown in detail")
    parser.add_argument("--saif-scope", default="tsort_tb/dut")
    parser.add_argument("--top", type=int, default=25, help="rows of the largest instances and nets")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    try:
        top_cells = read_netlist(args.top_netlist)
        block_cells = read_netlist(args.block_netlist)
        figures = {}
        for run in RUNS:
            cells, clock = load_run(args.work, run)
            by_part, by_category, by_kind, by_size, by_vt, by_group = {}, {}, {}, {}, {}, {}
            nets = []
            unknown = 0
            for name, power in cells.items():
                if "/" in name:
                    copy, inner = name.split("/", 1)
                    master, output = block_cells.get(inner, (None, None))
                    part = "tiles"
                else:
                    copy, inner = "top", name
                    master, output = top_cells.get(inner, (None, None))
                    part = "top"
                if master is None:
                    unknown += 1
                    master = "?"
                kind, size, vt = describe(master)
                if master in ("fakeregfile_128x64",):
                    part = "memories"
                group = category(name, kind, clock) if part != "memories" else "memory"
                add(by_part, (part, copy if part == "tiles" else part), power)
                add(by_category, (part, group), power)
                if part != "memories":
                    add(by_kind, (part, group, kind), power)
                    add(by_size, (part, size), power)
                    add(by_vt, (part, vt), power)
                    register = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", inner))
                    if "$" in inner or group == "sequential":
                        add(by_group, (part, register), power)
                nets.append((power["switching"], power["total"], name, master, output or "-"))
            if unknown:
                raise CheckError(f"run {run}: {unknown} instances are in neither netlist")

            print(f"\n==== run {run}: {len(cells)} instances, "
                  f"{sum(power['total'] for power in cells.values()):.4f} mW")
            print_table("By part and copy", by_part)
            print_table("By part and category", by_category)
            print_table("By part, category and cell kind (largest)", by_kind, 30)
            print_table("By part and drive strength", by_size, 20)
            print_table("By part and threshold voltage", by_vt)
            print_table("Registers by name (largest)", by_group, 25)

            print(f"\nInstances that draw most ({run})")
            for switching, total, name, master, output in sorted(nets, key=lambda row: -row[1])[:args.top]:
                print(f"  {total:9.5f} mW  {master:24s} {name}")
            print(f"\nNets that draw most, as their driver's switching power ({run})")
            for switching, total, name, master, output in sorted(nets, key=lambda row: -row[0])[:args.top]:
                print(f"  {switching:9.5f} mW  {master:24s} {output}")

            figures[run] = {
                "parts": {" / ".join(key): row for key, row in by_part.items()},
                "categories": {" / ".join(key): row for key, row in by_category.items()},
                "vt": {" / ".join(key): row for key, row in by_vt.items()},
            }

        saif = os.path.join(args.work, "idle.saif")
        counts = toggles(saif, args.saif_scope)
        active = [(count, net) for count, net in counts if count > 0]
        print(f"\nTop-level nets that toggle in the idle window: {len(active)} of {len(counts)}")
        for count, net in active[:args.top * 2]:
            print(f"  {count:8d}  {net}")
        figures["idle_toggling_top_nets"] = len(active)
    except CheckError as error:
        print(f"CHECK ERROR: {error}")
        return 2

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
