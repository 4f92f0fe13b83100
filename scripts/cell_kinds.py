#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : standard cells of a layout counted by kind
# ============================================================================
"""Counts the components of a DEF by the step that added them.

The layout steps name the cells that they add by a fixed prefix, and the
synthesized netlist keeps its own names, so the prefix tells the step.
Fill and decap cells are counted apart and left out of the total, as the
layout figures leave them out. A name that matches no kind is an error.
"""

import argparse
import re
import sys
from collections import Counter

# Kind of a cell from its instance name, first match wins
NAME_KINDS = [
    ("tap and end cells",       r"^TAP_"),
    ("spare cells",             r"^spare_"),
    ("port buffers",            r"^(input|output)\d+$"),
    ("port repeaters",          r"^port_repeater\d*$"),
    ("clock tree buffers",      r"^clkbuf"),
    ("hold buffers",            r"^hold\d+$"),
    ("setup repair",            r"^(rebuffer|remap|split|clone|gate_clone)\d*"),
    ("electrical repair",       r"^(load_slew|max_length|max_cap|wire|fanout)\d*$"),
    ("tie cells",               r"^tie"),
]

# Kind of a cell from its master, checked before the name
MASTER_KINDS = [
    ("fill and decap",          r"^(FILLER|DECAP)"),
    ("tap and end cells",       r"^TAPCELL"),
]

# Names that synthesis gives: numbered gates and the RTL's own registers
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$\\\[]|^[a-z]\w*$")


def read_components(def_file):
    with open(def_file) as channel:
        text = channel.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"error: no COMPONENTS section in {def_file}")
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
    return pattern.findall(text[start:end])


def kind_of(name, master, macros):
    if master in macros:
        return "macros"
    for kind, pattern in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    leaf = name.replace("\\", "").split("/")[-1]
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, leaf):
            return kind
    if master.startswith("ICGx"):
        return "clock gates"
    if SYNTHESIS_NAME.search(name):
        return "synthesized logic"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters counted as macros")
    args = parser.parse_args()

    counts = Counter()
    unknown = []
    for name, master in read_components(args.def_file):
        kind = kind_of(name, master, set(args.macros))
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[kind] += 1

    if unknown:
        print(f"error: {len(unknown)} cells of no known kind, such as {unknown[0]}")
        return 2

    total = sum(count for kind, count in counts.items() if kind not in ("fill and decap", "macros"))
    print(f"{'kind':24s} {'cells':>8s}")
    for kind, count in counts.most_common():
        print(f"{kind:24s} {count:8d}")
    print(f"{'standard cells':24s} {total:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
