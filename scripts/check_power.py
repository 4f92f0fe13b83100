#!/usr/bin/env python3
# ============================================================================
# check_power.py : idle and partial power against full load
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess

from check_common import CheckError, Connectivity, figure, read_liberty, read_netlist, run_main, top_module, \
    write_cell_models

# Flop outputs switch 10 ps after the clock, so that a zero-delay clock tree
# cannot race the data
FLOP_OUTPUT_DELAY_NS = 0.01

# Spare cells of the layout, by the last part of their path
SPARE_NAME = re.compile(r"(^|/)spare_\w+_g\d+_\w+$")


# ============================================================================
# SAIF
# ============================================================================
SAIF_TOKEN_RE = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\])+))')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


def read_saif(path):
    """Header values and the tree of (INSTANCE name) scopes with their nets."""
    with open(path) as handle:
        text = handle.read()
    position = 0
    stack = [[]]
    while True:
        match = SAIF_TOKEN_RE.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read '{text[position:position + 40]}'")
            break
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            group = stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced parentheses")
            stack[-1].append(group)
        else:
            stack[-1].append(match.group(3) or match.group(4))
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise CheckError(f"{path}: not a SAIF file")
    return stack[0][0]


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def build_scope(group, name):
    scope = Scope(name)
    for item in group[2:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "NET":
            for net in item[1:]:
                durations = {entry[0]: int(entry[1]) for entry in net[1:] if isinstance(entry, list)}
                scope.nets[unescape(net[0])] = durations
        elif item[0] == "INSTANCE":
            child = build_scope(item, unescape(item[1]))
            scope.children[child.name] = child
    return scope


def find_scope(tree, path):
    scopes = {}
    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] == "INSTANCE":
            child = build_scope(item, unescape(item[1]))
            scopes[child.name] = child
    names = path.split("/")
    scope = scopes.get(names[0])
    for name in names[1:]:
        if scope is None:
            break
        scope = scope.children.get(name)
    if scope is None:
        raise CheckError(f"the SAIF file has no scope {path}")
    return scope


def header(tree, key):
    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    raise CheckError(f"the SAIF file has no {key}")


# The simulator's SAIF names each net once, where it is declared, while the
# power analysis reads pins. Every cell pin takes the durations of its net.
class PinActivity:

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.connectivity = {}

    def module_connectivity(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.cells,
                                                   {block: self.modules[block] for block in self.modules})
        return self.connectivity[name]

    def write(self, scope, module_name, out, indent, counts):
        connectivity = self.module_connectivity(module_name)
        nets = {}
        for name, durations in scope.nets.items():
            nets[connectivity.find(name)] = durations
            nets.setdefault(connectivity.find("\\" + name), durations)
        for instance in self.modules[module_name].instances:
            name = instance.name.lstrip("\\")
            if instance.master in self.modules:
                child = scope.children.get(name)
                if child is None:
                    raise CheckError(f"the SAIF file has no scope for {instance.name}")
                out.write(f"{indent}(INSTANCE {escape(name)}\n")
                self.write(child, instance.master, out, indent + " ", counts)
                out.write(f"{indent})\n")
                continue
            lines = []
            for pin, bits in instance.pins.items():
                for pin_bit, bit in zip(connectivity.pin_bits(instance, pin), bits):
                    root = connectivity.find(bit)
                    durations = nets.get(root)
                    if durations is None:
                        if not root.startswith("<"):
                            counts["missing"] += 1
                        continue
                    counts["pins"] += 1
                    lines.append(f"{indent}  ({escape(pin_bit)} (T0 {durations.get('T0', 0)}) "
                                 f"(T1 {durations.get('T1', 0)}) (TX {durations.get('TX', 0)}) "
                                 f"(TC {durations.get('TC', 0)}))\n")
            if lines:
                out.write(f"{indent}(INSTANCE {escape(name)}\n{indent} (NET\n")
                out.writelines(lines)
                out.write(f"{indent} )\n{indent})\n")

    def enable_activity(self, scope, module_name, master, pins, path=""):
        """Durations of the named pins of every instance of master, by instance path."""
        connectivity = self.module_connectivity(module_name)
        nets = {connectivity.find(name): durations for name, durations in scope.nets.items()}
        found = {}
        for instance in self.modules[module_name].instances:
            name = instance.name.lstrip("\\")
            if instance.master in self.modules:
                found.update(self.enable_activity(scope.children[name], instance.master, master, pins,
                                                  f"{path}{name}/"))
            elif instance.master == master:
                for pin in pins:
                    net = connectivity.net(instance, pin)
                    if net is None or net not in nets:
                        raise CheckError(f"no activity for {path}{name}/{pin}")
                    found[f"{path}{name}/{pin}"] = nets[net]
        return found


# ============================================================================
# Runs
# ============================================================================
def simulate(command, log_path):
    print(" ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result


def power_window(text, log_path):
    start = re.findall(r"^FIGURE (\w*)power_from_ns (\S+)", text, re.M)
    end = re.findall(r"^FIGURE (\w*)power_to_ns (\S+)", text, re.M)
    if len(start) != 1 or len(end) != 1:
        raise CheckError(f"{log_path}: the run printed {len(start)} window starts and {len(end)} ends, not one")
    return float(start[0][1]), float(end[0][1])


def read_power_report(path):
    with open(path) as handle:
        text = handle.read()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        raise CheckError(f"{path}: no Total row")
    number = r"[-+]?\d+\.\d+(?:e[-+]\d+)?"
    memories = [float(match.group(1)) for match in
                re.finditer(rf"^\s*{number}\s+{number}\s+{number}\s+({number})\s+[^\s%]+\s*$", text, re.M)]
    groups = {match.group(1): float(match.group(2)) for match in
              re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)}
    return float(total.group(4)), memories, groups


def memory_names(path):
    """Names of the memory rows that read_power_report counts."""
    with open(path) as handle:
        text = handle.read()
    number = r"[-+]?\d+\.\d+(?:e[-+]\d+)?"
    return {unescape(match.group(1)) for match in
            re.finditer(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+([^\s%]+)\s*$", text, re.M)}


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise CheckError(f"{path}: {error}")


def activity_annotation(text, log_path, ports):
    """Pins by source of activity, with the unannotated ones split into ports and cell pins."""
    block = re.search(r"^ACTIVITY ANNOTATION BEGIN\n(.*?)^ACTIVITY ANNOTATION END$", text, re.S | re.M)
    if not block:
        raise CheckError(f"{log_path}: no activity annotation report")
    counts = {}
    unannotated = []
    listing = False
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        count = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if line.strip() == "Unannotated pins:":
            listing = True
        elif listing and line.startswith(" "):
            unannotated.append(unescape(line.strip()))
        elif count and not listing:
            counts[count.group(1)] = int(count.group(2))
        else:
            raise CheckError(f"{log_path}: cannot read '{line}' in the activity annotation report")
    if not counts:
        raise CheckError(f"{log_path}: the activity annotation report counts no pins")
    if len(unannotated) != counts.get("unannotated", 0):
        raise CheckError(f"{log_path}: {counts.get('unannotated', 0)} unannotated pins counted, "
                         f"{len(unannotated)} listed")
    on_ports = sum(1 for name in unannotated if name in ports)
    return counts, on_ports, len(unannotated) - on_ports


def same_power(first, second):
    return abs(first - second) <= 1e-4 * max(abs(first), abs(second)) + 1e-12


def copy_order(name):
    return [int(number) for number in re.findall(r"\d+", name)], name


def breakdown(run, log_text, log_path, work, memories, ports):
    """Standard cells of each block copy and of the top, and the clock group of each level."""
    groups = read_json(os.path.join(work, f"{run}_groups.json"))
    cells = read_json(os.path.join(work, f"{run}_cells.json"))
    clock_cells = read_json(os.path.join(work, f"{run}_clock.json"))
    try:
        total = float(groups["Total"]["total"])
        clock = float(groups["Clock"]["total"])
        cells = [(unescape(entry["name"]), float(entry["total"])) for entry in cells]
        clock_cells = [(unescape(entry["name"]), float(entry["total"])) for entry in clock_cells]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{run}: cannot read the power of groups or cells ({error})")

    copies = sorted(re.findall(r"^BLOCK COPY (\S+)$", log_text, re.M), key=copy_order)
    if not copies:
        raise CheckError(f"{log_path}: no copy of a hardened block in the design")

    def level(name):
        for copy in copies:
            if name.startswith(copy + "/"):
                return copy
        return None

    if not same_power(sum(power for _, power in cells), total):
        raise CheckError(f"{run}: the cells add up to {sum(power for _, power in cells) * 1e3:.6f} mW, "
                         f"the Total row is {total * 1e3:.6f} mW")
    if not same_power(sum(power for _, power in clock_cells), clock):
        raise CheckError(f"{run}: the clock network cells add up to "
                         f"{sum(power for _, power in clock_cells) * 1e3:.6f} mW, "
                         f"the Clock row is {clock * 1e3:.6f} mW")
    missing = memories - {name for name, _ in cells}
    if missing:
        raise CheckError(f"{run}: memory {sorted(missing)[0]} is not among the cells")

    by_copy = {copy: 0.0 for copy in copies}
    top = 0.0
    for name, power in cells:
        if name in memories:
            continue
        copy = level(name)
        if copy is None:
            top += power
        else:
            by_copy[copy] += power
    clock_copies = sum(power for name, power in clock_cells if level(name) is not None)
    spares = [power for name, power in cells if SPARE_NAME.search(name)]

    counts, unannotated_ports, unannotated_cells = activity_annotation(log_text, log_path, ports)
    pins = sum(counts.values())
    annotated = pins - counts.get("unannotated", 0)
    return {
        "copies": [(copy, by_copy[copy]) for copy in copies],
        "top": top,
        "total": total,
        "clock": clock,
        "clock_copies": clock_copies,
        "clock_top": clock - clock_copies,
        "spares": sum(spares),
        "spare_cells": len(spares),
        "pins": pins,
        "annotated": annotated,
        "unannotated_ports": unannotated_ports,
        "unannotated_cells": unannotated_cells,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, netlist options included")
    parser.add_argument("--activity", required=True,
                        help="simulator options that record activity, with {saif}, {scope} and {from_ps}")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--netlist", required=True, help="netlist of the top level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, packages first")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--window", required=True, help="module that ends a run at +power_stop_ns")
    parser.add_argument("--dut", required=True, help="path of the design in the bench, such as tb/dut")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical corner, macros last")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-block", default="", help="read for every copy of --block-master")
    parser.add_argument("--block-master", default="")
    parser.add_argument("--full", required=True, help="plusargs of the full-load run")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--partial-max-pct", type=float, required=True)
    parser.add_argument("--memory", required=True, help="master of the memory macro")
    parser.add_argument("--memory-enables", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    spefs = [path for path in (args.spef_top, args.spef_block) if path]
    if len(spefs) == 1 or (spefs and args.block and not args.block_master):
        raise CheckError("--spef-top needs --spef-block and --block-master, and the reverse")
    for path in [args.netlist, args.sdc, args.window] + args.block + args.models + args.bench + spefs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    if args.spef_top:
        print("Parasitics: extracted, from the given SPEF files")
        print(f"SPEF top {args.spef_top} block {args.spef_block}")
    else:
        print("NOTE: no SPEF given; wires are not counted and every figure below is an estimate")

    cells = read_liberty([path for path in args.liberty if args.memory not in os.path.basename(path)])
    modules = {}
    block_modules = set()
    for path in args.block + [args.netlist]:
        found = read_netlist(path)
        if path in args.block:
            block_modules.update(found)
        modules.update(found)
    top_module(modules, args.top, args.netlist)
    activity = PinActivity(modules, cells, args.top)
    blocks = sorted({instance.master for instance in modules[args.top].instances
                     if instance.master in block_modules})
    ports = set(modules[args.top].port_bits())

    models = write_cell_models(args.cell_models, os.path.join(args.work, "cells"), FLOP_OUTPUT_DELAY_NS)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in models + args.models + args.block + [args.netlist] + args.bench + [args.window]:
            handle.write(os.path.abspath(path) + "\n")
    simulator = shlex.split(args.sim) + ["-f", files, "--top", args.bench_top]
    window_top = ["--top", os.path.splitext(os.path.basename(args.window))[0]]

    results = {}
    for run, plusargs in (("full", args.full), ("idle", args.idle), ("partial", args.partial)):
        log_path = os.path.join(args.work, f"{run}_bench.log")
        result = simulate(simulator + shlex.split(plusargs), log_path)
        if result.returncode != 0 or not re.search(r"^BENCH PASS$", result.stdout, re.M):
            raise CheckError(f"the {run} run failed on the netlist; see {log_path}")
        start_ns, end_ns = power_window(result.stdout, log_path)

        saif = os.path.join(args.work, f"{run}.saif")
        options = args.activity.format(saif=saif, scope=args.dut.replace("/", "."),
                                       from_ps=int(round(start_ns * 1000)))
        log_path = os.path.join(args.work, f"{run}_activity.log")
        result = simulate(simulator + window_top + shlex.split(plusargs) + shlex.split(options)
                          + [f"+power_stop_ns={end_ns}"], log_path)
        if result.returncode != 0 or not os.path.isfile(saif):
            raise CheckError(f"the {run} activity run failed; see {log_path}")

        tree = read_saif(saif)
        duration_ps = int(header(tree, "DURATION")[0])
        if abs(duration_ps - (end_ns - start_ns) * 1000) > 1:
            raise CheckError(f"{saif}: {duration_ps} ps recorded, the window is {(end_ns - start_ns) * 1000:.0f} ps")
        scope = find_scope(tree, args.dut)
        pins_saif = os.path.join(args.work, f"{run}_pins.saif")
        counts = {"pins": 0, "missing": 0}
        with open(pins_saif, "w") as out:
            out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                      f'(TIMESCALE {" ".join(header(tree, "TIMESCALE"))})\n(DURATION {duration_ps})\n')
            out.write(f"(INSTANCE {args.dut.split('/')[0]}\n")
            out.write(f"(INSTANCE {args.dut.split('/')[1]}\n")
            activity.write(scope, args.top, out, "", counts)
            out.write(")\n)\n)\n")
        if counts["missing"]:
            raise CheckError(f"{run}: {counts['missing']} cell pins on nets that the SAIF file lacks")

        report = os.path.join(args.work, f"{run}_power.rpt")
        environment = dict(os.environ,
                           LIBS=" ".join(args.liberty),
                           NETLISTS=" ".join(args.block + [args.netlist]),
                           TOP=args.top, SDC=args.sdc, SAIF=pins_saif, SAIF_SCOPE=args.dut, REPORT=report,
                           SPEF_TOP=args.spef_top, SPEF_BLOCK=args.spef_block, BLOCK=args.block_master,
                           BLOCKS=" ".join(blocks),
                           GROUPS_JSON=os.path.join(args.work, f"{run}_groups.json"),
                           CELLS_JSON=os.path.join(args.work, f"{run}_cells.json"),
                           CLOCK_JSON=os.path.join(args.work, f"{run}_clock.json"))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_power.tcl")
        log_path = os.path.join(args.work, f"{run}_power.log")
        command = shlex.split(args.pnr) + ["-log", log_path, script]
        print(" ".join(command), flush=True)
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        annotated = re.search(r"Annotated (\d+) pin activities", result.stdout)
        if result.returncode != 0 or not os.path.isfile(report) or not annotated:
            raise CheckError(f"the power analysis of the {run} run failed; see {log_path}")
        if int(annotated.group(1)) < counts["pins"]:
            raise CheckError(f"{run}: {annotated.group(1)} pin activities annotated of {counts['pins']} written")
        total, memories, groups = read_power_report(report)
        standard = total - sum(memories)
        results[run] = standard
        print(f"  {run:8s} {end_ns - start_ns:8.1f} ns  {counts['pins']} pins  total {total * 1e3:.3f} mW  "
              f"memories {sum(memories) * 1e3:.3f} mW ({len(memories)})  standard cells {standard * 1e3:.3f} mW")
        figure(f"power_{run}_std_mw", f"{standard * 1e3:.3f}")
        figure(f"power_{run}_memory_mw", f"{sum(memories) * 1e3:.3f}")

        parts = breakdown(run, result.stdout, log_path, args.work, memory_names(report), ports)
        drivers = re.search(r"Found (\d+) unannotated drivers", result.stdout)
        if args.spef_top and not drivers:
            raise CheckError(f"{log_path}: no parasitic annotation count")
        copies_std = sum(power for _, power in parts["copies"])
        if not same_power(copies_std + parts["top"], standard):
            raise CheckError(f"{run}: block copies and top add up to {(copies_std + parts['top']) * 1e3:.6f} mW "
                             f"of standard cells, the report gives {standard * 1e3:.6f} mW")
        print(f"  {run:8s} block copies {copies_std * 1e3:.3f} mW ({len(parts['copies'])})  "
              f"top {parts['top'] * 1e3:.3f} mW  clock {parts['clock'] * 1e3:.3f} mW  "
              f"annotated {parts['annotated']} of {parts['pins']} pins  "
              f"spares {parts['spares'] * 1e6:.3f} uW ({parts['spare_cells']})")
        figure(f"power_{run}_from_ns", f"{start_ns:.3f}")
        figure(f"power_{run}_to_ns", f"{end_ns:.3f}")
        figure(f"power_{run}_memory_count", len(memories))
        figure(f"power_{run}_tile_copies", len(parts["copies"]))
        for index, (_, power) in enumerate(parts["copies"]):
            figure(f"power_{run}_tile{index}_std_mw", f"{power * 1e3:.3f}")
        figure(f"power_{run}_tiles_std_mw", f"{copies_std * 1e3:.3f}")
        figure(f"power_{run}_top_std_mw", f"{parts['top'] * 1e3:.3f}")
        figure(f"power_{run}_clock_mw", f"{parts['clock'] * 1e3:.3f}")
        figure(f"power_{run}_tiles_clock_mw", f"{parts['clock_copies'] * 1e3:.3f}")
        figure(f"power_{run}_top_clock_mw", f"{parts['clock_top'] * 1e3:.3f}")
        figure(f"power_{run}_spare_cells", parts["spare_cells"])
        figure(f"power_{run}_spares_uw", f"{parts['spares'] * 1e6:.3f}")
        figure(f"power_{run}_total_mw", f"{total * 1e3:.3f}")
        figure(f"power_{run}_pins", parts["pins"])
        figure(f"power_{run}_annotated_pins", parts["annotated"])
        figure(f"power_{run}_annotated_pct", f"{100.0 * parts['annotated'] / parts['pins']:.3f}")
        figure(f"power_{run}_unannotated_ports", parts["unannotated_ports"])
        figure(f"power_{run}_unannotated_cell_pins", parts["unannotated_cells"])
        if drivers:
            figure(f"power_{run}_drivers_without_parasitics", drivers.group(1))

        if run == "idle":
            enables = activity.enable_activity(scope, args.top, args.memory, args.memory_enables)
            active = [name for name, durations in enables.items()
                      if durations.get("T1", 0) or durations.get("TX", 0) or durations.get("TC", 0)]
            figure("power_idle_memory_enables_active", len(active))
            results["enables"] = active
            results["enables_checked"] = len(enables)

    idle_pct = 100.0 * results["idle"] / results["full"]
    partial_pct = 100.0 * results["partial"] / results["full"]
    figure("power_idle_pct", f"{idle_pct:.2f}")
    figure("power_partial_pct", f"{partial_pct:.2f}")
    failures = []
    if idle_pct > args.idle_max_pct:
        failures.append(f"idle is {idle_pct:.2f} % of full load, above {args.idle_max_pct:g} %")
    if partial_pct > args.partial_max_pct:
        failures.append(f"partial is {partial_pct:.2f} % of full load, above {args.partial_max_pct:g} %")
    for name in results["enables"]:
        failures.append(f"memory enable {name} was high or unknown in the idle window")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: idle {idle_pct:.2f} %, partial {partial_pct:.2f} % of full load, "
          f"{results['enables_checked']} memory enables low throughout the idle window")
    return 0


if __name__ == "__main__":
    run_main(main)
