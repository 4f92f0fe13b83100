#!/usr/bin/env python3
# ============================================================================
# wire_changes.py : routed wires by layer, changed between two DEFs
# ============================================================================
"""Count the nets whose wires or vias differ between a start and a final DEF, by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_common import CheckError, figure, read_text, run_main

POINT_RE = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_wires(path, section):
    """Each net's routed pieces by layer, as sets of normalized statements."""
    text = read_text(path)
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {section} section")
    nets = {}
    for statement in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        pieces = defaultdict(set)
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", statement)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            # A via's layer is the cut named by its via master
            via = re.search(r"\)\s+(\S+)\s*$", body)
            if via and not via.group(1).startswith("("):
                pieces[f"via {layer} {via.group(1)}"].add(body)
            else:
                pieces[layer].add(body)
        nets[head.group(1)] = pieces
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--section", default="NETS")
    args = parser.parse_args()

    start = net_wires(args.start, args.section)
    final = net_wires(args.final, args.section)
    changed_nets = set()
    by_layer = Counter()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, {})
        after = final.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                by_layer[layer] += 1
                changed_nets.add(name)
    figure("nets_with_changed_wires", len(changed_nets))
    for layer, count in sorted(by_layer.items()):
        figure(f"nets_changed_on {layer.replace(' ', '_')}", count)
    for name in sorted(changed_nets):
        print(f"changed {name}")
    return 0


if __name__ == "__main__":
    run_main(main)
