#!/usr/bin/env python3
# ============================================================================
# clock_tree_activity.py : clock network power of a tile copy, by gating
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, Connectivity, read_netlist, read_text, run_main  # noqa: E402
from check_power import unescape  # noqa: E402
from power_analysis import COMPONENTS, load_run  # noqa: E402

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
KIND_PREFIXES = [
    ("gate",     ("ICG",)),
    ("buffer",   ("BUF", "HB", "CKBUF")),
    ("inverter", ("INV", "CKINV")),
    ("flop",     ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")),
]
TOLERANCE_PCT = 1.0


def kind_of(master):
    for kind, prefixes in KIND_PREFIXES:
        if master.startswith(prefixes):
            return kind
    return "logic"


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+$", "_*", name))


def chain_label(chain):
    if not chain:
        return "ungated (clk port to first gate)"
    return "behind " + " > ".join(pattern(gate) for gate in chain)


def toggles(power):
    return power["internal"] > 0.0 or power["switching"] > 0.0


# ============================================================================
# Layout files
# ============================================================================
def read_spef_caps(path):
    """Total capacitance of every net of a SPEF file, in fF."""
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not unit:
        raise CheckError(f"{path}: no *C_UNIT line")
    scale = float(unit.group(1)) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}.get(unit.group(2).upper(), 0.0)
    if scale == 0.0:
        raise CheckError(f"{path}: unknown capacitance unit {unit.group(2)}")
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text, re.M))
    caps = {}
    for reference, value in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        caps[unescape(names.get(reference, reference))] = float(value) * scale
    if not caps:
        raise CheckError(f"{path}: no *D_NET section")
    return caps


def route_length(routing):
    """Length of the wires of one DEF net's routing, in DEF units."""
    pieces = re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", routing)
    length = 0
    for piece in pieces[1:]:
        piece = re.sub(r"\+.*", "", re.sub(r"RECT\s*\([^)]*\)", " ", piece), flags=re.S)
        previous = None
        for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece):
            if not re.fullmatch(r"-?\d+|\*", x_text) or not re.fullmatch(r"-?\d+|\*", y_text):
                raise CheckError(f"cannot read the route point ( {x_text} {y_text} )")
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return length


def read_def(path, nets, instances, port):
    """Routed length of the given nets (um), placement of the given instances and of a port."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not (units and die and section and components and pins):
        raise CheckError(f"{path}: no UNITS, DIEAREA, NETS, COMPONENTS or PINS section")
    scale = float(units.group(1))

    lengths = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = unescape(match.group(1))
        if name in nets:
            lengths[name] = route_length(match.group(2)) / scale

    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1), re.M):
        name = unescape(match.group(1))
        if name in instances:
            places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)

    port_place = None
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s*NET.*?;", pins.group(1), re.S | re.M):
        if unescape(match.group(1)) == port:
            placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(0))
            if placed:
                port_place = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    missing = [name for name in nets if name not in lengths]
    if missing:
        raise CheckError(f"{path}: clock net {missing[0]} is not among the routed nets ({len(missing)} missing)")
    missing = [name for name in instances if name not in places]
    if missing:
        raise CheckError(f"{path}: clock cell {missing[0]} is not placed ({len(missing)} missing)")
    if port_place is None:
        raise CheckError(f"{path}: port {port} is not placed")
    outline = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    return lengths, places, port_place, outline


# ============================================================================
# Clock network of the block
# ============================================================================
class Node:
    def __init__(self, name, master, kind, chain, net, depth, parent):
        self.name = name
        self.master = master
        self.kind = kind
        self.chain = chain
        self.net = net
        self.depth = depth
        self.parent = parent
        self.output = None


def block_module(modules, port, path):
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top modules, expected one flat module")
    if tops[0].ports.get(port) != "input":
        raise CheckError(f"{path}: module {tops[0].name} has no input port {port}")
    return tops[0]


def trace(module, port):
    """Buffers, inverters, gates and sinks reached from the clock port, level by level."""
    connectivity = Connectivity(module, {})
    root = connectivity.find(port)
    nodes = {}
    sinks = []
    nets = {root: (None, ())}
    frontier = [(root, (), None)]
    depth = 0
    while frontier:
        following = []
        for net, chain, parent in frontier:
            for instance, pin in connectivity.loads.get(net, []):
                if pin in OUTPUT_PINS:
                    continue
                name = instance.name.lstrip("\\")
                kind = kind_of(instance.master)
                node = Node(name, instance.master, kind, chain, net, depth, parent)
                if (kind in ("buffer", "inverter") and pin == "A") or (kind == "gate" and pin == "CLK"):
                    if name in nodes:
                        raise CheckError(f"clock cell {name} is reached twice (reconvergent clock)")
                    output_pin = "GCLK" if kind == "gate" else "Y"
                    node.output = connectivity.net(instance, output_pin)
                    nodes[name] = node
                    if node.output is None:
                        continue
                    inner = chain + (name,) if kind == "gate" else chain
                    nets[node.output] = (name, inner)
                    following.append((node.output, inner, node))
                else:
                    node.kind = kind if (kind == "flop" and pin == "CLK") else "other"
                    sinks.append(node)
        frontier = following
        depth += 1
    if not nodes:
        raise CheckError(f"nothing is clocked from port {port}")
    fanout = {net: sum(1 for _, pin in connectivity.loads.get(net, []) if pin not in OUTPUT_PINS) for net in nets}
    return nodes, sinks, nets, fanout


def print_ungated_tree(figures):
    children = {}
    for node in list(figures["nodes"].values()) + figures["sinks"]:
        if not node.chain:
            children.setdefault(node.parent.name if node.parent else None, []).append(node)
    lengths = figures["lengths"]

    def show(parent, indent):
        below = children.get(parent, [])
        flops = [node for node in below if node.kind == "flop"]
        others = [node for node in below if node.kind == "other"]
        for node in sorted(below, key=lambda node: node.name):
            if node.kind in ("flop", "other"):
                continue
            power = figures["power"][node.name]
            wire = f"{lengths[node.output]:7.1f} um" if node.output in lengths else ""
            print(f"  {'  ' * indent}{node.name} {node.master}  {power['total']:.6f} mW "
                  f"(int {power['internal']:.6f} sw {power['switching']:.6f})  out {wire}")
            if node.kind != "gate":
                show(node.name, indent + 1)
        if flops or others:
            names = sorted({pattern(node.name) for node in flops + others})
            print(f"  {'  ' * indent}{len(flops)} flop(s), {len(others)} other load(s): {', '.join(names[:4])}"
                  f"{' ...' if len(names) > 4 else ''}")

    print(f"\nUngated tree from {figures['port']} (routed length of each output net)")
    if figures["port_net"] in lengths:
        print(f"  port net {lengths[figures['port_net']]:.1f} um")
    show(None, 0)


def path_to(node):
    cells = []
    while node is not None:
        cells.append(node)
        node = node.parent
    return cells[::-1]


# ============================================================================
# Figures of one build
# ============================================================================
def empty_power():
    return dict.fromkeys(COMPONENTS, 0.0)


def accumulate(total, power):
    for component in COMPONENTS:
        total[component] += power[component]


def analyse(work, run, netlist, copy, port, layout):
    cells, clock = load_run(work, run)
    clock_path = os.path.join(work, f"{run}_clock.json")
    try:
        with open(clock_path) as handle:
            clock_power = {unescape(entry["name"]): float(entry["total"]) * 1e3 for entry in json.load(handle)}
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{clock_path}: cannot read the clock network ({error})")
    prefix = copy + "/"
    copy_cells = {name[len(prefix):]: power for name, power in cells.items() if name.startswith(prefix)}
    if not copy_cells:
        raise CheckError(f"{work}: run {run} has no instance under {copy}")
    copy_clock = {name[len(prefix):] for name in clock if name.startswith(prefix)}

    module = block_module(read_netlist(netlist), port, netlist)
    nodes, sinks, nets, fanout = trace(module, port)
    missing = [name for name in list(nodes) + [sink.name for sink in sinks] if name not in copy_cells]
    if missing:
        raise CheckError(f"{copy}/{missing[0]} of the netlist is not in the {run} power ({len(missing)} missing)")

    lengths, places, port_place, outline, caps = {}, {}, None, None, {}
    if layout:
        stem = os.path.splitext(netlist)[0]
        for path in (stem + ".spef", stem + ".def"):
            if not os.path.isfile(path):
                raise CheckError(f"no layout file {path}; give --layout none to leave wires out")
        caps = read_spef_caps(stem + ".spef")
        absent = [net for net in nets if net not in caps]
        if absent:
            raise CheckError(f"{stem}.spef: clock net {absent[0]} has no parasitics ({len(absent)} missing)")
        placed = set(nodes) | {sink.name for sink in sinks}
        lengths, places, port_place, outline = read_def(stem + ".def", set(nets), placed, port)

    # Regions between gates
    regions = {}

    def region(chain):
        key = tuple(pattern(gate) for gate in chain)
        if key not in regions:
            regions[key] = {
                "label": chain_label(chain), "level": len(chain), "copies": set(),
                "buffers": 0, "inverters": 0, "buffer_power": empty_power(), "buffers_toggling": 0,
                "gates": 0, "gate_power": empty_power(), "gates_clocked": 0, "gates_open": 0,
                "flops": 0, "flop_power": empty_power(), "flops_toggling": 0, "other": 0,
                "nets": 0, "fanout": 0, "wire_um": 0.0, "wire_ff": 0.0,
            }
        regions[key]["copies"].add(chain[-1] if chain else "")
        return regions[key]

    for node in nodes.values():
        power = copy_cells[node.name]
        row = region(node.chain)
        if node.kind == "gate":
            row["gates"] += 1
            accumulate(row["gate_power"], power)
            row["gates_clocked"] += power["internal"] > 0.0
            row["gates_open"] += power["switching"] > 0.0
        else:
            row["buffers" if node.kind == "buffer" else "inverters"] += 1
            accumulate(row["buffer_power"], power)
            row["buffers_toggling"] += toggles(power)
    for sink in sinks:
        row = region(sink.chain)
        if sink.kind == "flop":
            row["flops"] += 1
            accumulate(row["flop_power"], copy_cells[sink.name])
            row["flops_toggling"] += toggles(copy_cells[sink.name])
        else:
            row["other"] += 1
    for net, (driver, chain) in nets.items():
        row = region(chain)
        row["nets"] += 1
        row["fanout"] += fanout[net]
        row["wire_um"] += lengths.get(net, 0.0)
        row["wire_ff"] += caps.get(net, 0.0)

    # Levels from the port
    levels = {}
    for node in list(nodes.values()) + sinks:
        row = levels.setdefault(node.depth, {"buffers": 0, "gates": 0, "flops": 0, "other": 0,
                                             "power": 0.0, "toggling": 0})
        key = {"buffer": "buffers", "inverter": "buffers", "gate": "gates", "flop": "flops"}.get(node.kind, "other")
        row[key] += 1
        if key in ("buffers", "gates"):
            row["power"] += copy_cells[node.name]["total"]
            row["toggling"] += toggles(copy_cells[node.name])

    # Paths over the ungated tree
    def path_figures(node):
        cells_on_path = path_to(node)
        wire = sum(lengths.get(cell.net, 0.0) for cell in cells_on_path)
        distance = None
        if port_place and node.name in places:
            distance = abs(places[node.name][0] - port_place[0]) + abs(places[node.name][1] - port_place[1])
        return len(cells_on_path) - 1, wire, distance

    first_gates = [node for node in nodes.values() if node.kind == "gate" and not node.chain]
    ungated_flops = [sink for sink in sinks if sink.kind == "flop" and not sink.chain]
    paths = {}
    for name, group in (("first gates", first_gates), ("ungated flops", ungated_flops)):
        figures = [path_figures(node) for node in group]
        paths[name] = figures
    spread = {}
    if places:
        for name, group in (("ungated flops", ungated_flops), ("first gates", first_gates),
                            ("ungated buffers", [node for node in nodes.values() if not node.chain])):
            xs = [places[node.name][0] for node in group]
            ys = [places[node.name][1] for node in group]
            if xs:
                spread[name] = (min(xs), max(xs), min(ys), max(ys))

    traced = sum(copy_cells[name]["total"] for name in nodes)
    listed = sum(clock_power[prefix + name] for name in copy_clock)
    return {
        "work": work, "netlist": netlist, "copy": copy, "run": run, "port": port, "port_net": next(iter(nets)),
        "copy_total": sum(power["total"] for power in copy_cells.values()),
        "nodes": nodes, "sinks": sinks, "regions": regions, "levels": levels, "power": copy_cells,
        "paths": paths, "first_gates": first_gates, "spread": spread, "places": places, "port_place": port_place,
        "outline": outline, "lengths": lengths, "nets": nets, "layout": layout,
        "traced": traced, "listed": listed, "listed_count": len(copy_clock),
        "untraced": sorted(copy_clock - set(nodes)), "unlisted": sorted(set(nodes) - copy_clock),
    }


# ============================================================================
# Report
# ============================================================================
def region_order(item):
    key, row = item
    return row["level"], key


def print_build(figures, largest):
    print(f"\n==== {figures['copy']} in run {figures['run']}")
    print(f"  power work   {figures['work']}")
    print(f"  netlist      {figures['netlist']}")
    if figures["outline"]:
        print(f"  outline      {figures['outline'][0]:.2f} x {figures['outline'][1]:.2f} um, "
              f"clk pin at ({figures['port_place'][0]:.2f}, {figures['port_place'][1]:.2f})")
    print(f"  copy total   {figures['copy_total']:.5f} mW, clock network {figures['traced']:.5f} mW traced")

    ungated = figures["regions"].get((), {"buffer_power": empty_power(), "gate_power": empty_power()})
    split = (("ungated tree buffers", ungated["buffer_power"]["total"]),
             ("gate clock pins on the ungated tree", ungated["gate_power"]["total"]),
             ("behind the first gates", figures["traced"] - ungated["buffer_power"]["total"]
              - ungated["gate_power"]["total"]))
    print("\nWhere the clock network power goes")
    for label, value in split:
        share = 100.0 * value / figures["traced"] if figures["traced"] > 0 else 0.0
        print(f"  {label:36s} {value:10.5f} mW {share:6.1f} %")

    print("\nLevels from the clk port (cells on the clock path, sinks where they hang)")
    print(f"  {'level':>5s} {'buffers':>8s} {'gates':>6s} {'toggling':>9s} {'cells mW':>10s} {'flops':>6s} {'other':>6s}")
    for depth in sorted(figures["levels"]):
        row = figures["levels"][depth]
        print(f"  {depth:5d} {row['buffers']:8d} {row['gates']:6d} {row['toggling']:9d} {row['power']:10.5f} "
              f"{row['flops']:6d} {row['other']:6d}")

    print("\nRegions between gates (clock network power only, flops listed apart)")
    for key, row in sorted(figures["regions"].items(), key=region_order):
        buffers = row["buffer_power"]
        gates = row["gate_power"]
        print(f"\n  {row['label']}  [{len(row['copies'])} subtree(s)]")
        print(f"    buffers, inverters  {row['buffers']:5d} {row['inverters']:5d}   toggling {row['buffers_toggling']:5d}   "
              f"{buffers['total']:9.5f} mW (internal {buffers['internal']:.5f}, switching {buffers['switching']:.5f}, "
              f"leakage {buffers['leakage']:.6f})")
        print(f"    gate clock pins     {row['gates']:5d}         clocked  {row['gates_clocked']:5d}   "
              f"{gates['total']:9.5f} mW (internal {gates['internal']:.5f}, switching {gates['switching']:.5f}, "
              f"leakage {gates['leakage']:.6f}), outputs toggling {row['gates_open']}")
        print(f"    flop clock pins     {row['flops']:5d}         toggling {row['flops_toggling']:5d}   "
              f"{row['flop_power']['total']:9.5f} mW of flop power (sequential, outside the clock network)")
        if row["other"]:
            print(f"    other loads         {row['other']:5d}")
        wires = (f", {row['wire_um']:.1f} um routed, {row['wire_ff']:.2f} fF wire" if figures["layout"] else "")
        print(f"    nets                {row['nets']:5d}   fanout {row['fanout']}{wires}")

    print("\nBy gating depth")
    print(f"  {'depth':>5s} {'buffers':>8s} {'buf mW':>9s} {'gates':>6s} {'gate mW':>9s} {'flops':>6s} {'wire um':>9s}")
    depths = {}
    for row in figures["regions"].values():
        total = depths.setdefault(row["level"], [0, 0.0, 0, 0.0, 0, 0.0])
        for index, value in enumerate((row["buffers"] + row["inverters"], row["buffer_power"]["total"],
                                       row["gates"], row["gate_power"]["total"], row["flops"], row["wire_um"])):
            total[index] += value
    for level in sorted(depths):
        buffers, buffer_mw, gates, gate_mw, flops, wire = depths[level]
        wire = f"{wire:9.1f}" if figures["layout"] else f"{'-':>9s}"
        print(f"  {level:5d} {buffers:8d} {buffer_mw:9.5f} {gates:6d} {gate_mw:9.5f} {flops:6d} {wire}")
    print("  (depth 0 is the ungated tree; the gates of a depth sit on its nets and clock the next depth)")

    print("\nUngated tree paths (buffers between clk and the sink, wire summed over the nets of the path)")
    for name, rows in figures["paths"].items():
        if not rows:
            print(f"  {name:14s} none")
            continue
        counts = [row[0] for row in rows]
        wires = [row[1] for row in rows]
        line = (f"  {name:14s} {len(rows):5d}   buffers {min(counts)}..{max(counts)} "
                f"(mean {statistics.mean(counts):.2f})")
        if figures["layout"]:
            distances = [row[2] for row in rows]
            line += (f"   path wire {min(wires):.1f}..{max(wires):.1f} um (mean {statistics.mean(wires):.1f})"
                     f"   clk pin to cell origin {min(distances):.1f}..{max(distances):.1f} um")
        print(line)
    for gate in sorted(figures["first_gates"], key=lambda node: node.name):
        if "tile_gate" not in gate.name:
            continue
        route = " -> ".join(f"{cell.name} ({cell.master})" for cell in path_to(gate))
        print(f"  tile gate path: clk -> {route}")
        if figures["layout"]:
            place = figures["places"][gate.name]
            wire = sum(figures["lengths"].get(cell.net, 0.0) for cell in path_to(gate))
            print(f"  tile gate at ({place[0]:.2f}, {place[1]:.2f}), nets on its path {wire:.1f} um routed in all")
    for name, (x_low, x_high, y_low, y_high) in figures["spread"].items():
        print(f"  {name:16s} span x {x_low:7.2f}..{x_high:7.2f}  y {y_low:6.2f}..{y_high:6.2f} um")

    print(f"\nLargest clock cells ({figures['run']})")
    ranked = sorted(figures["nodes"].values(), key=lambda node: -figures["power"][node.name]["total"])
    for node in ranked[:largest]:
        power = figures["power"][node.name]
        print(f"  {power['total']:9.6f} mW  int {power['internal']:.6f} sw {power['switching']:.6f}  "
              f"level {node.depth:2d}  {node.master:24s} {node.name}  ({chain_label(node.chain)})")


def reconcile(figures):
    traced, listed = figures["traced"], figures["listed"]
    difference = 100.0 * abs(traced - listed) / listed if listed > 0 else float("inf")
    print(f"\nReconciliation for {figures['copy']} in run {figures['run']}")
    print(f"  traced buffers and gates      {len(figures['nodes']):6d} cells {traced:10.5f} mW")
    print(f"  clock network of the copy     {figures['listed_count']:6d} cells {listed:10.5f} mW "
          f"({figures['run']}_clock.json)")
    print(f"  difference                    {difference:10.3f} %")
    for title, names in (("in the clock network, not traced", figures["untraced"]),
                         ("traced, not in the clock network", figures["unlisted"])):
        if names:
            print(f"  {len(names)} {title}: {', '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    if difference > TOLERANCE_PCT:
        print(f"FAIL: traced clock cells differ by {difference:.3f} % from the clock network, "
              f"above {TOLERANCE_PCT:g} %")
        return False
    print(f"PASS: traced clock cells match the clock network within {TOLERANCE_PCT:g} %")
    return True


def print_comparison(first, second):
    print(f"\n==== side by side, {first['copy']} in run {first['run']}")
    print(f"  A  {first['work']}  {first['netlist']}")
    print(f"  B  {second['work']}  {second['netlist']}")
    keys = sorted(set(first["regions"]) | set(second["regions"]),
                  key=lambda key: (len(key), key))
    columns = ("buffers", "buf mW", "gates", "gate mW", "flops", "wire um")

    def values(figures, key):
        row = figures["regions"].get(key)
        if row is None:
            return None
        return (row["buffers"] + row["inverters"], row["buffer_power"]["total"], row["gates"],
                row["gate_power"]["total"], row["flops"], row["wire_um"] if figures["layout"] else None)

    print(f"  {'region':76s} " + " ".join(f"{'A ' + name:>10s} {'B ' + name:>10s}" for name in columns))
    for key in keys:
        label = (first["regions"].get(key) or second["regions"].get(key))["label"]
        rows = [values(first, key), values(second, key)]
        cells = []
        for index in range(len(columns)):
            for row in rows:
                if row is None or row[index] is None:
                    cells.append(f"{'-':>10s}")
                elif isinstance(row[index], int):
                    cells.append(f"{row[index]:10d}")
                else:
                    cells.append(f"{row[index]:10.4f}" if index in (1, 3) else f"{row[index]:10.1f}")
        print(f"  {label[:76]:76s} " + " ".join(cells))
    print(f"  {'clock network mW':76s} {first['traced']:10.5f} {second['traced']:10.5f}")
    print(f"  {'copy total mW':76s} {first['copy_total']:10.5f} {second['copy_total']:10.5f}")
    if first["outline"] and second["outline"]:
        print(f"  {'outline um':76s} {first['outline'][0]:.2f} x {first['outline'][1]:.2f}   "
              f"{second['outline'][0]:.2f} x {second['outline'][1]:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="work folder of one power check")
    parser.add_argument("--run", required=True, choices=("idle", "partial", "full"))
    parser.add_argument("--block-netlist", required=True, help="final netlist of the tile")
    parser.add_argument("--copy", required=True, help="tile copy, such as g_group[0].u_tile")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--layout", choices=("auto", "none"), default="auto",
                        help="auto reads the SPEF and DEF named like the netlist, none leaves wires out")
    parser.add_argument("--largest", type=int, default=12, help="rows of the largest clock cells")
    parser.add_argument("--tree", action="store_true", help="list the ungated tree cell by cell")
    parser.add_argument("--compare", nargs=2, metavar=("WORK2", "BLOCK_NETLIST2"),
                        help="second build, shown side by side")
    args = parser.parse_args()

    for path in [args.block_netlist] + (args.compare[1:] if args.compare else []):
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
    layout = args.layout == "auto"
    builds = [analyse(args.work, args.run, args.block_netlist, args.copy, args.clock_port, layout)]
    if args.compare:
        builds.append(analyse(args.compare[0], args.run, args.compare[1], args.copy, args.clock_port, layout))

    matched = True
    for figures in builds:
        print_build(figures, args.largest)
        if args.tree:
            print_ungated_tree(figures)
        matched = reconcile(figures) and matched
    if len(builds) == 2:
        print_comparison(*builds)
    return 0 if matched else 1


if __name__ == "__main__":
    run_main(main)
