#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : netlist edits of a functional ECO
# ============================================================================
"""Write the database edits that give a routed layout the patched RTL's logic.

The patched RTL's synthesized netlist supplies the logic of every register
that is new, and of every register that the ECO lists as changed: the fan-in
cone of each, traced back to registers, macros and ports that the layout
already has. Cone cells are added under new names, new flops become scan
flops in the chain of a flop nearby, and a changed register's old cone is
removed where nothing else reads it.
"""

import argparse
import hashlib
import re
import sys
from collections import OrderedDict

from check_common import (CheckError, Connectivity, Module, figure, read_liberty, read_netlist, read_text,
                          run_main, top_module)

SUFFIX_RE = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX_RE.sub("", plain(name))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_word(net):
    return re.sub(r"[^\w]", "_", plain(net))


def odb_name(name):
    """Instance name as the database keeps it, with its brackets escaped."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if "{" in text or "}" in text:
        raise CheckError(f"name with a brace: {text}")
    return "{" + text + "}"


def read_def_positions(path):
    """Placed location of every component of a DEF, by plain instance name."""
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    positions = {}
    for statement in match.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement, re.S)
        if found:
            positions[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return positions


def read_lef_blocks(paths):
    """Macros of LEF files as modules with their pins' directions and buses."""
    blocks = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            block = Module(match.group(1))
            bits = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if not direction:
                    continue
                name = pin.group(1)
                bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
                port = bus.group(1) if bus else name
                block.ports[port] = direction.group(1).lower()
                if bus:
                    bits.setdefault(port, []).append(int(bus.group(2)))
            for port, indices in bits.items():
                block.ranges[port] = (max(indices), min(indices))
            block.port_order = sorted(block.ports)
            blocks[block.name] = block
    return blocks


# Random states in segments of 512, each with another share of ones, so that
# rare functions (wide ANDs and ORs) differ in some segment too
SEGMENT = 512
BIASES = ((1, "and"), (2, "and"), (3, "and"), (5, "and"), (2, "or"), (3, "or"), (5, "or"))
VECTORS = SEGMENT * (1 + len(BIASES))
MASK = (1 << VECTORS) - 1

# Leaves by name, one bit each in a net's support, shared by both netlists
LEAF_INDEX = {}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(f"({expression}) & MASK", text, "eval")


class Signatures:
    """Values of every net over random states of the registers, macros and ports.

    A leaf's values follow from its name alone, so that two netlists of the
    same design give a net of the same function the same signature.
    """

    def __init__(self, connectivity, cells, leaf_key):
        self.connectivity = connectivity
        self.cells = cells
        self.leaf_key = leaf_key
        self.values = {}
        self.support = {}
        self.compiled = {}
        self.leaf_index = LEAF_INDEX

    def leaf(self, key):
        if key not in self.leaf_index:
            self.leaf_index[key] = len(self.leaf_index)
        digest = hashlib.sha256(key.encode()).digest()
        counter = [0]

        def word():
            value = 0
            for _ in range(SEGMENT // 256):
                value = (value << 256) | int.from_bytes(hashlib.sha256(digest + counter[0].to_bytes(2, "big")).digest(),
                                                        "big")
                counter[0] += 1
            return value

        value = word()
        for count, kind in BIASES:
            part = word()
            for _ in range(count):
                part = part & word() if kind == "and" else part | word()
            value = (value << SEGMENT) | part
        return value & MASK

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master].functions[pin])
        return self.compiled[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("<"):
                self.values[current] = MASK if current == "<1>" else 0 if current == "<0>" else None
                self.support[current] = 0
                stack.pop()
                continue
            drivers = self.connectivity.drivers.get(current, [])
            if len(drivers) != 1:
                self.values[current] = None
                self.support[current] = 0
                stack.pop()
                continue
            instance, pin = drivers[0]
            cell = self.cells.get(instance.master) if instance is not None else None
            if instance is None or cell is None or cell.kind not in ("logic", "buffer", "inverter") \
                    or pin not in cell.functions:
                key = self.leaf_key(instance, pin, current)
                self.values[current] = None if key is None else self.leaf(key)
                self.support[current] = 0 if key is None else 1 << self.leaf_index[key]
                stack.pop()
                continue
            inputs = {name: self.connectivity.net(instance, name) for name in cell.inputs() if name in instance.pins}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            support = 0
            for input_net in inputs.values():
                support |= self.support[input_net]
            self.support[current] = support
            if any(self.values[input_net] is None for input_net in inputs.values()):
                self.values[current] = None
            else:
                scope = {name: self.values[input_net] for name, input_net in inputs.items()}
                scope["MASK"] = MASK
                self.values[current] = eval(self.function(instance.master, pin), {}, scope)
            stack.pop()
        return self.values[net]


class Layout:
    """The released layout's netlist, with its registers by RTL name."""

    def __init__(self, module, cells, macros, blocks):
        self.module = module
        self.cells = cells
        self.connectivity = Connectivity(module, cells, blocks)
        self.instances = {instance.name: instance for instance in module.instances}
        self.flops = {}
        for instance in module.instances:
            if cells.get(instance.master) and cells[instance.master].kind == "flop":
                key = base_name(instance.name)
                if key in self.flops:
                    raise CheckError(f"layout: two flops named {key}")
                self.flops[key] = instance
        self.macros = macros

    def net(self, instance, pin):
        net = self.connectivity.net(instance, pin)
        if net is None:
            raise CheckError(f"layout: {instance.name}/{pin} is not connected")
        return net


class Patch:
    def __init__(self, args):
        self.prefix = args.prefix
        self.cells = read_liberty(args.liberty)
        self.blocks = read_lef_blocks(args.macro_lef)
        self.macros = set(self.blocks)
        new_module = top_module(read_netlist(args.new), args.top, args.new)
        layout_module = top_module(read_netlist(args.layout), args.top, args.layout)
        self.new = Connectivity(new_module, self.cells, self.blocks)
        self.new_module = new_module
        self.layout = Layout(layout_module, self.cells, self.macros, self.blocks)
        self.positions = read_def_positions(args.layout_def)
        self.scan_master = args.scan_master
        self.inverter = args.inverter
        self.changed_patterns = read_list(args.changed)

        self.new_signatures = Signatures(self.new, self.cells, self.leaf_key)
        self.by_signature = self.layout_signatures() if args.reuse else {}
        self.reused = 0
        self.added = OrderedDict()
        self.net_map = {}
        self.leaves = {}
        self.rewired = []
        self.removed = []
        self.chain = []

    def leaf_key(self, instance, pin, net):
        if instance is None:
            return f"port {net}"
        kind = self.kind(instance)
        if kind == "flop":
            return f"flop {base_name(instance.name)} {pin}"
        if kind == "macro":
            return f"macro {plain(instance.name)} {pin}"
        return None

    def layout_signatures(self):
        """Layout nets by signature, and by the signature's complement."""
        signatures = Signatures(self.layout.connectivity, self.cells, self.leaf_key)
        found = {}
        for net in sorted(self.layout.connectivity.drivers):
            drivers = self.layout.connectivity.drivers[net]
            if len(drivers) != 1 or drivers[0][0] is None:
                continue
            instance = drivers[0][0]
            if self.kind(instance) not in ("logic", "buffer", "inverter", "flop", "macro"):
                continue
            value = signatures.of(net)
            if value is None or value in (0, MASK):
                continue
            found.setdefault((value, signatures.support[net]), []).append((net, plain(instance.name)))
        return found

    def nearest(self, value, owner):
        """The layout net of a signature whose driver is nearest the owner's place."""
        candidates = self.by_signature[value]
        target = self.targets.get(plain(owner))
        if target is None:
            return candidates[0][0]

        def distance(candidate):
            x, y = self.positions.get(candidate[1], (float("inf"), 0))
            return (abs(x - target[0]) + abs(y - target[1]), candidate[0])

        return min(candidates, key=distance)[0]

    # ------------------------------------------------------------------------
    # Registers of the patched netlist
    # ------------------------------------------------------------------------
    def kind(self, instance):
        if instance.master in self.macros:
            return "macro"
        cell = self.cells.get(instance.master)
        return "unknown" if cell is None else cell.kind

    def new_registers(self):
        flops = []
        for instance in self.new_module.instances:
            if self.kind(instance) == "flop" and base_name(instance.name) not in self.layout.flops:
                flops.append(instance)
        return flops

    def changed_registers(self):
        found = []
        for pattern in self.changed_patterns:
            matches = [instance for instance in self.new_module.instances
                       if self.kind(instance) == "flop" and matches_pattern(base_name(instance.name), pattern)]
            if not matches:
                raise CheckError(f"changed register {pattern} matches no flop of the patched netlist")
            for instance in matches:
                if base_name(instance.name) not in self.layout.flops:
                    raise CheckError(f"changed register {instance.name} is not in the layout")
                found.append(instance)
        return found

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------
    def driver(self, net):
        drivers = self.new.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"patched netlist: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def layout_net(self, net, owner):
        """Net of the layout that carries the patched netlist's net."""
        if net in self.net_map:
            return self.net_map[net]
        if net.startswith("<"):
            raise CheckError(f"{owner}: constant {net} in a cone; the ECO adds no tie cells")
        instance, pin = self.driver(net)
        if instance is None:
            result = self.port_net(net, owner)
        else:
            kind = self.kind(instance)
            key = base_name(instance.name)
            if kind == "flop" and key in self.layout.flops:
                result = self.layout.net(self.layout.flops[key], pin)
                value = (self.new_signatures.of(net), self.new_signatures.support.get(net))
                if value in self.by_signature:
                    result = self.nearest(value, owner)
                self.leaves.setdefault(owner, set()).add(key)
            elif kind == "flop" or kind == "clock_gate":
                result = self.prefix + net_word(net)
            elif kind == "macro":
                if instance.name not in self.layout.instances:
                    raise CheckError(f"macro {instance.name} is not in the layout")
                result = self.layout.connectivity.pin_bit_net(self.layout.instances[instance.name], pin)
                if result is None:
                    raise CheckError(f"layout: {instance.name}/{pin} is not connected")
            elif kind in ("logic", "buffer", "inverter"):
                value = self.new_signatures.of(net)
                support = self.new_signatures.support.get(net)
                if value is not None and (value, support) in self.by_signature:
                    result = self.nearest((value, support), owner)
                    self.reused += 1
                elif value is not None and (~value & MASK, support) in self.by_signature:
                    result = self.prefix + net_word(net)
                    self.added[self.prefix + "inv_" + net_word(net)] = {
                        "master": self.inverter, "pins": {"A": self.nearest((~value & MASK, support), owner), "Y": result},
                        "owner": owner, "kind": "logic"}
                    self.reused += 1
                else:
                    result = self.prefix + net_word(net)
                    self.add_logic(instance, owner)
            else:
                raise CheckError(f"{instance.name}: cannot bring a {kind} cell into the layout")
        self.net_map[net] = result
        return result

    def port_net(self, net, owner):
        raise CheckError(f"{owner}: the cone reaches input port {net}; the ECO adds no port loads")

    def add_logic(self, instance, owner):
        name = self.prefix + net_word(instance.name)
        if name in self.added:
            return
        entry = {"master": instance.master, "pins": {}, "owner": owner, "kind": "logic"}
        self.added[name] = entry
        cell = self.cells[instance.master]
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                raise CheckError(f"{instance.name}: bus pin {pin}")
            net = self.new.find(bits[0])
            if cell.pins[pin] == "output":
                entry["pins"][pin] = self.prefix + net_word(net)
            else:
                entry["pins"][pin] = self.layout_net(net, owner)

    # ------------------------------------------------------------------------
    # Anchors: the layout flop whose clock, scan enable and chain a new cell joins
    # ------------------------------------------------------------------------
    def anchor(self, name):
        parts = base_name(name).split(".")
        leaves = self.leaves.get(name, set())

        def score(key):
            common = 0
            for left, right in zip(parts, key.split(".")):
                if left != right:
                    break
                common += 1
            return (common, key in leaves)

        best = max(sorted(self.layout.flops), key=score)
        if score(best)[0] == 0:
            raise CheckError(f"{name}: no layout flop in its hierarchy")
        return self.layout.flops[best]

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    def build(self):
        """Cones first with any copy of a reused net, then with the copy nearest each anchor."""
        self.targets = {}
        self.build_once()
        targets = {}
        for name, entry in self.added.items():
            if "anchor" in entry:
                targets[name] = self.positions.get(plain(entry["anchor"]))
        for name in self.changed_names:
            targets[name] = self.positions.get(name)
        self.targets = {name: place for name, place in targets.items() if place is not None}
        self.added = OrderedDict()
        self.net_map = {}
        self.leaves = {}
        self.rewired = []
        self.removed = []
        self.chain = []
        self.reused = 0
        self.build_once()

    def build_once(self):
        new_flops = self.new_registers()
        changed = self.changed_registers()
        if not new_flops and not changed:
            raise CheckError("the patched netlist has no new or changed register")

        gates = OrderedDict()
        for flop in new_flops:
            clock = self.new.net(flop, "CLK")
            instance, pin = self.driver(clock)
            if instance is None or self.kind(instance) != "clock_gate":
                raise CheckError(f"{flop.name}: its clock comes from no clock gate")
            if instance.name in self.layout.instances:
                raise CheckError(f"{flop.name}: behind a released gate, which the ECO does not handle")
            gates.setdefault(instance.name, instance)

        # Gates first, so that each flop's anchor is its gate's
        for name, gate in gates.items():
            for pin, bits in gate.pins.items():
                net = self.new.find(bits[0])
                if self.cells[gate.master].pins[pin] != "output" and net not in ("clk", "scan_en"):
                    self.layout_net(net, name)
            anchor = self.anchor(name)
            pins = {}
            for pin, bits in gate.pins.items():
                net = self.new.find(bits[0])
                if net == "clk":
                    pins[pin] = self.layout.net(anchor, "CLK")
                elif net == "scan_en":
                    pins[pin] = self.layout.net(anchor, "SE")
                elif self.cells[gate.master].pins[pin] == "output":
                    pins[pin] = self.prefix + net_word(net)
                else:
                    pins[pin] = self.layout_net(net, name)
            self.added[plain(name)] = {"master": gate.master, "pins": pins, "owner": name, "kind": "clock_gate",
                                "anchor": anchor.name}

        by_anchor = OrderedDict()
        for flop in sorted(new_flops, key=lambda item: item.name):
            pins = {}
            for pin, bits in flop.pins.items():
                net = self.new.find(bits[0])
                if pin == "CLK":
                    pins[pin] = self.prefix + net_word(net)
                elif self.cells[flop.master].pins[pin] == "output":
                    pins[pin] = self.prefix + net_word(net)
                else:
                    pins[pin] = self.layout_net(net, flop.name)
            master = self.scan_twin(flop.master)
            gate_name = self.driver(self.new.net(flop, "CLK"))[0].name
            anchor = self.layout.instances[self.added[plain(gate_name)]["anchor"]]
            pins["SE"] = self.layout.net(anchor, "SE")
            self.added[plain(flop.name)] = {"master": master, "pins": pins, "owner": flop.name, "kind": "flop",
                                     "anchor": anchor.name}
            by_anchor.setdefault(anchor.name, []).append(plain(flop.name))

        # Each anchor's new flops shift ahead of it in its chain
        for anchor_name, names in by_anchor.items():
            anchor = self.layout.instances[anchor_name]
            previous = self.layout.net(anchor, "SI")
            for name in names:
                self.added[name]["pins"]["SI"] = previous
                previous = self.added[name]["pins"]["QN"]
            self.rewired.append((anchor_name, "SI", previous))
            self.chain.append((anchor_name, names))

        self.changed_names = [plain(self.layout.flops[base_name(flop.name)].name) for flop in changed]
        for flop in changed:
            layout_flop = self.layout.flops[base_name(flop.name)]
            for pin, bits in flop.pins.items():
                if pin == "CLK" or self.cells[flop.master].pins[pin] == "output":
                    continue
                target = self.layout_net(self.new.find(bits[0]), plain(layout_flop.name))
                if target != self.layout.net(layout_flop, pin):
                    self.rewired.append((layout_flop.name, pin, target))

        self.remove_dead()

    def scan_twin(self, master):
        match = re.fullmatch(r"DFFHQN(x\d+)(_ASAP7_75t_[A-Z]+)", master)
        if not match:
            raise CheckError(f"no scan twin for {master}")
        return self.scan_master.format(size=match.group(1), suffix=match.group(2))

    def remove_dead(self):
        """Logic of the layout that only the rewired pins read."""
        connectivity = self.layout.connectivity
        cut = {(instance, pin) for instance, pin, _ in self.rewired}
        loads = {net: [(instance.name, pin) for instance, pin in pins if (instance.name, pin) not in cut]
                 for net, pins in connectivity.loads.items()}
        for entry in self.added.values():
            for pin, net in entry["pins"].items():
                if self.cells[entry["master"]].pins.get(pin) == "input":
                    loads.setdefault(net, []).append(("added", pin))
        ports = set(self.layout.module.port_bits("output"))
        pending = []
        for instance_name, pin, _ in self.rewired:
            pending.append(self.layout.net(self.layout.instances[instance_name], pin))
        removed = set()
        while pending:
            net = pending.pop()
            if loads.get(net) or net in ports:
                continue
            for instance, pin in connectivity.drivers.get(net, []):
                if instance is None or instance.name in removed:
                    continue
                if self.kind(instance) not in ("logic", "buffer", "inverter"):
                    continue
                outputs = [self.layout.net(instance, output) for output in self.cells[instance.master].outputs()
                           if output in instance.pins]
                if any(loads.get(output) or output in ports for output in outputs):
                    continue
                removed.add(instance.name)
                self.removed.append(instance.name)
                for input_pin in self.cells[instance.master].inputs():
                    if input_pin not in instance.pins:
                        continue
                    input_net = self.layout.net(instance, input_pin)
                    loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != instance.name]
                    pending.append(input_net)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    def write_tcl(self, path):
        lines = ["# Generated by scripts/eco_patch.py; do not edit",
                 "set eco_block [ord::get_db_block]",
                 "set eco_db [ord::get_db]",
                 "proc eco_net {name} {",
                 "  set net [$::eco_block findNet $name]",
                 "  if {$net eq \"NULL\"} {",
                 "    set net [odb::dbNet_create $::eco_block $name]",
                 "  }",
                 "  return $net",
                 "}",
                 "proc eco_inst {name} {",
                 "  set inst [$::eco_block findInst $name]",
                 "  if {$inst eq \"NULL\"} {",
                 "    error \"ECO: no instance $name\"",
                 "  }",
                 "  return $inst",
                 "}",
                 "set eco_added {}",
                 "set eco_anchors {}",
                 "set eco_removed {}",
                 "set eco_rewired {}",
                 ""]
        lines.append("# Removed: logic that only the changed registers read")
        for name in self.removed:
            lines.append(f"lappend eco_removed {tcl_word(odb_name(name))}")
            lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(odb_name(name))}]")
        lines.append("")
        lines.append("# Added: cones of the new and changed registers")
        for name, entry in self.added.items():
            master = entry["master"]
            lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {tcl_word(odb_name(name))}]")
            lines.append("lappend eco_added $inst")
            if "anchor" in entry:
                lines.append(f"lappend eco_anchors [list $inst [eco_inst {tcl_word(odb_name(entry['anchor']))}]]")
            for pin, net in sorted(entry["pins"].items()):
                lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl_word(net)}]")
        lines.append("")
        lines.append("# Rewired: changed registers' inputs and the chain ahead of each anchor")
        for instance, pin, net in self.rewired:
            lines.append(f"set term [[eco_inst {tcl_word(odb_name(instance))}] findITerm {pin}]")
            lines.append("$term disconnect")
            lines.append(f"$term connect [eco_net {tcl_word(net)}]")
            lines.append("lappend eco_rewired $term")
        lines.append("")
        lines.append("# Nets left without pins")
        lines.append("foreach net [$eco_block getNets] {")
        lines.append("  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
        lines.append("    odb::dbNet_destroy $net")
        lines.append("  }")
        lines.append("}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def report(self):
        kinds = {}
        for entry in self.added.values():
            kinds.setdefault(entry["master"], 0)
            kinds[entry["master"]] += 1
        print("Added cells by master:")
        for master, count in sorted(kinds.items()):
            print(f"  {master:28s} {count}")
        removed_kinds = {}
        for name in self.removed:
            master = self.layout.instances[name].master
            removed_kinds[master] = removed_kinds.get(master, 0) + 1
        print("Removed cells by master:")
        for master, count in sorted(removed_kinds.items()):
            print(f"  {master:28s} {count}")
        print("Scan chain insertions:")
        for anchor, names in self.chain:
            print(f"  ahead of {anchor}: {', '.join(names)}")
        figure("eco_cells_added", len(self.added))
        figure("eco_cells_removed", len(self.removed))
        figure("eco_flops_added", sum(1 for entry in self.added.values() if entry["kind"] == "flop"))
        figure("eco_pins_rewired", len(self.rewired))
        figure("eco_nets_reused", self.reused)


def matches_pattern(name, pattern):
    """A name against a pattern whose only wildcard is '*'."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the released layout, for its cells' places")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of every macro of the level")
    parser.add_argument("--changed", required=True, help="released registers whose next state the ECO changes")
    parser.add_argument("--prefix", required=True, help="prefix of the names of added cells and nets")
    parser.add_argument("--scan-master", default="SDFH{size}{suffix}")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--no-reuse", dest="reuse", action="store_false",
                        help="copy whole cones, reusing no layout net of the same function")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    args = parser.parse_args()

    patch = Patch(args)
    patch.build()
    patch.write_tcl(args.tcl)
    patch.report()
    return 0


if __name__ == "__main__":
    run_main(main)
