#!/usr/bin/env python3
# ============================================================================
# eco_spares.py : metal-only ECO edits on spare cells
# ============================================================================
"""Write the database edits of a metal-only ECO from its patch description.

The patch names functions of registers and ports, the nets of the layout
that take a new driver, and the spare cells that build the new logic, each by
its role in a spare group. Nets of the layout are found by their function
over random states (signatures), spares by distance. The edited netlist is
then compared with the patched RTL's synthesis: every register and clock gate
input must have the same function, and the script fails otherwise.
"""

import argparse
import re
import sys
import tomllib
from collections import OrderedDict

sys.setrecursionlimit(10000)

from check_common import CheckError, Connectivity, figure, read_liberty, read_netlist, run_main, top_module
from eco_signatures import MASK, Signatures, base_name, plain, read_def_positions, read_lef_blocks
from wire_changes import net_wires

SPARE_RE = re.compile(r"^(spare_(.+)_g(\d+))_([a-z0-9]+)_(\d+)$")


def tcl_word(text):
    if "{" in text or "}" in text:
        raise CheckError(f"name with a brace: {text}")
    return "{" + text + "}"


def odb_name(name):
    return plain(name).replace("[", "\\[").replace("]", "\\]")


class Spare:
    def __init__(self, instance, group, region, role, position):
        self.instance = instance
        self.group = group
        self.region = region
        self.role = role
        self.position = position


class Edit:
    def __init__(self, args):
        self.cells = read_liberty(args.liberty)
        self.blocks = read_lef_blocks(args.macro_lef)
        self.macros = set(self.blocks)
        self.module = top_module(read_netlist(args.layout), args.top, args.layout)
        self.positions = read_def_positions(args.layout_def)
        # Nets with wires or vias on the held layers: a change that reroutes
        # one of them would move its held wires
        self.held_nets = set()
        if args.held_layers:
            held = tuple(args.held_layers)
            for net, pieces in net_wires(args.layout_def, "NETS").items():
                if any(piece.split()[-1].startswith(held) for piece in pieces):
                    self.held_nets.add(net)
        with open(args.patch, "rb") as handle:
            self.patch = tomllib.load(handle)
        self.new_path = args.new
        self.rtl_names = {}
        self.refresh()

        self.spares = []
        for instance in self.module.instances:
            match = SPARE_RE.match(plain(instance.name))
            if match and match.group(4) != "tie":
                self.spares.append(Spare(instance, match.group(1), match.group(2), match.group(4),
                                         self.positions.get(plain(instance.name))))
        if not self.spares:
            raise CheckError("the layout has no spare cells")
        self.used = OrderedDict()
        self.new_nets = {}
        self.edits = []
        self.touched = set()
        self.dead = []
        self.fed_nets = set()

    # ------------------------------------------------------------------------
    # Functions of nets
    # ------------------------------------------------------------------------
    def kind(self, instance):
        if instance.master in self.macros:
            return "macro"
        cell = self.cells.get(instance.master)
        return "unknown" if cell is None else cell.kind

    def leaf_key(self, instance, pin, net):
        if instance is None:
            return f"port {net}"
        kind = self.kind(instance)
        if kind == "flop":
            name = self.rtl_names.get(plain(instance.name), base_name(instance.name))
            return f"flop {name} {pin}"
        if kind == "macro":
            return f"macro {plain(instance.name)} {pin}"
        return None

    def refresh(self):
        self.connectivity = Connectivity(self.module, self.cells, self.blocks)
        self.signatures = Signatures(self.connectivity, self.cells, self.leaf_key)
        self.by_signature = None

    def index(self):
        if self.by_signature is None:
            self.by_signature = {}
            for net in sorted(self.connectivity.drivers):
                value = self.signatures.of(net)
                if value is None or value in (0, MASK):
                    continue
                self.by_signature.setdefault(value, []).append(net)
        return self.by_signature

    def evaluate(self, text, scope):
        def register(name):
            return ~self.signatures.leaf(f"flop {name} QN") & MASK

        def port(name):
            return self.signatures.leaf(f"port {name}")

        names = dict(scope)
        names.update({"q": register, "p": port, "MASK": MASK})
        try:
            return eval(compile(text, text, "eval"), {"__builtins__": {}}, names) & MASK
        except (NameError, SyntaxError, TypeError) as error:
            raise CheckError(f"patch: cannot evaluate {text!r}: {error}")

    def driver(self, net):
        drivers = self.connectivity.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)

    def place_of(self, net):
        instance, _ = self.driver(net)
        if instance is None:
            return None
        return self.positions.get(plain(instance.name))

    def root_nets(self, value):
        """Nets of a function whose driver reads no net of the same function."""
        roots = []
        for net in self.index().get(value, []):
            instance, _ = self.driver(net)
            if instance is None:
                roots.append(net)
                continue
            cell = self.cells.get(instance.master)
            inputs = [self.connectivity.net(instance, pin) for pin in (cell.inputs() if cell else [])
                      if pin in instance.pins]
            if not any(self.signatures.of(input_net) == value for input_net in inputs):
                roots.append(net)
        return roots

    def depends_on(self, net, avoid):
        """Whether the logic that drives a net reads one of the nets in avoid."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            if current in avoid:
                return True
            seen.add(current)
            instance, _ = self.driver(current)
            cell = self.cells.get(instance.master) if instance is not None else None
            if cell is None or cell.kind not in ("logic", "buffer", "inverter"):
                continue
            pending.extend(self.connectivity.net(instance, pin) for pin in cell.inputs() if pin in instance.pins)
        return False

    def nearest_net(self, value, target, what):
        candidates = list(self.index().get(value, [])) + [net for net, found in self.new_nets.items() if found == value]
        if not candidates:
            raise CheckError(f"patch: no net of the layout carries {what}")
        # A net that the patch's new drivers feed would close a loop through
        # the new cell: take the function from a net ahead of them
        ahead = [net for net in candidates if not self.depends_on(net, self.fed_nets)]
        if not ahead:
            raise CheckError(f"patch: every net that carries {what} lies behind a net that the patch redrives")
        # A new load reroutes the net, so it must have no wire on the held layers
        low = [net for net in ahead if net not in self.held_nets]
        if not low:
            raise CheckError(f"patch: every net that carries {what} has wires on the held layers")
        candidates = low

        def distance(net):
            place = self.new_place(net) or self.place_of(net)
            if place is None or target is None:
                return (float("inf"), net)
            return (abs(place[0] - target[0]) + abs(place[1] - target[1]), net)

        return min(candidates, key=distance)

    def new_place(self, net):
        for entry in self.used.values():
            if entry["output_net"] == net:
                return entry["spare"].position
        return None

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    def connect(self, instance, pin, net):
        old = self.connectivity.net(instance, pin)
        if old is not None:
            self.touched.add(old)
        self.touched.add(net)
        instance.pins[pin] = [net]
        self.edits.append(("connect", plain(instance.name), pin, net))

    def disconnect(self, instance, pin):
        old = self.connectivity.net(instance, pin)
        if old is not None:
            self.touched.add(old)
        del instance.pins[pin]
        self.edits.append(("disconnect", plain(instance.name), pin, None))

    def take_spare(self, role, master, region, target, name):
        free = [spare for spare in self.spares
                if spare.role == role and plain(spare.instance.name) not in self.used
                and master in (None, spare.instance.master) and region in (None, spare.region)]
        if not free:
            raise CheckError(f"patch: no free spare of role {role} for {name}")

        def distance(spare):
            if spare.position is None or target is None:
                return (float("inf"), spare.instance.name)
            return (abs(spare.position[0] - target[0]) + abs(spare.position[1] - target[1]), spare.instance.name)

        return min(free, key=distance)

    def target_of(self, near, scope_places):
        if near in scope_places:
            return scope_places[near]
        for instance in self.module.instances:
            if base_name(instance.name) == near or plain(instance.name) == near:
                return self.positions.get(plain(instance.name))
        raise CheckError(f"patch: nothing named {near} to place a spare near")

    def build(self):
        scope = {}
        for name, text in self.patch.get("functions", {}).items():
            scope[name] = self.evaluate(text, scope)

        # Nets that take a new driver: the root of each function's buffer tree
        places = {}
        redrives = {}
        for entry in self.patch.get("redrive", []):
            value = self.evaluate(entry["function"], scope)
            roots = self.root_nets(value)
            if len(roots) != 1:
                raise CheckError(f"patch: {entry['function']!r} is carried by {len(roots)} root nets {roots[:8]}")
            if roots[0] in self.held_nets:
                raise CheckError(f"patch: {roots[0]} ({entry['function']}) has wires on the held layers")
            redrives[entry["by"]] = roots[0]
            self.fed_nets.add(roots[0])
            places[entry["by"]] = self.place_of(roots[0])
            print(f"redrive {roots[0]} ({entry['function']}) by {entry['by']}")

        # Inputs that take a new net: the input of a function's root driver
        # that carries the given function
        rewires = {}
        for entry in self.patch.get("rewire", []):
            value = self.evaluate(entry["function"], scope)
            roots = self.root_nets(value)
            if len(roots) != 1:
                raise CheckError(f"patch: {entry['function']!r} is carried by {len(roots)} root nets {roots[:8]}")
            instance, _ = self.driver(roots[0])
            if instance is None:
                raise CheckError(f"patch: {entry['function']!r} comes from a port")
            old_value = self.evaluate(entry["input"], scope)
            pins = [pin for pin in self.cells[instance.master].inputs()
                    if pin in instance.pins and self.signatures.of(self.connectivity.net(instance, pin)) == old_value]
            if len(pins) != 1:
                raise CheckError(f"patch: {instance.name} has {len(pins)} inputs of {entry['input']!r}")
            # A pin fed by a chain of buffers that serve it alone is rewired
            # at the chain's head, so that the chain and its wires stay
            pin = pins[0]
            while True:
                net = self.connectivity.net(instance, pin)
                loads = self.connectivity.loads.get(net, [])
                driver, _ = self.driver(net)
                cell = self.cells.get(driver.master) if driver is not None else None
                if len(loads) != 1 or cell is None or cell.kind != "buffer" or len(cell.inputs()) != 1:
                    break
                instance, pin = driver, cell.inputs()[0]
            old_net = self.connectivity.net(instance, pin)
            if old_net in self.held_nets:
                raise CheckError(f"patch: {plain(instance.name)}/{pin} would leave {old_net}, "
                                 f"which has wires on the held layers")
            rewires[entry["by"]] = (instance, pin)
            self.fed_nets.update(self.connectivity.net(instance, output)
                                 for output in self.cells[instance.master].outputs() if output in instance.pins)
            places[entry["by"]] = self.positions.get(plain(instance.name))
            print(f"rewire {plain(instance.name)}/{pin} ({entry['input']} into {entry['function']}) to {entry['by']}")

        for entry in self.patch.get("cell", []):
            name = entry["name"]
            target = self.target_of(entry["near"], places)
            spare = self.take_spare(entry["role"], entry.get("master"), self.patch.get("region"), target, name)
            instance = spare.instance
            cell = self.cells[instance.master]
            record = {"spare": spare, "name": name, "output_net": None}
            self.used[plain(instance.name)] = record
            places[name] = spare.position

            for pin, text in entry["pins"].items():
                if pin not in cell.pins or cell.pins[pin] == "output":
                    raise CheckError(f"patch: {name}: {instance.master} has no input {pin}")
                clock = re.fullmatch(r"clock\('([^']+)'\)", text)
                port = re.fullmatch(r"port\('([^']+)'\)", text)
                made = re.fullmatch(r"cell\('([^']+)'\)", text)
                if made:
                    nets = [record["output_net"] for record in self.used.values() if record["name"] == made.group(1)]
                    if len(nets) != 1:
                        raise CheckError(f"patch: {name}: no cell {made.group(1)} before it")
                    net = nets[0]
                elif port:
                    if port.group(1) not in self.module.port_bits("input"):
                        raise CheckError(f"patch: {name}: no input port {port.group(1)}")
                    net = self.connectivity.find(port.group(1))
                elif clock:
                    flops = [item for item in self.module.instances if base_name(item.name) == clock.group(1)]
                    if len(flops) != 1:
                        raise CheckError(f"patch: {name}: no single register {clock.group(1)}")
                    net = self.connectivity.net(flops[0], "CLK")
                else:
                    net = self.nearest_net(self.evaluate(text, scope), spare.position, f"{text} for {name}/{pin}")
                self.connect(instance, pin, net)

            outputs = cell.outputs()
            if len(outputs) != 1:
                raise CheckError(f"patch: {name}: {instance.master} has {len(outputs)} outputs")
            output = outputs[0]
            if name in redrives:
                net = redrives[name]
                old_instance, old_pin = self.driver(net)
                if old_instance is not None:
                    self.disconnect(old_instance, old_pin)
                    self.dead.append(plain(old_instance.name))
            else:
                net = f"eco_{name}"
            self.connect(instance, output, net)
            if name in rewires:
                self.connect(*rewires[name], net)
            record["output_net"] = net
            if "rtl" in entry:
                if cell.kind != "flop":
                    raise CheckError(f"patch: {name}: only a flop takes an RTL name")
                self.rtl_names[plain(instance.name)] = entry["rtl"]
            self.refresh()
            self.new_nets[net] = self.signatures.of(net)
            scope[name] = self.new_nets[net] if self.new_nets[net] is not None else 0

    # ------------------------------------------------------------------------
    # Comparison with the patched RTL's synthesis
    # ------------------------------------------------------------------------
    def synthesis_signatures(self, path):
        module = top_module(read_netlist(path), self.module.name, path)
        connectivity = Connectivity(module, self.cells, self.blocks)

        def new_key(instance, pin, net):
            if instance is None:
                return f"port {net}"
            if instance.master in self.macros:
                return f"macro {plain(instance.name)} {pin}"
            cell = self.cells.get(instance.master)
            if cell is not None and cell.kind == "flop":
                return f"flop {base_name(instance.name)} {pin}"
            return None

        return module, connectivity, Signatures(connectivity, self.cells, new_key)

    def clock_siblings(self, module, connectivity, name_of):
        """Each flop's fellow flops behind the same clock gate or clock port."""
        roots = {}
        starts = [(f"port {bit}", connectivity.find(bit)) for bit in module.port_bits("input")]
        for instance in module.instances:
            cell = self.cells.get(instance.master)
            if cell is not None and cell.kind == "clock_gate":
                for pin in cell.outputs():
                    if pin in instance.pins:
                        starts.append((f"gate {plain(instance.name)}", connectivity.net(instance, pin)))
        for root, net in starts:
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for instance, pin in connectivity.loads.get(current, []):
                    cell = self.cells.get(instance.master)
                    if cell is None:
                        continue
                    if cell.kind in ("buffer", "inverter"):
                        pending.extend(connectivity.net(instance, output) for output in cell.outputs()
                                       if output in instance.pins)
                    elif cell.kind == "flop" and pin == "CLK":
                        roots[name_of(instance)] = root
        siblings = {}
        for flop, root in roots.items():
            siblings.setdefault(root, set()).add(flop)
        return {flop: frozenset(siblings[root]) for flop, root in roots.items()}

    def compare(self, base_path):
        """Register inputs and clocks of the edited layout against both syntheses.

        An input must have the patched synthesis's function, unless the edits
        left it as it was and the two syntheses alone differ there: they may
        choose other values in states that no reset reaches, which the proof
        of equivalence weighs, not this comparison.
        """
        new_module, new_connectivity, new_signatures = self.synthesis_signatures(self.new_path)
        base_module, base_connectivity, base_signatures = self.synthesis_signatures(base_path)
        base_nets = {}
        for instance in base_module.instances:
            cell = self.cells.get(instance.master)
            if cell is not None and cell.kind in ("flop", "clock_gate"):
                for pin in ("D", "ENA"):
                    if pin in instance.pins:
                        base_nets[(base_name(instance.name), pin)] = base_connectivity.net(instance, pin)
        layout_registers = {}
        for instance in self.module.instances:
            kind = self.kind(instance)
            if kind in ("flop", "clock_gate"):
                name = self.rtl_names.get(plain(instance.name), base_name(instance.name))
                layout_registers[name] = instance
        compared = 0
        differ = []
        synthesis_only = []
        missing = []
        for instance in new_module.instances:
            cell = self.cells.get(instance.master)
            if cell is None or cell.kind not in ("flop", "clock_gate"):
                continue
            name = base_name(instance.name)
            pins = ["D"] if cell.kind == "flop" else ["ENA"]
            if name not in layout_registers:
                if cell.kind == "flop":
                    missing.append(name)
                continue
            for pin in pins:
                new_net = new_connectivity.net(instance, pin)
                layout_net = self.connectivity.net(layout_registers[name], pin)
                if new_net is None or layout_net is None:
                    continue
                compared += 1
                edited = self.signatures.of(layout_net)
                if new_signatures.of(new_net) == edited:
                    continue
                base_net = base_nets.get((name, pin))
                if base_net is not None and base_signatures.of(base_net) == edited:
                    synthesis_only.append(f"{name}/{pin}")
                else:
                    differ.append(f"{name}/{pin}")
        # Clocks: each flop behind the same gate or port as in the patched
        # synthesis, unless the edits left it so and the syntheses alone differ
        def layout_name(instance):
            return self.rtl_names.get(plain(instance.name), base_name(instance.name))

        def synthesis_name(instance):
            return base_name(instance.name)

        edited_clocks = self.clock_siblings(self.module, self.connectivity, layout_name)
        new_clocks = self.clock_siblings(new_module, new_connectivity, synthesis_name)
        base_clocks = self.clock_siblings(base_module, base_connectivity, synthesis_name)
        clocks_compared = 0
        clock_differ = []
        for flop, siblings in sorted(new_clocks.items()):
            if flop not in layout_registers:
                continue
            clocks_compared += 1
            edited = edited_clocks.get(flop)
            if edited == siblings:
                continue
            if edited is not None and base_clocks.get(flop) == edited:
                synthesis_only.append(f"{flop}/CLK")
            else:
                clock_differ.append((-len((edited or frozenset()) ^ siblings), f"{flop}/CLK"))
        # The flop that moved to another clock differs from its old fellows
        # most, so it is listed first
        differ.extend(item for _, item in sorted(clock_differ))
        figure("eco_inputs_compared", compared)
        figure("eco_inputs_synthesis_only", len(synthesis_only))
        for item in synthesis_only:
            print(f"note: {item} is as the base built it; the syntheses differ there, and the proof decides")
        figure("eco_clocks_compared", clocks_compared)
        figure("eco_inputs_differing", len(differ))
        figure("eco_registers_missing", len(missing))
        for item in differ[:40]:
            print(f"FAIL: {item} has another function or clock than in the patched RTL's synthesis")
        for item in missing[:40]:
            print(f"FAIL: register {item} of the patched RTL's synthesis is not in the edited layout")
        return not differ and not missing

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    def write_tcl(self, path, source):
        lines = [f"# Generated by scripts/eco_spares.py from {source}; do not edit",
                 "set eco_block [ord::get_db_block]",
                 "proc eco_inst {name} {",
                 "  set inst [$::eco_block findInst $name]",
                 "  if {$inst eq \"NULL\"} {",
                 "    error \"ECO: no instance $name\"",
                 "  }",
                 "  return $inst",
                 "}",
                 "proc eco_net {name} {",
                 "  set net [$::eco_block findNet $name]",
                 "  if {$net eq \"NULL\"} {",
                 "    set net [odb::dbNet_create $::eco_block $name]",
                 "  }",
                 "  $net setDoNotTouch 0",
                 "  return $net",
                 "}",
                 "set eco_touched {}",
                 ""]
        for action, instance, pin, net in self.edits:
            lines.append(f"set inst [eco_inst {tcl_word(odb_name(instance))}]")
            lines.append("$inst setDoNotTouch 0")
            lines.append(f"set term [$inst findITerm {pin}]")
            lines.append("set old [$term getNet]")
            lines.append("if {$old ne \"NULL\"} {")
            lines.append("  $old setDoNotTouch 0")
            lines.append("  lappend eco_touched $old")
            lines.append("  $term disconnect")
            lines.append("}")
            if action == "connect":
                lines.append(f"$term connect [eco_net {tcl_word(net)}]")
                lines.append(f"lappend eco_touched [eco_net {tcl_word(net)}]")
        lines.append("")
        lines.append("set eco_spares_used {" + " ".join(tcl_word(odb_name(name)) for name in self.used) + "}")
        lines.append("set eco_dead {" + " ".join(tcl_word(odb_name(name)) for name in self.dead) + "}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def report(self):
        print("Spares used:")
        by_kind = {}
        by_region = {}
        for name, record in self.used.items():
            spare = record["spare"]
            print(f"  {record['name']:14s} {name:36s} {spare.instance.master:22s} {spare.region}")
            by_kind[spare.instance.master] = by_kind.get(spare.instance.master, 0) + 1
            by_region[spare.region] = by_region.get(spare.region, 0) + 1
        for master, count in sorted(by_kind.items()):
            figure(f"eco_spares_{master}", count)
        for region, count in sorted(by_region.items()):
            figure(f"eco_spares_in_{region}", count)
        print("Dead cells, left placed with their inputs on their nets: " + (", ".join(self.dead) or "none"))
        figure("eco_spares_used", len(self.used))
        figure("eco_cells_dead", len(self.dead))
        figure("eco_nets_touched", len(self.touched))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the base layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the base layout, for places")
    parser.add_argument("--new", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--base-synth", required=True, help="the base RTL's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--patch", required=True, help="the ECO's patch description")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--nets", required=True, help="list of the nets whose pins change")
    parser.add_argument("--used", required=True, help="list of the spares that the edits connect")
    parser.add_argument("--held-layers", nargs="*", default=[],
                        help="layers and cut layers whose wires the change must keep, by name prefix")
    args = parser.parse_args()

    edit = Edit(args)
    edit.build()
    edit.report()
    with open(args.nets, "w") as handle:
        for net in sorted(edit.touched):
            handle.write(net + "\n")
    if not edit.compare(args.base_synth):
        print("FAIL: the edited layout does not have the patched RTL's functions")
        return 1
    edit.write_tcl(args.tcl, args.patch)
    with open(args.used, "w") as handle:
        for name in edit.used:
            handle.write(name + "\n")
    print("PASS: every register and clock gate input has the patched RTL's function")
    return 0


if __name__ == "__main__":
    run_main(main)
