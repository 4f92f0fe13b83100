#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
from collections import Counter

from check_common import CheckError, Connectivity, figure, read_liberty, read_netlist, run_main, top_module, \
    write_cell_models

EXTRA_CYCLES = 64

# Spare flops of the layout are plain flops and stay off the chains
SPARE_NAME = re.compile(r"^spare_\w+_g\d+_\w+$")

# Flop outputs switch 10 ps after the clock, so that a zero-delay clock tree
# cannot race the data
FLOP_OUTPUT_DELAY_NS = 0.01


class Chains:
    """Chains of one module: scan output bit to (scan input bit, length)."""

    def __init__(self, module, cells, blocks, args):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.args = args
        self.connectivity = Connectivity(module, cells, {name: block.module for name, block in blocks.items()})
        self.scan_inputs = set(bit for bit in module.port_bits("input") if bit.split("[")[0] == args.scan_in)
        self.scan_outputs = [bit for bit in module.port_bits("output") if bit.split("[")[0] == args.scan_out]
        if not self.scan_inputs or not self.scan_outputs:
            raise CheckError(f"{module.name}: no {args.scan_in} or {args.scan_out} port")
        self.chains = {}
        self.owner = {}
        for out_bit in self.scan_outputs:
            self.chains[out_bit] = self.trace(out_bit)

    def trace(self, out_bit):
        connectivity = self.connectivity
        net = connectivity.find(out_bit)
        length = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return {"broken": f"loop at net {net}", "length": length}
            seen.add(net)
            if net.startswith("<"):
                return {"broken": f"tied to constant {net}", "length": length}
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                return {"broken": f"net {net} has {len(drivers)} drivers", "length": length}
            instance, pin = drivers[0]
            if instance is None:
                if pin in self.scan_inputs:
                    return {"start": pin, "length": length, "inversions": inversions}
                return {"broken": f"reaches input port {pin}", "length": length}

            cell = self.cells.get(instance.master)
            block = self.blocks.get(instance.master)
            if cell is not None and cell.kind == "flop" and self.args.scan_in_pin in cell.pins:
                if instance.name in self.owner:
                    return {"broken": f"{instance.name} is already on the chain of {self.owner[instance.name]}",
                            "length": length}
                self.owner[instance.name] = out_bit
                length += 1
                inversions += pin.endswith("N")
                net = connectivity.net(instance, self.args.scan_in_pin)
                if net is None:
                    return {"broken": f"{instance.name} has an open scan input", "length": length}
            elif cell is not None and cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                net = connectivity.net(instance, cell.inputs()[0])
            elif block is not None:
                inner = block.chains.get(pin)
                if inner is None or "broken" in inner:
                    return {"broken": f"{instance.name}.{pin} is no complete chain of {instance.master}",
                            "length": length}
                length += inner["length"]
                inversions += inner["inversions"]
                net = connectivity.pin_bit_net(instance, inner["start"])
                if net is None:
                    return {"broken": f"{instance.name}.{inner['start']} is open", "length": length}
            elif cell is not None and not cell.inputs():
                return {"broken": f"tied to a constant by {instance.master} {instance.name}", "length": length}
            else:
                return {"broken": f"passes through {instance.master} {instance.name}", "length": length}

    def scan_flops(self):
        return [instance.name for instance in self.module.instances
                if instance.master in self.cells and self.cells[instance.master].kind == "flop"
                and self.args.scan_in_pin in self.cells[instance.master].pins]

    def plain_flops(self):
        """Flops without a scan input: spares and others, by name."""
        plain = [instance.name for instance in self.module.instances
                 if instance.master in self.cells and self.cells[instance.master].kind == "flop"
                 and self.args.scan_in_pin not in self.cells[instance.master].pins]
        spares = [name for name in plain if SPARE_NAME.match(name)]
        return spares, [name for name in plain if not SPARE_NAME.match(name)]

    def total_flops(self):
        """Scan flops on this module's chains, the blocks' included."""
        return len(self.owner) + sum(self.blocks[instance.master].total_flops()
                                     for instance in self.module.instances if instance.master in self.blocks)


def harness(module, chains, hold, clocks, cycles, patterns, period_ns):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module.port_order:
        width = module.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{port};")
    lines.append("")
    for out_bit in chains:
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{bit_id(out_bit)} = {cycles}'b"
                     f"{''.join(str(bit) for bit in reversed(patterns[out_bit]))};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.port_order))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for port in module.port_order:
        if module.ports[port] == "input":
            value = hold.get(port, 0)
            lines.append(f"    {port} = '{value};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for out_bit, chain in chains.items():
        lines.append(f"      {chain['start']} = PATTERN_{bit_id(out_bit)}[cycle];")
    lines.append(f"      #{period_ns / 2.0};")
    lines.append(f"      {' = 1; '.join(clocks)} = 1;")
    lines.append(f"      #{period_ns / 2.0};")
    lines.append(f"      {' = 0; '.join(clocks)} = 0;")
    lines.append("      #0.001;")
    lines.append(f"      $display(\"SCAN %0d {' '.join(['%b'] * len(chains))}\", cycle + 1, "
                 f"{', '.join(chains)});")
    lines.append("    end")
    lines.append("    $display(\"SCAN-DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bit_id(bit):
    return re.sub(r"\W", "_", bit)


def compare(pattern, samples, length):
    """Whether the samples are the pattern delayed by length, whole or inverted."""
    direct = inverted = True
    for edge in range(length, len(samples)):
        expected = pattern[edge - length]
        if samples[edge] != str(expected):
            direct = False
        if samples[edge] != str(1 - expected):
            inverted = False
    return "direct" if direct else "inverted" if inverted else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, netlist options included")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=NETLIST of each hardened block")
    parser.add_argument("--macro", nargs="*", default=[], help="models of other macros (MASTER=FILE)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE in shift mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    blocks = {}
    block_files = []
    for entry in args.block:
        master, _, path = entry.partition("=")
        blocks[master] = Chains(top_module(read_netlist(path), master, path), cells, {}, args)
        block_files.append(path)
    macro_files = [entry.partition("=")[2] for entry in args.macro]
    for path in macro_files:
        if not os.path.isfile(path):
            raise CheckError(f"missing macro model {path}")
    level = Chains(top_module(read_netlist(args.netlist), args.top, args.netlist), cells, blocks, args)

    # Structure
    failures = []
    for name, block in blocks.items():
        stray = len(block.scan_flops()) - len(block.owner)
        if stray:
            failures.append(f"{stray} scan flops of {name} lie on no chain")
    stray = len(level.scan_flops()) - len(level.owner)
    if stray:
        failures.append(f"{stray} scan flops of {args.top} lie on no chain")

    # Plain flops are accepted off the chains; a chain through one breaks above
    copies = Counter(instance.master for instance in level.module.instances if instance.master in blocks)
    spare_total = 0
    other_total = 0
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "plain_flops.txt"), "w") as listing:
        for name, chains, count in [(args.top, level, 1)] + [(master, blocks[master], copies[master])
                                                              for master in sorted(blocks)]:
            spares, others = chains.plain_flops()
            spare_total += count * len(spares)
            other_total += count * len(others)
            listing.writelines(f"{name} spare {flop}\n" for flop in spares)
            listing.writelines(f"{name} other {flop}\n" for flop in others)
            copies_text = f" in each of {count} copies" if count > 1 else ""
            if spares:
                print(f"  {name}: {len(spares)} spare flops off the chains{copies_text}: "
                      f"{' '.join(spares[:6])}{' ..' if len(spares) > 6 else ''}")
            if others:
                print(f"  {name}: {len(others)} other plain flops{copies_text}: "
                      f"{' '.join(others[:6])}{' ..' if len(others) > 6 else ''}")

    good = {}
    for out_bit, chain in level.chains.items():
        if "broken" in chain:
            failures.append(f"chain {out_bit}: {chain['broken']}, after {chain['length']} flops")
        elif chain["length"] == 0:
            failures.append(f"chain {out_bit}: no flop between {chain['start']} and {out_bit}")
        else:
            good[out_bit] = chain
            if chain["length"] > args.max_length:
                failures.append(f"chain {out_bit}: {chain['length']} flops, above {args.max_length}")

    # Shift simulation
    longest = max([chain["length"] for chain in good.values()], default=0)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    simulated = {out_bit: chain for out_bit, chain in level.chains.items() if "start" in chain}
    patterns = {out_bit: [generator.randint(0, 1) for _ in range(cycles)] for out_bit in simulated}
    hold = dict(entry.split("=") for entry in args.hold)
    os.makedirs(args.work, exist_ok=True)
    harness_path = os.path.join(args.work, "scan_shift_tb.sv")
    with open(harness_path, "w") as handle:
        handle.write(harness(level.module, simulated, hold, args.clock, cycles, patterns, args.period_ns))
    models = write_cell_models(args.cell_models, os.path.join(args.work, "cells"), FLOP_OUTPUT_DELAY_NS)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in models + macro_files + block_files + [args.netlist, harness_path]:
            handle.write(os.path.abspath(path) + "\n")

    passed = 0
    if simulated:
        command = shlex.split(args.sim) + ["-f", files, "--top", "scan_shift_tb"]
        print(" ".join(command), flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log_path = os.path.join(args.work, "sim.log")
        with open(log_path, "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0 or "SCAN-DONE" not in result.stdout:
            print("\n".join(result.stdout.splitlines()[-20:]))
            raise CheckError(f"the shift simulation did not finish (exit {result.returncode}); see {log_path}")
        samples = {out_bit: ["x"] * (cycles + 1) for out_bit in simulated}
        for match in re.finditer(r"^SCAN (\d+) (.*)$", result.stdout, re.M):
            edge = int(match.group(1))
            for out_bit, value in zip(simulated, match.group(2).split()):
                samples[out_bit][edge] = value.lower()
        for out_bit, chain in simulated.items():
            # samples[n] holds the chain's output after n edges: pattern bit n - length
            outcome = compare(patterns[out_bit], samples[out_bit][1:], chain["length"] - 1)
            polarity = "inverted" if chain["inversions"] % 2 else "direct"
            if out_bit in good and outcome == polarity:
                passed += 1
                print(f"  {out_bit:14s} from {chain['start']:12s} {chain['length']:5d} flops, {outcome}")
            elif out_bit in good and outcome:
                failures.append(f"chain {out_bit}: the pattern arrived {outcome}, the structure gives {polarity}")
            elif out_bit in good:
                seen = [length for length in range(1, cycles - EXTRA_CYCLES // 2)
                        if compare(patterns[out_bit], samples[out_bit][1:], length - 1)]
                where = f"the pattern arrived after {seen[0]} edges" if seen else "the pattern never arrived"
                failures.append(f"chain {out_bit}: traced {chain['length']} flops, but {where}")

    figure(f"{args.level}_scan_chains", len(level.chains))
    figure(f"{args.level}_scan_chains_passed", passed)
    figure(f"{args.level}_scan_flops_on_chains", level.total_flops())
    figure(f"{args.level}_scan_longest_chain", longest)
    figure(f"{args.level}_scan_spare_flops", spare_total)
    figure(f"{args.level}_scan_other_plain_flops", other_total)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or passed != len(level.chains):
        print(f"FAIL: {passed} of {len(level.chains)} chains shift correctly")
        return 1
    print(f"PASS: all {passed} chains shift, longest {longest} flops")
    return 0


if __name__ == "__main__":
    run_main(main)
