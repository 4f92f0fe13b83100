#!/usr/bin/env python3
# ============================================================================
# check_view_pins.py : Liberty, LEF and netlist pins of a view
# ============================================================================

import argparse
import os
import re

from check_common import CheckError, figure, read_netlist, read_text, run_main, top_module

SIGNAL_USES  = ("SIGNAL", "CLOCK", "ANALOG")
SUPPLY_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
SHOWN        = 12


# ============================================================================
# Liberty
# ============================================================================
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN_RE = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.X | re.S)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN_RE.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class LibertyParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def library(self):
        kind, name, line = self.take()
        if name != "library":
            raise CheckError(f"{self.path}:{line}: expected 'library', found '{name}'")
        group = self.group_rest(name, line)
        if self.peek()[0] != "end":
            raise CheckError(f"{self.path}:{self.peek()[2]}: text after the library group")
        return group

    # NAME ( ARGS ) { ... }, NAME ( ARGS ) ; and NAME : VALUE ;
    def statements(self, group):
        while self.peek()[1] != "}":
            kind, name, line = self.take()
            if kind != "word":
                raise CheckError(f"{self.path}:{line}: expected an attribute or group, found '{name}'")
            if self.peek()[1] == ":":
                self.take(":")
                values = []
                while self.peek()[1] != ";":
                    token = self.take()
                    if token[1] in "{}(":
                        raise CheckError(f"{self.path}:{token[2]}: unterminated attribute {name}")
                    values.append(token[1].strip('"'))
                self.take(";")
                group.attributes[name] = " ".join(values)
            elif self.peek()[1] == "(":
                child = self.group_rest(name, line)
                if child is not None:
                    group.groups.append(child)
            else:
                raise CheckError(f"{self.path}:{line}: cannot read '{name} {self.peek()[1]}'")
        self.take("}")

    def group_rest(self, name, line):
        self.take("(")
        args = []
        while self.peek()[1] != ")":
            token = self.take()
            if token[1] in "{};:":
                raise CheckError(f"{self.path}:{token[2]}: unterminated arguments of {name}")
            if token[1] != ",":
                args.append(token[1].strip('"'))
        self.take(")")
        if self.peek()[1] == "{":
            self.take("{")
            group = Group(name, args, line)
            self.statements(group)
            return group
        # A complex attribute, such as values (...) or index_1 (...)
        if self.peek()[1] == ";":
            self.take(";")
        return None


def expand_name(name, path):
    """Bits of a pin name: a single name, NAME[i] or NAME[i:j]."""
    match = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if first >= last else 1
        return [f"{base}[{index}]" for index in range(first, last + step, step)]
    if re.fullmatch(r"[\w$]+(\[\d+\])?", name):
        return [name]
    raise CheckError(f"{path}: cannot read pin name '{name}'")


def bus_bits(bus, types, path):
    type_name = bus.attributes.get("bus_type")
    if type_name not in types:
        raise CheckError(f"{path}:{bus.line}: bus {bus.args} has no known bus_type ({type_name})")
    bus_type = types[type_name]
    try:
        first = int(bus_type.attributes["bit_from"])
        last = int(bus_type.attributes["bit_to"])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: type {type_name} lacks bit_from or bit_to")
    step = -1 if first >= last else 1
    return [f"{bus.args[0]}[{index}]" for index in range(first, last + step, step)]


def read_liberty_view(path, cell_name):
    """Signal pins by bit with their direction, and supply pins with their type."""
    library = LibertyParser(liberty_tokens(read_text(path), path), path).library()
    types = {group.args[0]: group for group in library.children("type") if group.args}
    cells = [group for group in library.children("cell") if group.args == [cell_name]]
    if len(cells) != 1:
        names = [" ".join(group.args) for group in library.children("cell")]
        raise CheckError(f"{path}: expected one cell {cell_name}, found {names}")
    cell = cells[0]
    if cell.children("bundle"):
        raise CheckError(f"{path}: bundles are not read")

    pins = {}

    def add(bit, direction, line):
        if direction not in ("input", "output", "inout", "internal"):
            raise CheckError(f"{path}:{line}: pin {bit} has direction '{direction}'")
        if direction != "internal":
            pins[bit] = direction

    for group in cell.children("pin"):
        direction = group.attributes.get("direction")
        if direction is None:
            raise CheckError(f"{path}:{group.line}: pin {group.args} has no direction")
        for name in group.args:
            for bit in expand_name(name, path):
                add(bit, direction, group.line)
    for bus in cell.children("bus"):
        if len(bus.args) != 1:
            raise CheckError(f"{path}:{bus.line}: bus group with {len(bus.args)} names")
        bits = bus_bits(bus, types, path)
        direction = bus.attributes.get("direction")
        own = {}
        for group in bus.children("pin"):
            for name in group.args:
                for bit in expand_name(name, path):
                    if bit not in bits:
                        raise CheckError(f"{path}:{group.line}: pin {bit} lies outside bus {bus.args[0]}")
                    own[bit] = group.attributes.get("direction", direction)
        for bit in bits:
            found = own.get(bit, direction)
            if found is None:
                raise CheckError(f"{path}:{bus.line}: bit {bit} of bus {bus.args[0]} has no direction")
            add(bit, found, bus.line)

    supplies = {}
    for group in cell.children("pg_pin"):
        for name in group.args:
            supplies[name] = group.attributes.get("pg_type", "")
    return pins, supplies


# ============================================================================
# LEF
# ============================================================================
# Statements that may stand in a macro, a pin and a port or obstruction
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY",
               "DENSITY", "FIXEDMASK"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
             "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
             "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
SHAPE_WORDS = {"CLASS", "LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "DESIGNRULEWIDTH", "SPACING"}


class LefParser:
    def __init__(self, text, path):
        text = re.sub(r"#[^\n]*", "", text)
        self.tokens = text.split()
        self.path = path
        self.index = 0

    def take(self):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.take()
            if token == ";":
                return words
            if token.endswith(";"):
                words.append(token[:-1])
                return words
            words.append(token)

    def shapes(self, owner):
        while True:
            token = self.take()
            if token == "END":
                return
            if token not in SHAPE_WORDS:
                raise CheckError(f"{self.path}: cannot read '{token}' in {owner}")
            self.statement(token)

    def macro(self, name):
        while self.index < len(self.tokens):
            if self.tokens[self.index] == "MACRO" and self.tokens[self.index + 1] == name:
                self.index += 2
                return self.macro_body(name)
            self.index += 1
        raise CheckError(f"{self.path}: no MACRO {name}")

    def macro_body(self, name):
        pins = {}
        while True:
            token = self.take()
            if token == "END":
                if self.take() != name:
                    raise CheckError(f"{self.path}: MACRO {name} ends with another name")
                return pins
            if token == "PIN":
                pin = self.take()
                pins[pin] = self.pin_body(pin)
            elif token == "OBS":
                self.shapes(f"the obstructions of {name}")
            elif token in MACRO_WORDS:
                self.statement(token)
            else:
                raise CheckError(f"{self.path}: cannot read '{token}' in MACRO {name}")

    def pin_body(self, pin):
        found = {}
        while True:
            token = self.take()
            if token == "END":
                if self.take() != pin:
                    raise CheckError(f"{self.path}: PIN {pin} ends with another name")
                return found
            if token == "PORT":
                self.shapes(f"PIN {pin}")
            elif token in PIN_WORDS:
                words = self.statement(token)
                if token in ("DIRECTION", "USE"):
                    if len(words) < 2:
                        raise CheckError(f"{self.path}: PIN {pin} has an empty {token}")
                    found[token] = words[1].upper()
            else:
                raise CheckError(f"{self.path}: cannot read '{token}' in PIN {pin}")


def read_lef_view(path, macro_name):
    pins = {}
    supplies = {}
    for name, found in LefParser(read_text(path), path).macro(macro_name).items():
        use = found.get("USE", "SIGNAL")
        if use in SUPPLY_TYPES:
            supplies[name] = SUPPLY_TYPES[use]
        elif use in SIGNAL_USES:
            if "DIRECTION" not in found:
                raise CheckError(f"{path}: PIN {name} has no DIRECTION")
            pins[name] = found["DIRECTION"].lower()
        else:
            raise CheckError(f"{path}: PIN {name} has USE {use}")
    return pins, supplies


# ============================================================================
# Netlist
# ============================================================================
def read_netlist_ports(path, level):
    module = top_module(read_netlist(path), level, path)
    pins = {}
    for port in module.port_order:
        if port not in module.ports:
            raise CheckError(f"{path}: port {port} of {level} has no direction")
        for bit in module.bits(port):
            pins[bit] = module.ports[port]
    return module, pins


# Input bits that no instance or assign reads, which the views leave untimed
def unread_inputs(module):
    used = set()
    for instance in module.instances:
        for bits in instance.pins.values():
            used.update(bits)
    for left, right in module.assigns:
        used.add(left)
        used.add(right)
    return [bit for bit in module.port_bits("input") if bit not in used]


def write_wrapper(module, path):
    name = module.name
    lines = [f"// generated-by: check_view_pins.py, one {name} instance for reading its views",
             f"module {name}_views ({', '.join(module.port_order)});"]
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        lines.append(f"  {module.ports[port]} {width}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in module.port_order)
    lines += [f"  {name} u_{name} (", f"    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Comparison
# ============================================================================
def compare(label, reference, other):
    """Lines that tell how other differs from the netlist's pins."""
    problems = []
    for bit in sorted(set(reference) - set(other)):
        problems.append(f"{label}: {bit} ({reference[bit]}) is missing")
    for bit in sorted(set(other) - set(reference)):
        problems.append(f"{label}: {bit} ({other[bit]}) is no port of the netlist")
    for bit in sorted(set(reference) & set(other)):
        if reference[bit] != other[bit]:
            problems.append(f"{label}: {bit} is {other[bit]}, the netlist has {reference[bit]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module, macro and Liberty cell name")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], help="one view a corner")
    parser.add_argument("--lef")
    parser.add_argument("--wrapper", help="write a netlist of one instance of the level")
    parser.add_argument("--unread", help="write the input bits that nothing reads")
    args = parser.parse_args()

    module, reference = read_netlist_ports(args.netlist, args.level)
    if args.wrapper:
        write_wrapper(module, args.wrapper)
    if args.unread:
        with open(args.unread, "w") as handle:
            handle.write("".join(f"{bit}\n" for bit in unread_inputs(module)))
    if not args.liberty and not args.lef:
        return 0
    if not args.liberty or not args.lef:
        raise CheckError("give the Liberty views and the LEF together")

    problems = []
    lef_pins, lef_supplies = read_lef_view(args.lef, args.level)
    problems += compare(os.path.basename(args.lef), reference, lef_pins)
    for path in args.liberty:
        label = os.path.basename(path)
        pins, supplies = read_liberty_view(path, args.level)
        problems += compare(label, reference, pins)
        if supplies != lef_supplies:
            problems.append(f"{label}: supply pins {sorted(supplies.items())}, "
                            f"the LEF has {sorted(lef_supplies.items())}")

    inputs = sum(1 for direction in reference.values() if direction == "input")
    outputs = sum(1 for direction in reference.values() if direction == "output")
    figure(f"view_pins_{args.level}", len(reference))
    figure(f"view_pin_mismatches_{args.level}", len(problems))
    for line in problems[:SHOWN]:
        print(f"  {line}")
    if len(problems) > SHOWN:
        print(f"  and {len(problems) - SHOWN} more")
    views = ", ".join(os.path.basename(path) for path in args.liberty)
    if problems:
        print(f"FAIL view pins {args.level}: mismatches {len(problems)} among {views}, "
              f"{os.path.basename(args.lef)} and the netlist")
        return 1
    print(f"PASS view pins {args.level}: {len(reference)} signal pins ({inputs} in, {outputs} out) and "
          f"{len(lef_supplies)} supply pins agree in {views}, {os.path.basename(args.lef)} and the netlist")
    return 0


if __name__ == "__main__":
    run_main(main)
