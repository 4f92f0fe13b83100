#!/usr/bin/env python3
# ============================================================================
# check_power_goals.py : standard-cell power of each workload against its goal
# ============================================================================
"""Exit 1 when a workload's standard cells draw more than its goal, 2 on bad input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the power check's log")
    parser.add_argument("--goal", action="append", required=True, metavar="WORKLOAD=MW",
                        help="most standard-cell power of a workload, in mW")
    parser.add_argument("--report", action="append", default=[], metavar="WORKLOAD",
                        help="a workload whose figure is printed beside the goals")
    args = parser.parse_args()

    goals = {}
    for text in args.goal:
        match = re.fullmatch(r"(\w+)=([0-9.]+)", text)
        if not match:
            print(f"FAIL: cannot read goal '{text}'")
            return 2
        goals[match.group(1)] = float(match.group(2))

    # Figures of the log
    figures = {}
    pattern = re.compile(r"^FIGURE power_(\w+?)_std_mw (\S+)$")
    try:
        with open(args.log) as handle:
            for line in handle:
                match = pattern.match(line.rstrip("\n"))
                if match:
                    figures[match.group(1)] = float(match.group(2))
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.log}: {error}")
        return 2
    missing = [name for name in list(goals) + args.report if name not in figures]
    if missing:
        print(f"FAIL: {args.log} gives no standard-cell power of {', '.join(missing)}")
        return 2

    over = []
    for name, goal in goals.items():
        verdict = "over" if figures[name] > goal else "within"
        print(f"FIGURE power_goal_{name}_mw {goal:.3f}")
        print(f"  {name:8s} {figures[name]:8.3f} mW, goal {goal:.3f} mW, {verdict}")
        if figures[name] > goal:
            over.append(f"{name} {figures[name]:.3f} mW above {goal:.3f} mW")
    for name in args.report:
        print(f"  {name:8s} {figures[name]:8.3f} mW, reported")
    if over:
        print(f"FAIL: {'; '.join(over)}")
        return 1
    print(f"PASS: {', '.join(f'{name} {figures[name]:.3f} mW' for name in goals)} within their goals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
