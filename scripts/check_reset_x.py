#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py : four-state reset simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess

from check_common import CheckError, figure, read_text, run_main, write_cell_models

# Spare flops of the layout, with their connected pins, and the output pins of
# the kit's flops. Only these instances are read, so a netlist's other
# statements need no parser here.
SPARE_FLOP = re.compile(r"^\s*((?:DFF|SDF|DHL|DLL)\w*)\s+(spare_\w+_g\d+_\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTED_PIN = re.compile(r"\.(\w+)\s*\(\s*[^)\s]")
FLOP_OUTPUTS = ("Q", "QN")


def spare_flops(paths):
    """Spare flops of the netlists, those with open outputs and the others."""
    open_outputs = []
    connected = []
    for path in paths:
        for _, name, pins in SPARE_FLOP.findall(read_text(path)):
            used = any(pin in FLOP_OUTPUTS for pin in CONNECTED_PIN.findall(pins))
            (connected if used else open_outputs).append(name)
    return open_outputs, connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, netlist options included")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist and its blocks'")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--harness-top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.models + [args.harness]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    cells = write_cell_models(args.cell_models, os.path.join(args.work, "cells"))

    # A spare flop with open outputs stays unknown and reaches no output, so it
    # is left out; a connected one is checked through the outputs as any other
    left_out, connected = spare_flops(args.netlist)
    print(f"{len(left_out)} spare flops with open outputs left out, {len(connected)} connected and checked")
    for name in connected[:10]:
        print(f"  connected spare flop {name}")

    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in cells + args.models + args.netlist + [args.harness]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(args.sim) + ["-f", files, "--top", args.harness_top]
    log_path = os.path.join(args.work, "sim.log")
    print(" ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as handle:
        handle.write(result.stdout)

    values = dict(re.findall(r"^FIGURE (reset_x_\w+) (\S+)", result.stdout, re.M))
    for line in result.stdout.splitlines():
        if line.startswith("RESET-X unknown"):
            print(line)
    if result.returncode != 0 or "reset_x_unknown_cycles" not in values:
        print("\n".join(result.stdout.splitlines()[-20:]))
        raise CheckError(f"the simulation did not finish (exit {result.returncode}); see {log_path}")

    unknown = int(values["reset_x_unknown_cycles"])
    figure(f"{args.level}_reset_x_checked_cycles", values["reset_x_checked_cycles"])
    figure(f"{args.level}_reset_x_unknown_cycles", unknown)
    figure(f"{args.level}_reset_x_spare_flops_left_out", len(left_out))
    figure(f"{args.level}_reset_x_spare_flops_connected", len(connected))
    passed = re.search(r"^RESET-X PASS$", result.stdout, re.M) is not None
    if unknown != 0 or not passed:
        print(f"FAIL: a control output of {args.level} was unknown in {unknown} checked cycles")
        return 1
    print(f"PASS: every control output of {args.level} known in and after reset")
    return 0


if __name__ == "__main__":
    run_main(main)
