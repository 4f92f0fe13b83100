#!/usr/bin/env python3
# ============================================================================
# extra_bench.py : run a sign-off configuration's extra bench alone
# ============================================================================
"""Run one [[extra_bench]] of a sign-off configuration in the simulator.

The bench is compiled with the design's RTL, taken from RTL_DIR in place of
rtl/, and run once for each plusargs entry with the first clock's period
added last, as sign-off runs it. A run passes when the simulator exits 0 and
the last line is BENCH PASS with no BENCH FAIL. Exit 0: every run passed;
1: some run failed; 2: a run could not be judged (no verdict, a crash, a
missing file or simulator).
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import expand  # noqa: E402


def error(text):
    print(f"CHECK ERROR: {text}")
    sys.exit(2)


def load_bench(config, top):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    benches = [bench for bench in settings.get("extra_bench", []) if bench.get("top") == top]
    if len(benches) != 1:
        error(f"{config} has {len(benches)} extra benches with top {top}")
    with open(settings["design"]) as handle:
        design = json.load(handle)
    return benches[0], design


# A $error or failed assertion while the bench runs; compile errors give no
# verdict
RUNTIME_ERROR = re.compile(r"^(ERROR|%Error): .*:\d+: ")


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def judge(log_text, status):
    lines = [line for line in log_text.splitlines() if line.strip()]
    if "BENCH FAIL" in log_text:
        return "fail", next(line for line in lines if "BENCH FAIL" in line)
    if status == 0 and lines and lines[-1].strip() == "BENCH PASS":
        return "pass", "BENCH PASS"
    runtime_errors = [line for line in lines if RUNTIME_ERROR.match(line)]
    if status == 1 and runtime_errors:
        return "fail", runtime_errors[0]
    return "error", f"exit {status}, last line: {lines[-1] if lines else '(empty log)'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of kit cells that the RTL instantiates")
    parser.add_argument("--runs", nargs="*", help="plusargs entries to run; default: all")
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""))
    args = parser.parse_args()

    if not args.simulator:
        error("no simulator command (set SIM)")
    bench, design = load_bench(args.config, args.top)
    files = [re.sub(r"^rtl/", args.rtl.rstrip("/") + "/", name) for name in expand(design["files"])]
    files = args.models + files + expand(bench["files"])
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        error(f"missing files: {' '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    period = design["clocks"][0]["period_ns"]
    runs = args.runs if args.runs else bench["plusargs"]
    verdicts = {"pass": 0, "fail": 0, "error": 0}
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(args.work, f"{name}.log")
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", args.top] + \
            plusargs.split() + [f"+period_ns={period}"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(log, errors="replace") as handle:
            verdict, text = judge(handle.read(), status)
        verdicts[verdict] += 1
        print(f"{verdict.upper():5s} {name}: {text[:200]} ({log})")

    if verdicts["error"]:
        error(f"{verdicts['error']} of {len(runs)} runs of {args.top} gave no verdict")
    if verdicts["fail"]:
        print(f"FAIL: {verdicts['fail']} of {len(runs)} runs of {args.top} failed")
        sys.exit(1)
    print(f"PASS: {len(runs)} runs of {args.top} passed")


if __name__ == "__main__":
    main()
