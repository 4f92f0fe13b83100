#!/usr/bin/env python3
# ============================================================================
# scan_table.py : scan chain table from the scan check and layout
# ============================================================================

import argparse
import re

from check_common import CheckError, run_main
from doc_common import Def, generated_header, read_lef, simple_table, unescape, write_document

CHAIN_LINE = re.compile(r"^\s+(\S+)\s+from\s+(\S+)\s+(\d+) flops, (direct|inverted)\s*$")
FIGURE_LINE = re.compile(r"^FIGURE \S+_scan_(chains|chains_passed|flops_on_chains|longest_chain) (\d+)\s*$")


def read_scan_log(path):
    """Chains of a scan check log, which must have passed."""
    chains = {}
    figures = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            chain = CHAIN_LINE.match(line)
            figure = FIGURE_LINE.match(line)
            if chain:
                chains[chain.group(1)] = {"start": chain.group(2), "length": int(chain.group(3)),
                                          "polarity": chain.group(4)}
            elif figure:
                figures[figure.group(1)] = int(figure.group(2))
            elif line.startswith("PASS: all "):
                passed = True
            elif line.startswith(("FAIL", "CHECK ERROR")):
                raise CheckError(f"{path}: the scan check failed: {line.strip()}")
    if not passed or not chains:
        raise CheckError(f"{path}: no passing scan check")
    if figures.get("chains") != len(chains) or figures.get("chains_passed") != len(chains):
        raise CheckError(f"{path}: {len(chains)} chain lines against the figures {figures}")
    return chains, figures


def netlist_stage(files_path, level):
    """Stage of the level's netlist in the scan check's file list."""
    with open(files_path) as handle:
        paths = [line.strip() for line in handle if line.strip().endswith(".v")]
    for path in paths:
        match = re.search(rf"/{re.escape(level)}/(synth/netlist|layout/(\w+))\.v$", path)
        if match:
            return "synthesized" if match.group(2) is None else match.group(2)
    raise CheckError(f"{files_path}: no netlist of {level}")


def bit_of(name):
    match = re.match(r"^.*\[(\d+)\]$", name)
    if not match:
        raise CheckError(f"{name} is no bus bit")
    return int(match.group(1))


# ============================================================================
# Layout trace
# ============================================================================
class Tracer:
    def __init__(self, layout, macros, blocks, block_clock):
        self.layout = layout
        self.macros = macros
        self.blocks = blocks
        self.block_clock = block_clock
        self.net_of = {}
        self.drivers = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.drives(instance, pin):
                    self.drivers.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise CheckError(f"net connects unknown component {instance}")
        macro = self.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro {component['master']} for {instance}")
        return macro

    def drives(self, instance, pin):
        if instance == "PIN":
            port = self.layout.pins.get(pin)
            if port is None:
                raise CheckError(f"net connects unknown port {pin}")
            return port["direction"] == "INPUT"
        macro = self.master(instance)
        if pin not in macro.pins:
            raise CheckError(f"{macro.name} has no pin {pin} ({instance})")
        return macro.pins[pin]["direction"] == "OUTPUT"

    def net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise CheckError(f"{unescape(instance)}/{pin} is open")
        return net

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"net {unescape(net)} has {len(drivers)} drivers")
        return drivers[0]

    def clock_root(self, instance, pin):
        """Port that clocks a pin, through buffers, inverters and clock gates."""
        net = self.net(instance, pin)
        for _ in range(10000):
            source, source_pin = self.driver(net)
            if source == "PIN":
                return source_pin
            macro = self.master(source)
            if "GCLK" in macro.pins and "CLK" in macro.pins and source_pin == "GCLK":
                net = self.net(source, "CLK")
            elif len(macro.inputs()) == 1 and len(macro.outputs()) == 1:
                net = self.net(source, macro.inputs()[0])
            else:
                raise CheckError(f"the clock of {unescape(instance)}/{pin} passes through "
                                 f"{macro.name} {unescape(source)}")
        raise CheckError(f"the clock of {unescape(instance)}/{pin} runs in a loop")

    def chain(self, out_port):
        """Start port, flops of this level, block passes and clocks of one chain."""
        result = {"top_flops": 0, "blocks": [], "clocks": set()}
        net = self.net("PIN", out_port)
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"chain {out_port} loops at net {unescape(net)}")
            seen.add(net)
            source, pin = self.driver(net)
            if source == "PIN":
                result["start"] = pin
                return result
            macro = self.master(source)
            if macro.name in self.blocks:
                inner = self.blocks[macro.name].get(pin)
                if inner is None:
                    raise CheckError(f"{unescape(source)}/{pin} is no chain of {macro.name}")
                result["blocks"].append((source, pin, inner["length"]))
                result["clocks"].add(self.clock_root(source, self.block_clock))
                net = self.net(source, inner["start"])
            elif "SI" in macro.pins and pin.startswith("Q"):
                result["top_flops"] += 1
                result["clocks"].add(self.clock_root(source, "CLK"))
                net = self.net(source, "SI")
            elif len(macro.inputs()) == 1 and len(macro.outputs()) == 1:
                net = self.net(source, macro.inputs()[0])
            else:
                raise CheckError(f"chain {out_port} passes through {macro.name} {unescape(source)}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that made the layout and the log")
    parser.add_argument("--log", required=True, help="scan check log of the level")
    parser.add_argument("--files", required=True, help="file list of that scan check")
    parser.add_argument("--level", default="tsort")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master in the DEF")
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=LOG, the scan check log of a block")
    parser.add_argument("--block-clock", default="clk", help="clock pin of the blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        raise CheckError("no run named")

    chains, figures = read_scan_log(args.log)
    stage = netlist_stage(args.files, args.level)
    blocks = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        blocks[master] = read_scan_log(path)[0]
    tracer = Tracer(Def(args.def_file, with_nets=True), read_lef(args.lef), blocks, args.block_clock)

    rows = []
    failures = []
    for out_port in sorted(chains, key=bit_of):
        logged = chains[out_port]
        traced = tracer.chain(out_port)
        length = traced["top_flops"] + sum(length for _, _, length in traced["blocks"])
        if traced["start"] != logged["start"]:
            failures.append(f"chain {out_port}: the layout starts it at {traced['start']}, "
                            f"the scan check at {logged['start']}")
        if length != logged["length"]:
            failures.append(f"chain {out_port}: {length} flops in the layout, {logged['length']} in the scan check")
        if len(traced["clocks"]) != 1:
            failures.append(f"chain {out_port} mixes the clocks {' and '.join(sorted(traced['clocks']))}")
        tiles = ", ".join(unescape(instance) for instance, _, _ in traced["blocks"]) or "--"
        tile_chains = ", ".join(str(bit_of(pin)) for _, pin, _ in traced["blocks"]) or "--"
        rows.append([bit_of(out_port), logged["start"], out_port, logged["length"], traced["top_flops"],
                     tiles, tile_chains, " and ".join(sorted(traced["clocks"])), logged["polarity"]])
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: the layout and the scan check disagree on {len(failures)} "
              f"point{'s' if len(failures) > 1 else ''}; no table written")
        return 1

    clocks = sorted({row[7] for row in rows})
    counts = ", ".join(f"{sum(row[7] == clock for row in rows)} on {clock}" for clock in clocks)
    text = (f"The scan check of run {args.run} shifted all {len(rows)} chains of the {stage} netlist "
            f"({counts}), with {figures['flops_on_chains']:,} flops on them and at most "
            f"{figures['longest_chain']:,} in one chain. The tile and clock of each chain are traced in "
            "the final layout. An inverted chain delivers the complement of the bit shifted in.")
    header = ["Chain", "Scan in", "Scan out", "Flops", "Top flops", "Tile", "Tile chain", "Clock", "Output"]
    write_document(args.out, [generated_header("scan-table", "scripts/scan_table.py", [args.log, args.def_file]),
                              text, simple_table(header, rows)])
    print(f"{len(rows)} chains traced ({counts}), each on one clock and as long as the scan check found")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    run_main(main)
