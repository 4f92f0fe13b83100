#!/usr/bin/env python3
# ============================================================================
# check_tile_power.py : tile power in the top's IR against measured
# ============================================================================
"""Exit 1 when a tile copy draws more than the top's IR counts, 2 on bad input."""

import argparse
import re
import sys
import tomllib


def configured_power(path, macro):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    value = config.get("power", {}).get("macro_mw", {}).get(macro)
    if value is not None:
        return value
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        value = configured_power(name, macro)
        if value is not None:
            return value
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the power check's log")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the tile's master name")
    parser.add_argument("--workload", default="full")
    args = parser.parse_args()

    # Configured figure, from the configuration or a file that it includes
    try:
        configured = configured_power(args.config, args.macro)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: cannot read {args.config}: {error}")
        return 2
    if not isinstance(configured, (int, float)):
        print(f"FAIL: {args.config} gives no power.macro_mw.{args.macro}")
        return 2

    # Measured copies
    pattern = re.compile(rf"^FIGURE power_{args.workload}_tile(\d+)_std_mw (\S+)$")
    copies = {}
    expected = None
    try:
        with open(args.log) as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = pattern.match(line)
                if match:
                    copies[int(match.group(1))] = float(match.group(2))
                elif line.startswith(f"FIGURE power_{args.workload}_tile_copies "):
                    expected = int(line.split()[-1])
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.log}: {error}")
        return 2
    if expected is None or expected == 0 or sorted(copies) != list(range(expected)):
        print(f"FAIL: {args.log} lists {len(copies)} tile copies of {expected} for {args.workload}")
        return 2

    busiest = max(copies, key=copies.get)
    line = (f"busiest copy {busiest} at {copies[busiest]:.3f} mW in the {args.workload} workload, "
            f"configured {configured:.3f} mW")
    if copies[busiest] > configured:
        print(f"FAIL: {line}")
        return 1
    print(f"PASS: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
