#!/usr/bin/env python3
# ============================================================================
# design_files.py : list the RTL files of a design description
# ============================================================================
"""Print the files of designs/LEVEL.json, one a line, with patterns expanded.

With --bench the bench's files follow the design's. Patterns expand in sorted
order, as sign-off expands them, and a file named twice is listed once.
"""

import argparse
import glob
import json
import sys


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = [pattern] if not glob.has_magic(pattern) else sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"design_files: {pattern} matches no file")
        files += [name for name in matches if name not in files]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--bench", action="store_true")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    patterns = design["files"] + (design["bench"]["files"] if args.bench else [])
    print("\n".join(expand(patterns)))


if __name__ == "__main__":
    main()
