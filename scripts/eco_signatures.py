#!/usr/bin/env python3
# ============================================================================
# eco_signatures.py : functions of netlist nets over random states
# ============================================================================
"""Signatures of nets for ECO edits: values over random register states."""

import hashlib
import re

from check_common import CheckError, Module, read_text

SUFFIX_RE = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX_RE.sub("", plain(name))


def plain(name):
    return name[1:] if name.startswith("\\") else name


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
        # Nets whose inputs are being evaluated: each net above one on the
        # stack lies in its fan-in, so meeting it again is a loop
        open_nets = set()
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
                looped = [input_net for input_net in missing if input_net in open_nets or input_net == current]
                if looped:
                    raise CheckError(f"combinational loop through net {looped[0]}")
                open_nets.add(current)
                stack.extend(missing)
                continue
            open_nets.discard(current)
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
