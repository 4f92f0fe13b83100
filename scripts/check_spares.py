#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell groups of a placed or final level
# ============================================================================

import argparse
import csv
import math
import re
from collections import Counter, defaultdict

from check_common import CheckError, figure, read_text, run_main

# spare_<region>_g<n>_<role>_<k>, and the older form without the separator
SPARE_RE = re.compile(r"^spare_(?P<region>.+?)_g(?P<group>\d+)_(?P<role>[a-z0-9]+?)(?:_(?P<index>\d+))?$")
SIGNAL_USES = ("SIGNAL", "CLOCK")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")
FLOP_MASTERS = re.compile(r"^(DFF|SDF)")
SHOWN = 10


# ============================================================================
# LEF
# ============================================================================
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []

    def signal_pins(self):
        return self.inputs + self.outputs


def read_lef(paths):
    """Class, size and signal pins of every macro of the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    if pin["use"] in SIGNAL_USES:
                        target = master.inputs if pin["direction"] == "INPUT" else master.outputs
                        target.append(pin["name"])
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return masters


# ============================================================================
# DEF
# ============================================================================
class Design:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.groups = {}
        self.group_of = {}


def def_section(text, name, path, required=True):
    """Statements of a DEF section, and the count that its header gives."""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"{path}: no {name} section")
        return [], 0
    statements = [statement.strip() for statement in match.group(2).split(";")]
    return [statement for statement in statements if statement], int(match.group(1))


def read_def(path):
    text = read_text(path)
    text = re.sub(r"^\s*#[^\n]*", "", text, flags=re.M)
    design = Design()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))

    # Components and where they stand
    statements, count = def_section(text, "COMPONENTS", path)
    for statement in statements:
        parts = statement.split()
        if parts[0] != "-" or len(parts) < 3:
            raise CheckError(f"{path}: cannot read component '{statement[:60]}'")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        elif re.search(r"\+\s*UNPLACED\b", statement) or "+" not in statement:
            location = None
        else:
            raise CheckError(f"{path}: cannot read the placement of component {parts[1]}")
        design.components[parts[1]] = (parts[2], location)
    if len(design.components) != count:
        raise CheckError(f"{path}: COMPONENTS says {count}, {len(design.components)} read")

    # Nets, by their connections alone
    statements, count = def_section(text, "NETS", path)
    for statement in statements:
        parts = statement.split(None, 2)
        if parts[0] != "-" or len(parts) < 2:
            raise CheckError(f"{path}: cannot read net '{statement[:60]}'")
        body = parts[2].split("+", 1)[0] if len(parts) > 2 else ""
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip():
            raise CheckError(f"{path}: cannot read the connections of net {parts[1]}")
        design.nets[parts[1]] = terms
        for term in terms:
            design.net_of[term] = parts[1]
    if len(design.nets) != count:
        raise CheckError(f"{path}: NETS says {count}, {len(design.nets)} read")

    # Placement groups and their members
    statements, count = def_section(text, "GROUPS", path, required=False)
    for statement in statements:
        parts = statement.split("+", 1)[0].split()
        if parts[0] != "-" or len(parts) < 2:
            raise CheckError(f"{path}: cannot read group '{statement[:60]}'")
        members = parts[2:]
        wild = [member for member in members if "*" in member or "%" in member]
        if wild:
            raise CheckError(f"{path}: group {parts[1]} names its members by pattern ({wild[0]})")
        design.groups[parts[1]] = members
        for member in members:
            design.group_of[member] = parts[1]
    if len(design.groups) != count:
        raise CheckError(f"{path}: GROUPS says {count}, {len(design.groups)} read")
    return design


def centre(design, masters, name):
    """Centre of a placed component in microns."""
    master_name, location = design.components[name]
    master = masters[master_name]
    x, y, orient = location
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / design.units + width / 2.0, y / design.units + height / 2.0)


# ============================================================================
# Spares
# ============================================================================
def parse_cells(entries):
    """Role and master of each cell of one group, in the order given."""
    cells = []
    for entry in entries:
        role, _, master = entry.partition(":")
        if not role or not master or not re.fullmatch(r"[a-z][a-z0-9]*", role):
            raise CheckError(f"cannot read spare cell '{entry}'; give ROLE:MASTER")
        cells.append((role, master))
    return cells


def expected_members(cells):
    """Member name (role and index) to master, for one group."""
    counts = Counter()
    members = {}
    for role, master in cells:
        members[f"{role}{counts[role]}"] = master
        counts[role] += 1
    return members


def split_member(member, roles):
    """(role, index) of a member name such as ao210 (ao21_0), or None."""
    found = [(role, member[len(role):]) for role in roles
             if member.startswith(role) and member[len(role):].isdigit()]
    return found[0] if len(found) == 1 else None


class Grid:
    """Equal cells no larger than the pitch over a region's logic cells, as the
    placement stage lays them."""

    def __init__(self, points, pitch):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.x_min, self.y_min = min(xs), min(ys)
        span_x, span_y = max(xs) - self.x_min, max(ys) - self.y_min
        self.columns = max(1, math.ceil(span_x / pitch - 1e-9))
        self.rows = max(1, math.ceil(span_y / pitch - 1e-9))
        self.step_x = max(0.001, span_x / self.columns)
        self.step_y = max(0.001, span_y / self.rows)
        self.diagonal = math.hypot(self.step_x, self.step_y)

    def key(self, point):
        column = min(self.columns - 1, int((point[0] - self.x_min) / self.step_x))
        row = min(self.rows - 1, int((point[1] - self.y_min) / self.step_y))
        return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--macro", nargs="*", default=[], help="masters of blocks and memories")
    parser.add_argument("--cells", nargs="+", required=True, help="ROLE:MASTER of one group, in order")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--open-region", required=True, help="region of the cells outside every group")
    parser.add_argument("--pitch", type=float, required=True, help="largest grid cell edge in um")
    parser.add_argument("--reach", type=float, required=True,
                        help="longest leg along the routing axes from a logic cell to a group's farthest cell, um")
    parser.add_argument("--min-cells", type=int, required=True, help="logic cells of a grid cell that needs a group")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a change has connected")
    parser.add_argument("--report", help="the placement stage's group list (spares.csv)")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-port", nargs="*", default=["scan_out", "scan_in"],
                        help="port and block pin names of the chains")
    parser.add_argument("--level", default=None, help="prefix of the figures")
    args = parser.parse_args()

    cells = parse_cells(args.cells)
    members = expected_members(cells)
    roles = sorted({role for role, _ in cells}, key=len, reverse=True)
    masters = read_lef(args.lef)
    for master in [master for _, master in cells] + [args.tie_cell]:
        if master not in masters:
            raise CheckError(f"spare cell {master} is in no LEF file")
    tie_outputs = masters[args.tie_cell].outputs
    if len(tie_outputs) != 1 or masters[args.tie_cell].inputs:
        raise CheckError(f"{args.tie_cell} is not a tie cell with one output")
    design = read_def(args.def_file)
    macros = set(args.macro)
    prefix = f"{args.level}_" if args.level else ""
    failures = defaultdict(list)

    # Spares by group, logic cells by region
    regions = set(design.groups) | {args.open_region}
    groups = defaultdict(dict)
    logic = defaultdict(list)
    spare_area = 0.0
    for name, (master_name, location) in design.components.items():
        if master_name in macros:
            continue
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"component {name} of {master_name}: in no LEF file and not a named macro")
        region = design.group_of.get(name, args.open_region)
        if name.startswith("spare_"):
            spare_area += master.width * master.height
            match = SPARE_RE.match(name)
            if not match or match.group("region") not in regions:
                failures["names"].append(f"{name} names no group of a known region")
                continue
            if match.group("region") != region:
                failures["names"].append(f"{name} stands in region {region}")
            if location is None:
                failures["names"].append(f"{name} is not placed")
                continue
            key = (match.group("region"), int(match.group("group")))
            member = match.group("role") + (match.group("index") or "")
            if member in groups[key]:
                failures["names"].append(f"{name} repeats {groups[key][member][0]}")
            groups[key][member] = (name, master_name)
        elif master.kind == "CORE" and master.signal_pins():
            if location is None:
                raise CheckError(f"component {name} is not placed")
            logic[region].append(centre(design, masters, name))

    # Used spares
    spares = {name for group in groups.values() for name, _ in group.values()}
    used = set(args.used)
    for name in sorted(used - spares):
        failures["used"].append(f"{name} is given as used but is no spare of the layout")

    # Mix of every group
    for (region, index), found in sorted(groups.items()):
        group_name = f"spare_{region}_g{index}"
        missing = sorted(set(members) - set(found) - {"tie"})
        if missing:
            failures["mix"].append(f"{group_name} lacks {' '.join(missing)}")
        for member, (name, master) in sorted(found.items()):
            wanted = args.tie_cell if member == "tie" else members.get(member)
            if wanted is None:
                role = split_member(member, roles)
                what = "a role of no spare cell" if role is None else "one more than the mix holds"
                failures["mix"].append(f"{name}: {what}")
            elif master != wanted:
                failures["mix"].append(f"{name} is {master}, the mix gives {wanted}")
        if "tie" not in found:
            failures["mix"].append(f"{group_name} has no tie cell")

    # Tie net of every group, and open outputs
    for (region, index), found in sorted(groups.items()):
        group_name = f"spare_{region}_g{index}"
        tie_net = f"{group_name}_low"
        allowed = set()
        if "tie" in found:
            tie_name = found["tie"][0]
            net = design.net_of.get((tie_name, tie_outputs[0]))
            if net != tie_net:
                failures["ties"].append(f"{tie_name} {tie_outputs[0]} drives {net or 'no net'}, not {tie_net}")
            allowed.add((tie_name, tie_outputs[0]))
        for member, (name, master_name) in sorted(found.items()):
            master = masters[master_name]
            for pin in master.inputs:
                allowed.add((name, pin))
                net = design.net_of.get((name, pin))
                if name not in used and net != tie_net:
                    failures["ties"].append(f"{name} {pin} is on {net or 'no net'}, not {tie_net}")
            if member == "tie" or name in used:
                continue
            for pin in master.outputs:
                net = design.net_of.get((name, pin))
                others = [term for term in design.nets.get(net, []) if term != (name, pin)]
                if others:
                    failures["outputs"].append(f"{name} {pin} drives {net} ({len(others)} pins)")
        for term in design.nets.get(tie_net, []):
            if term not in allowed:
                failures["ties"].append(f"{tie_net} also holds {term[0]} {term[1]}")
        if tie_net not in design.nets:
            failures["ties"].append(f"{group_name} has no net {tie_net}")

    # Chains: no spare drives a scan input, through buffers and inverters
    def scan_load(term):
        instance, pin = term
        if instance == "PIN":
            return any(pin.startswith(port) for port in args.scan_port)
        if pin == args.scan_in_pin:
            return True
        master = design.components.get(instance, ("", None))[0]
        return master in macros and any(pin.startswith(port) for port in args.scan_port)

    def reaches_chain(net):
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for term in design.nets.get(net, []):
                if scan_load(term):
                    return True
                master = design.components.get(term[0], ("", None))[0]
                if BUFFER_MASTERS.match(master) and term[1] in masters[master].inputs:
                    frontier += [design.net_of.get((term[0], pin)) for pin in masters[master].outputs]
        return False

    for group in groups.values():
        for member, (name, master_name) in group.items():
            if member == "tie":
                continue
            if any(reaches_chain(design.net_of.get((name, pin))) for pin in masters[master_name].outputs):
                failures["chains"].append(f"{name} drives a scan chain")

    # Reach: from every logic cell of a grid cell that needs a group, the leg
    # to the farthest cell of the nearest group of its region is within reach
    # A leg runs along the routing axes to the group's farthest cell, since a
    # change may need any of them; the corner of the group's box bounds it
    group_boxes = defaultdict(list)
    for (region, index), found in groups.items():
        points = [centre(design, masters, name) for name, _ in found.values()]
        group_boxes[region].append((min(x for x, _ in points), max(x for x, _ in points),
                                min(y for _, y in points), max(y for _, y in points)))

    rows = []
    for region in sorted(regions):
        points = logic.get(region, [])
        group_cells = group_boxes.get(region, [])
        row = {"region": region, "logic": len(points),
               "groups": sum(1 for key in groups if key[0] == region),
               "cells": sum(len(found) for key, found in groups.items() if key[0] == region)}
        rows.append(row)
        if not points:
            continue
        grid = Grid(points, args.pitch)
        by_key = defaultdict(list)
        for point in points:
            by_key[grid.key(point)].append(point)
        needing = {key for key, inside in by_key.items() if len(inside) >= args.min_cells}
        reach = 0.0
        farthest = 0.0
        far = []
        for key, inside in by_key.items():
            for x, y in inside:
                distance = min((max(x - left, right - x) + max(y - bottom, top - y)
                                for left, right, bottom, top in group_cells), default=math.inf)
                farthest = max(farthest, distance)
                if key in needing:
                    reach = max(reach, distance)
                    if distance > args.reach + 1e-6:
                        far.append((distance, key, x, y))
        if far:
            worst = max(far)
            where = "none" if math.isinf(worst[0]) else f"the nearest {worst[0]:.2f} um away"
            failures["reach"].append(f"{region}: {len(far)} logic cells in {len({item[1] for item in far})} grid "
                                     f"cells lie beyond {args.reach:.2f} um of a group, the farthest at "
                                     f"({worst[2]:.2f}, {worst[3]:.2f}) um with {where}")
        row.update(grid=f"{grid.columns}x{grid.rows}", diagonal=f"{grid.diagonal:.2f}", needing=len(needing),
                   reach="none" if math.isinf(reach) else f"{reach:.2f}",
                   farthest="none" if math.isinf(farthest) else f"{farthest:.2f}")

    print(f"{args.def_file}: {len(design.components)} components, {len(spares)} spare cells in "
          f"{len(groups)} {'group' if len(groups) == 1 else 'groups'}, {len(used & spares)} used")
    print(f"  {'region':10s} {'logic':>7s} {'grid':>6s} {'diagonal':>9s} {'needing':>8s} {'groups':>7s} "
          f"{'reach':>7s} {'farthest':>9s}")
    for row in rows:
        print(f"  {row['region']:10s} {row['logic']:7d} {row.get('grid', '-'):>6s} {row.get('diagonal', '-'):>9s} "
              f"{row.get('needing', 0):8d} {row['groups']:7d} {row.get('reach', '-'):>7s} "
              f"{row.get('farthest', '-'):>9s}")
    for row in rows:
        region = row["region"]
        figure(f"{prefix}spare_groups_{region}", row["groups"])
        figure(f"{prefix}spare_cells_{region}", row["cells"])
        figure(f"{prefix}spare_logic_cells_{region}", row["logic"])
        for name in ("grid", "diagonal", "needing", "reach", "farthest"):
            if name in row:
                label = {"grid": "grid", "diagonal": "grid_diagonal_um", "needing": "grid_cells_needing",
                         "reach": "reach_um", "farthest": "farthest_um"}[name]
                figure(f"{prefix}spare_{label}_{region}", row[name])

    # The placement stage's list of groups
    if args.report:
        with open(args.report) as handle:
            rows = list(csv.DictReader(handle))
        if not rows or "group" not in rows[0] or "region" not in rows[0]:
            raise CheckError(f"{args.report}: no group and region columns")
        listed = {row["group"] for row in rows}
        present = {f"spare_{region}_g{index}" for region, index in groups}
        for name in sorted(listed - present):
            failures["report"].append(f"{name} of {args.report} is not in the layout")
        for name in sorted(present - listed):
            failures["report"].append(f"{name} is not in {args.report}")

    figure(f"{prefix}spare_groups", len(groups))
    figure(f"{prefix}spare_cells", len(spares))
    figure(f"{prefix}spare_area_um2", f"{spare_area:.3f}")
    figure(f"{prefix}spare_used", len(used & spares))
    figure(f"{prefix}spare_flops", sum(1 for found in groups.values() for _, master in found.values()
                                       if FLOP_MASTERS.match(master)))

    total = sum(len(lines) for lines in failures.values())
    for kind in ("names", "used", "mix", "ties", "outputs", "chains", "reach", "report"):
        lines = failures.get(kind, [])
        for line in lines[:SHOWN]:
            print(f"FAIL: {line}")
        if len(lines) > SHOWN:
            print(f"FAIL: {len(lines) - SHOWN} more of the same kind ({kind})")
    if not groups:
        print("FAIL: no spare group in the layout")
        return 1
    if total:
        print(f"FAIL: {total} {'fault' if total == 1 else 'faults'} in the spare cells of {args.def_file}")
        return 1
    print(f"PASS: {len(groups)} groups of {len(members) + 1} cells, each of the mix, tied low and with open "
          f"outputs{' but the used' if used else ''}, none on a chain, every crowded grid cell within reach")
    return 0


if __name__ == "__main__":
    run_main(main)
