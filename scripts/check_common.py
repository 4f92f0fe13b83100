# ============================================================================
# check_common.py : netlist, DEF and Liberty readers for own checks
# ============================================================================

import gzip
import os
import re
import sys


# A reader raises CheckError on any line that it cannot place, and the check
# then exits with 2, never with a pass
class CheckError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def run_main(main):
    """Run a check and map every error to a non-zero exit."""
    try:
        status = main()
    except CheckError as error:
        print(f"CHECK ERROR: {error}", file=sys.stderr, flush=True)
        sys.exit(2)
    except OSError as error:
        print(f"CHECK ERROR: {error}", file=sys.stderr, flush=True)
        sys.exit(2)
    sys.exit(status)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_output = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


# Patterns start with a literal, which the regex engine scans for quickly;
# group_starts() then drops matches inside longer words.
CELL_RE = re.compile(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{')
TIMING_RE = re.compile(r'timing\s*\(')
POWER_RE = re.compile(r'internal_power\s*\(')
FF_RE = re.compile(r'ff\s*\(')
LATCH_RE = re.compile(r'latch\s*\(')


def group_starts(pattern, text, start=0, end=None):
    end = len(text) if end is None else end
    for match in pattern.finditer(text, start, end):
        if match.start() == 0 or not (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_"):
            yield match


def first_group(patterns, text, start, end):
    found = [next(group_starts(pattern, text, start, end), None) for pattern in patterns]
    found = [match.start() for match in found if match]
    return min(found) if found else end


def read_liberty(paths):
    """Cells of the given Liberty files: pins, directions and their class.

    kind is flop, latch, clock_gate, buffer, inverter or logic.
    """
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in group_starts(CELL_RE, text)]
        if not starts:
            raise CheckError(f"{path}: no cell group")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    if "clock_gating_integrated_cell" in body:
        cell.kind = "clock_gate"
    elif next(group_starts(FF_RE, body), None):
        cell.kind = "flop"
    elif next(group_starts(LATCH_RE, body), None):
        cell.kind = "latch"

    pins = [(match.start(), match.group(1)) for match in group_starts(PIN_RE, body)]
    for index, (start, pin) in enumerate(pins):
        end = pins[index + 1][0] if index + 1 < len(pins) else len(body)
        # Attributes come ahead of the pin's timing and power tables
        part = body[start:first_group((TIMING_RE, POWER_RE), body, start + 1, end)]
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', part)
        if not direction:
            raise CheckError(f"Liberty cell {name}: pin {pin} has no direction")
        cell.pins[pin] = direction.group(1)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
        if function:
            cell.functions[pin] = function.group(1).replace(" ", "")
        if re.search(r'\bclock\s*:\s*true', part) or re.search(r'clock_gate_clock_pin\s*:\s*true', part):
            cell.clock_pins.add(pin)
        if re.search(r'clock_gate_out_pin\s*:\s*true', part):
            cell.gate_output = pin

    if cell.kind == "logic":
        outputs = cell.outputs()
        inputs = cell.inputs()
        if len(outputs) == 1 and len(inputs) == 1:
            function = cell.functions.get(outputs[0], "")
            if function == inputs[0] or function == f"({inputs[0]})":
                cell.kind = "buffer"
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                cell.kind = "inverter"
    if cell.kind == "clock_gate" and cell.gate_output is None:
        raise CheckError(f"Liberty cell {name}: clock gate without an output pin")
    return cell


# ============================================================================
# Structural Verilog
# ============================================================================
TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+)?'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
""", re.X)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN_RE.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d+)?'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"<{bit}>" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return [f"<{bit}>" for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.ports[port] == direction:
                result += self.bits(port)
        return result


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise CheckError(f"{self.path}:{line}: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"{self.path}:{line}: expected an index, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value != "module":
                raise CheckError(f"{self.path}:{line}: expected 'module', found '{value}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, line = self.peek()
                if value in ("input", "output", "inout"):
                    raise CheckError(f"{self.path}:{line}: ANSI port lists are not read; give a netlist")
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}:{line}: cannot read '{value}' in module {module.name}")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                if name not in module.ports and name not in module.port_order:
                    raise CheckError(f"{self.path}: {name} is declared as a port but not listed")
                module.ports[name] = kind
            if width is not None:
                module.ranges[name] = width
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                second = self.integer()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self, module):
        master_token = self.peek()
        master = self.identifier()
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}:{master_token[2]}: parameter override on {master}; give a netlist")
        instance = Instance(master, self.identifier(), master_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                raise CheckError(f"{self.path}:{self.peek()[2]}: expected ',' or ')' in {instance.name}")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    """Modules of a structural Verilog netlist, by name."""
    tokens = tokenize(read_text(path), path)
    modules = Parser(tokens, path).modules()
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def top_module(modules, name, path):
    if name not in modules:
        raise CheckError(f"{path}: no module {name}")
    return modules[name]


# ============================================================================
# Connectivity
# ============================================================================
class Connectivity:
    """Pins on each net bit of a flat module, with assigns merged."""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = self.direction(instance, pin)
                for pin_bit, bit in zip(self.pin_bits(instance, pin), bits):
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for bit in module.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append((None, bit))

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            following = self.alias[bit]
            self.alias[bit] = root
            bit = following
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant or a port stays the name of the merged net
        if second.startswith("<") or second in self.module.ports:
            self.alias[first] = second
        else:
            self.alias[second] = first

    def direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is not None:
            if pin not in cell.pins:
                raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
            return cell.pins[pin]
        block = self.blocks.get(instance.master)
        if block is not None:
            if pin not in block.ports:
                raise CheckError(f"{instance.name}: {instance.master} has no port {pin}")
            return block.ports[pin]
        return "unknown"

    def pin_bits(self, instance, pin):
        """Names of the bits of an instance pin, in the order of its connection."""
        bits = instance.pins[pin]
        block = self.blocks.get(instance.master)
        if block is not None:
            names = block.bits(pin)
            if len(names) != len(bits):
                raise CheckError(f"{instance.name}: {len(bits)} bits on {pin}, {instance.master} has {len(names)}")
            return names
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]

    def pin_bit_net(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        if pin not in instance.pins:
            return None
        for name, bit in zip(self.pin_bits(instance, pin), instance.pins[pin]):
            if name == pin_bit:
                return self.find(bit)
        return None

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise CheckError(f"{instance.name}: pin {pin} is a bus")
        return self.find(bits[0])


def classify_instances(module, cells, macros):
    """Split instances into standard cells, macros and physical cells.

    A master that is neither a Liberty cell nor a named macro passes only as
    a physical cell, with no signal connection.
    """
    standard = []
    blocks = []
    physical = []
    for instance in module.instances:
        if instance.master in cells:
            standard.append(instance)
        elif instance.master in macros:
            blocks.append(instance)
        elif not any(instance.pins.values()):
            physical.append(instance)
        else:
            raise CheckError(f"instance {instance.name} of {instance.master}: not in the Liberty files "
                             f"and not a named macro")
    return standard, blocks, physical


# ============================================================================
# DEF and LEF
# ============================================================================
def read_def_components(path):
    """(name, master) of every component of a DEF."""
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    count = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        parts = statement.split()
        if parts[0] != "-" or len(parts) < 3:
            raise CheckError(f"{path}: cannot read component '{statement[:60]}'")
        components.append((parts[1], parts[2]))
    if len(components) != count:
        raise CheckError(f"{path}: COMPONENTS says {count}, {len(components)} read")
    return components


def read_lef_macros(paths):
    """Signal pin count of every LEF macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            signal = 0
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if not use or use.group(1).upper() in ("SIGNAL", "CLOCK", "ANALOG"):
                    signal += 1
            macros[match.group(1)] = signal
    return macros


# ============================================================================
# Kit cell models
# ============================================================================
def write_cell_models(source_dir, out_dir, output_delay=None, suffixes=("R", "L", "SL")):
    """Copies of the kit's RVT models, renamed for every threshold voltage.

    The kit ships models for RVT alone. The others differ only in timing, so
    their modules are the RVT ones under the other suffix. output_delay (in
    the models' ns) goes on the output of every flop and latch, so that a
    clock tree's buffers cannot race the data in a zero-delay run. Returns
    the files.
    """
    if not os.path.isdir(source_dir):
        raise CheckError(f"no cell model folder {source_dir}")
    sources = sorted(name for name in os.listdir(source_dir)
                     if name.endswith(".v") and name.startswith("asap7sc7p5t_"))
    if not sources:
        raise CheckError(f"{source_dir}: no cell models")
    sources.append("empty.v")
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for suffix in suffixes:
        for name in sources:
            text = read_text(os.path.join(source_dir, name))
            if suffix != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            if output_delay is not None:
                text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({output_delay}) (\2, \3);",
                              text, flags=re.M)
            target = os.path.join(out_dir, f"{suffix}_{name}")
            if not os.path.exists(target) or read_text(target) != text:
                with open(target, "w") as handle:
                    handle.write(text)
            files.append(target)
    return files
