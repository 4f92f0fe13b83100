#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py : four-state reset simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess

from check_common import CheckError, figure, run_main, write_cell_models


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
    passed = re.search(r"^RESET-X PASS$", result.stdout, re.M) is not None
    if unknown != 0 or not passed:
        print(f"FAIL: a control output of {args.level} was unknown in {unknown} checked cycles")
        return 1
    print(f"PASS: every control output of {args.level} known in and after reset")
    return 0


if __name__ == "__main__":
    run_main(main)
