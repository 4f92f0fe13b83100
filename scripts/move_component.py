#!/usr/bin/env python3
# ============================================================================
# move_component.py : shift one placed component of a DEF
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="shift one placed component of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--name", required=True, help="component name as written in the DEF")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^(\s*- " + re.escape(args.name) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)",
                         re.M)

    def shift(match):
        x = int(match.group(2)) + round(args.dx * units)
        y = int(match.group(3)) + round(args.dy * units)
        return f"{match.group(1)}{x} {y}"

    text, count = pattern.subn(shift, text)
    if count != 1:
        print(f"{args.name}: {count} placements found, expected 1", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
