#!/usr/bin/env python3
"""Functional patch of a metal-only ECO, built on the spare cells of a routed base."""

import argparse
import bisect
import gzip
import hashlib
import itertools
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SPARE_VT = "_ASAP7_75t_L"
SPARE_KINDS = ["INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "XOR2x1", "XNOR2x1",
               "AO22x1", "AOI22x1", "OAI22x1", "HB1xp67", "HB2xp67", "TIEHIx1", "TIELOx1"]
LOGIC_KINDS = ["INVx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "XOR2x1", "XNOR2x1",
               "AO22x1", "AOI22x1", "OAI22x1"]
TIE_KINDS = {0: "TIELOx1", 1: "TIEHIx1"}
SPARE_NAME = re.compile(r"^spare_(.+)_(%s)_(\d+)$" % "|".join(SPARE_KINDS))
SPARE_TIE_NAME = re.compile(r"^spare_(.+)_tie$")


class Failure(Exception):
    pass


# Liberty

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.bus_type = None
        self.width = None


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = False
        self.icg = False
        self.functions = {}

    def finish(self, types):
        for pin in self.pins.values():
            if pin.bus_type:
                if pin.bus_type not in types:
                    raise Failure(f"liberty: cell {self.name} bus {pin.name} has unknown type {pin.bus_type}")
                pin.width = types[pin.bus_type]
        self.inputs = [pin.name for pin in self.pins.values() if pin.direction == "input"]
        self.outputs = [pin.name for pin in self.pins.values() if pin.direction == "output"]
        if self.icg:
            self.kind = "icg"
        elif self.ff is not None:
            self.kind = "ff"
        elif self.latch:
            self.kind = "latch"
        elif self.outputs and all(self.pins[name].function is not None for name in self.outputs):
            self.kind = "comb"
            for name in self.outputs:
                self.functions[name] = parse_function(self.pins[name].function, self.name)
        else:
            self.kind = "macro"

    def bits(self, pin):
        width = self.pins[pin].width
        if width is None:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width)]


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"(){}]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
ATTRIBUTES = {"function", "direction", "next_state", "clocked_on", "clock_gating_integrated_cell",
              "bus_type", "bit_width", "clock", "clear", "preset"}


def read_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        with opener(path, "rt") as stream:
            for line in stream:
                if "{" not in line and "}" not in line:
                    if ":" not in line:
                        continue
                    match = ATTRIBUTE.match(line)
                    if not match or match.group(1) not in ATTRIBUTES or not stack:
                        continue
                    key, value = match.groups()
                    kind, target = stack[-1]
                    if isinstance(target, Pin):
                        if key == "direction":
                            target.direction = value.strip()
                        elif key == "function":
                            target.function = value.strip()
                        elif key == "clock":
                            target.clock = value.strip() == "true"
                        elif key == "bus_type":
                            target.bus_type = value.strip()
                    elif isinstance(target, Cell) and key == "clock_gating_integrated_cell":
                        target.icg = True
                    elif kind == "ff" and isinstance(target, dict):
                        target[key] = value.strip()
                    elif kind == "type" and key == "bit_width":
                        types[target] = int(value)
                    continue
                match = GROUP.match(line)
                opened = line.count("{")
                closed = line.count("}")
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    parent = stack[-1][1] if stack else None
                    target = None
                    if kind == "cell":
                        target = Cell(name)
                        if name not in cells:
                            cells[name] = target
                    elif kind in ("pin", "bus") and isinstance(parent, Cell):
                        target = Pin(name)
                        parent.pins[name] = target
                    elif kind == "ff" and isinstance(parent, Cell):
                        target = {"names": [part.strip() for part in name.split(",")]}
                        parent.ff = target
                    elif kind in ("latch", "statetable") and isinstance(parent, Cell):
                        parent.latch = True
                    elif kind == "type":
                        target = name
                    stack.append((kind, target))
                    opened -= 1
                for _ in range(opened):
                    stack.append(("", None))
                for _ in range(closed):
                    if not stack:
                        raise Failure(f"liberty: unbalanced braces in {path}")
                    stack.pop()
        if stack:
            raise Failure(f"liberty: {path} ends inside a group")
    for cell in cells.values():
        cell.finish(types)
    return cells


def liberty_paths(platform):
    folder = Path(platform) / "lib" / "NLDM"
    paths = sorted(folder.glob("*TT*.lib.gz")) + sorted(folder.glob("*TT*.lib"))
    paths += sorted(folder.glob("fakeram*.lib"))
    if not paths:
        raise Failure(f"liberty: no TT libraries under {folder}")
    return paths


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text, where):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, other = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other and not other.isspace():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_primary(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def or_expression():
        node = and_expression()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, and_expression())
        return node

    def and_expression():
        node = xor_expression()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_primary(peek()):
                return node
            node = ("and", node, xor_expression())

    def xor_expression():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        node = primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token[0] == "name":
            return ("var", token[1])
        if token[0] == "const":
            return ("const", token[1])
        if token == ("op", "("):
            node = or_expression()
            if take() != ("op", ")"):
                raise Failure(f"liberty: unbalanced function '{text}' of {where}")
            return node
        raise Failure(f"liberty: cannot parse function '{text}' of {where}")

    node = or_expression()
    if position != len(tokens):
        raise Failure(f"liberty: cannot parse function '{text}' of {where}")
    return node


def function_names(node, names=None):
    names = set() if names is None else names
    if node[0] == "var":
        names.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_names(child, names)
    return names


def python_text(node, rename):
    kind = node[0]
    if kind == "var":
        return rename[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(node[1], rename)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(node[1], rename)} {operator} {python_text(node[2], rename)})"


def verilog_text(node, rename):
    kind = node[0]
    if kind == "var":
        return rename[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"(~{verilog_text(node[1], rename)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(node[1], rename)} {operator} {verilog_text(node[2], rename)})"


def compile_function(node, pins):
    rename = {pin: f"v{index}" for index, pin in enumerate(pins)}
    missing = function_names(node) - set(rename)
    if missing:
        raise Failure(f"liberty: function names unknown pins {sorted(missing)}")
    arguments = ", ".join(["M"] + [rename[pin] for pin in pins])
    return eval(f"lambda {arguments}: {python_text(node, rename)}")


def pattern_of(index, count):
    size = 1 << count
    period = 1 << index
    block = ((1 << period) - 1) << period
    word = 0
    for start in range(0, size, 2 * period):
        word |= block << start
    return word


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)""")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
CONST0 = "1'b0"
CONST1 = "1'b1"


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.connections = {}


class Netlist:
    def __init__(self, path):
        self.path = str(path)
        self.module = None
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.wires = set()
        self.instances = {}
        self.order = []
        self.assigns = []

    def expand(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def input_bits(self):
        return [bit for port in self.ports if self.directions.get(port) == "input" for bit in self.expand(port)]

    def output_bits(self):
        return [bit for port in self.ports if self.directions.get(port) == "output" for bit in self.expand(port)]


def constant_bits(text, line, path):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Failure(f"netlist: {path}:{line}: constant {text} has x or z bits")
    value = int(digits, base)
    return [CONST1 if value >> index & 1 else CONST0 for index in reversed(range(int(width)))]


def read_netlist(path):
    text = Path(path).read_text()
    original = text.splitlines()
    # Comments and attributes become blanks of the same lines, so that line numbers hold
    text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
    newlines = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, sized, number, other = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:], match.start()))
        elif name:
            tokens.append(("id", name, match.start()))
        elif sized:
            tokens.append(("const", sized, match.start()))
        elif number:
            tokens.append(("num", number, match.start()))
        else:
            tokens.append(("op", other, match.start()))
    netlist = Netlist(path)
    position = 0

    def line_of(index):
        offset = tokens[index][2] if index < len(tokens) else len(text)
        return bisect.bisect_right(newlines, offset) + 1

    def fail(message):
        line = line_of(position)
        source = original[line - 1].strip() if line <= len(original) else ""
        raise Failure(f"netlist: {path}:{line}: {message} in '{source[:80]}'")

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", None, len(text))

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail("cannot parse")
        position += 1
        return token

    def keyword(word):
        return peek()[0] == "id" and peek()[1] == word and not text[peek()[2]] == "\\"

    def integer():
        return int(take("num")[1])

    def expression():
        if peek()[1] == "{" and peek()[0] == "op":
            take("op", "{")
            bits = expression()
            while peek()[1] == ",":
                take("op", ",")
                bits += expression()
            take("op", "}")
            return bits
        token = peek()
        if token[0] == "const":
            take()
            return constant_bits(token[1], line_of(position), path)
        if token[0] == "num":
            take()
            return constant_bits(f"32'd{token[1]}", line_of(position), path)
        name = take("id")[1]
        if peek()[1] == "[" and peek()[0] == "op":
            take("op", "[")
            high = integer()
            low = high
            if peek()[1] == ":":
                take("op", ":")
                low = integer()
            take("op", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return netlist.expand(name)

    take("id", "module")
    netlist.module = take("id")[1]
    if peek()[1] == "(":
        take("op", "(")
        while peek()[1] != ")":
            netlist.ports.append(take("id")[1])
            if peek()[1] == ",":
                take("op", ",")
        take("op", ")")
    take("op", ";")
    while True:
        token = peek()
        if token[0] == "end":
            fail("file ends before endmodule")
        if token[0] != "id":
            fail("cannot parse")
        word = token[1]
        if keyword("endmodule"):
            take()
            break
        if keyword("module"):
            fail("a second module; the netlist must be flat")
        if word in ("input", "output", "inout", "wire") and text[token[2]] != "\\":
            take()
            if word == "inout":
                fail("inout ports are not handled")
            vector = None
            if peek()[1] == "[":
                take("op", "[")
                msb = integer()
                take("op", ":")
                lsb = integer()
                take("op", "]")
                vector = (msb, lsb)
            while True:
                name = take("id")[1]
                if vector:
                    netlist.vectors[name] = vector
                if word == "wire":
                    netlist.wires.add(name)
                else:
                    netlist.directions[name] = word
                if peek()[1] == ",":
                    take("op", ",")
                    continue
                take("op", ";")
                break
            continue
        if keyword("assign"):
            take()
            line = line_of(position)
            left = expression()
            take("op", "=")
            right = expression()
            take("op", ";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            netlist.assigns.extend((target, source, line) for target, source in zip(left, right))
            continue
        cell = take("id")[1]
        if peek()[1] == "#":
            fail("parameterised instance")
        line = line_of(position)
        name = take("id")[1]
        if name in netlist.instances:
            fail(f"instance {name} appears twice")
        instance = Instance(name, cell, line)
        take("op", "(")
        while peek()[1] != ")":
            if peek()[1] != ".":
                fail("connection by position")
            take("op", ".")
            pin = take("id")[1]
            take("op", "(")
            bits = [] if peek()[1] == ")" else expression()
            take("op", ")")
            if pin in instance.connections:
                fail(f"pin {pin} of {name} connected twice")
            instance.connections[pin] = bits
            if peek()[1] == ",":
                take("op", ",")
        take("op", ")")
        take("op", ";")
        netlist.instances[name] = instance
        netlist.order.append(name)
    if position != len(tokens):
        fail("text after endmodule")
    for port in netlist.ports:
        if port not in netlist.directions:
            raise Failure(f"netlist: {path}: port {port} has no direction")
    return netlist


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_netlist(netlist, path):
    """Writes the netlist out flat, with bus pins as concatenations."""
    bits_declared = set()
    lines = [f"module {netlist.module} ({', '.join(verilog_name(port) for port in netlist.ports)});"]
    for port in netlist.ports:
        vector = netlist.vectors.get(port)
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        lines.append(f" {netlist.directions[port]} {width}{verilog_name(port)};")
        bits_declared.update(netlist.expand(port))
    nets = set(netlist.wires)
    for instance in netlist.instances.values():
        for bits in instance.connections.values():
            nets.update(bit for bit in bits if bit not in (CONST0, CONST1))
    for name in sorted(nets):
        if name in netlist.directions or name in bits_declared:
            continue
        vector = netlist.vectors.get(name)
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        lines.append(f" wire {width}{verilog_name(name)};")
    for target, source, _ in netlist.assigns:
        right = source if source in (CONST0, CONST1) else verilog_name(source)
        lines.append(f" assign {verilog_name(target)} = {right};")
    for name in netlist.order:
        instance = netlist.instances[name]
        pins = []
        for pin, bits in instance.connections.items():
            parts = [bit if bit in (CONST0, CONST1) else verilog_name(bit) for bit in bits]
            if len(parts) == 1:
                pins.append(f".{pin}({parts[0]})")
            elif parts:
                pins.append(f".{pin}({{{', '.join(parts)}}})")
            else:
                pins.append(f".{pin}()")
        lines.append(f" {instance.cell} {verilog_name(name)} ({', '.join(pins)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Design model: the netlist over its cells' functions

class Design:
    def __init__(self, netlist, cells, hold, ignored_outputs):
        self.netlist = netlist
        self.cells = cells
        self.hold = hold
        self.pins = {}
        self.kind = {}
        self.driver = {}
        self.loads = {}
        self.ignored_outputs = ignored_outputs
        for name in netlist.order:
            instance = netlist.instances[name]
            cell = cells.get(instance.cell)
            if cell is None:
                raise Failure(f"netlist: {netlist.path}:{instance.line}: unknown cell {instance.cell} ({name})")
            if cell.kind == "latch":
                raise Failure(f"netlist: {netlist.path}:{instance.line}: latch {instance.cell} is not handled")
            self.kind[name] = cell.kind
            pins = {}
            for pin, bits in instance.connections.items():
                if pin not in cell.pins:
                    raise Failure(f"netlist: {netlist.path}:{instance.line}: {instance.cell} has no pin {pin}")
                if not bits:
                    continue
                names = cell.bits(pin)
                if len(names) != len(bits):
                    raise Failure(f"netlist: {netlist.path}:{instance.line}: {name}/{pin} has {len(bits)} bits, "
                                  f"the cell {len(names)}")
                for bit_name, net in zip(reversed(names), bits):
                    pins[bit_name] = net
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = cell.pins[pin.split("[")[0]].direction
                if direction == "output":
                    self.add_driver(net, (name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for port_bit in netlist.input_bits():
            self.add_driver(port_bit, ("port", port_bit))
        for port_bit in netlist.output_bits():
            self.loads.setdefault(port_bit, []).append(("port", port_bit))
        for index, (target, source, line) in enumerate(netlist.assigns):
            name = f"$assign{index}"
            self.kind[name] = "assign"
            self.pins[name] = {"A": source, "Y": target}
            self.add_driver(target, (name, "Y"))
            self.loads.setdefault(source, []).append((name, "A"))
        self.compile()

    def add_driver(self, net, driver):
        if net in (CONST0, CONST1):
            raise Failure(f"netlist: {self.netlist.path}: {driver[0]}/{driver[1]} drives a constant")
        if net in self.driver:
            raise Failure(f"netlist: {self.netlist.path}: net {net} has several drivers")
        self.driver[net] = driver

    def cell(self, name):
        return self.cells[self.netlist.instances[name].cell]

    def compile(self):
        """Orders the combinational cells and compiles each one's output functions."""
        self.evaluators = {}
        pending = {}
        users = {}
        for name, kind in self.kind.items():
            if kind == "assign":
                inputs = ["A"]
                self.evaluators[name] = [("Y", lambda M, value: value, inputs)]
            elif kind == "comb":
                cell = self.cell(name)
                inputs = cell.inputs
                self.evaluators[name] = [(pin, compiled(cell, pin), inputs) for pin in cell.outputs]
            else:
                continue
            count = 0
            for pin in inputs:
                net = self.pins[name].get(pin)
                driver = self.driver.get(net)
                if driver and self.kind.get(driver[0]) in ("comb", "assign"):
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count > 0)[:5]
            raise Failure(f"netlist: {self.netlist.path}: combinational loop through {stuck}")
        self.order = order
        self.rank = {name: index for index, name in enumerate(order)}
        self.flops = {}
        for name, kind in self.kind.items():
            if kind == "ff":
                self.flops[name] = flop_model(self.cell(name))

    def sources(self):
        """Every value that both designs share by name, with the net or pins that carry it."""
        keys = {}
        for bit in self.netlist.input_bits():
            keys[f"in:{bit}"] = bit
        for name, kind in self.kind.items():
            if kind == "ff":
                keys[f"reg:{register_name(name)}"] = name
            elif kind == "macro":
                cell = self.cell(name)
                for pin, net in self.pins[name].items():
                    if cell.pins[pin.split("[")[0]].direction == "output":
                        keys[f"mac:{name}/{pin}"] = net
            elif kind == "icg":
                for pin, net in self.pins[name].items():
                    if self.cell(name).pins[pin].direction == "output":
                        keys[f"clk:{name}/{pin}"] = net
        return keys

    def simulate(self, source_value, mask, only=None):
        """Values of every net. source_value maps a source key to its word."""
        values = {CONST0: 0, CONST1: mask}
        for bit in self.netlist.input_bits():
            values[bit] = self.held(bit, mask) if bit in self.hold else source_value(f"in:{bit}")
        for name, kind in self.kind.items():
            if kind == "ff":
                model = self.flops[name]
                state = source_value(f"reg:{register_name(name)}")
                for pin, net in self.pins[name].items():
                    if pin in model["outputs"]:
                        values[net] = model["outputs"][pin](mask, state)
            elif kind in ("macro", "icg"):
                cell = self.cell(name)
                prefix = "mac" if kind == "macro" else "clk"
                for pin, net in self.pins[name].items():
                    if cell.pins[pin.split("[")[0]].direction == "output":
                        values[net] = source_value(f"{prefix}:{name}/{pin}")
        order = self.order if only is None else sorted(only, key=self.rank.__getitem__)
        for name in order:
            pins = self.pins[name]
            for pin, function, inputs in self.evaluators[name]:
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = function(mask, *[values.get(pins.get(source), 0) for source in inputs])
        return values

    def held(self, bit, mask):
        return mask if self.hold[bit] else 0

    def endpoints(self):
        """Endpoint keys, each with the instance and pin whose value is compared."""
        points = {}
        for name, kind in self.kind.items():
            cell = self.cells.get(self.netlist.instances[name].cell) if kind != "assign" else None
            if kind == "ff":
                key = f"reg:{register_name(name)}"
                if key in points:
                    raise Failure(f"netlist: {self.netlist.path}: registers {points[key][0]} and {name} "
                                  f"share the name {key[4:]}")
                points[key] = (name, "D")
            elif kind == "macro":
                for pin in self.pins[name]:
                    base = cell.pins[pin.split("[")[0]]
                    if base.direction == "input" and not base.clock:
                        points[f"mac:{name}/{pin}"] = (name, pin)
            elif kind == "icg":
                points[f"gate:{name}"] = (name, None)
        for bit in self.netlist.output_bits():
            if not any(re.fullmatch(pattern.replace("*", ".*"), bit) for pattern in self.ignored_outputs):
                points[f"out:{bit}"] = ("port", bit)
        return points

    def endpoint_values(self, values, mask):
        result = {}
        for key, (name, pin) in self.endpoints().items():
            if key.startswith("reg:"):
                model = self.flops[name]
                result[key] = model["next"](mask, *[values.get(self.pins[name].get(source), 0)
                                                    for source in model["inputs"]])
            elif key.startswith("gate:"):
                cell = self.cell(name)
                word = 0
                for source in cell.inputs:
                    if not cell.pins[source].clock:
                        word |= values.get(self.pins[name].get(source), 0)
                result[key] = word
            elif key.startswith("out:"):
                result[key] = values.get(pin, 0)
            else:
                result[key] = values.get(self.pins[name].get(pin), 0)
        return result


def register_name(name):
    """A register's name without the flop kind that synthesis appends ($_SDFF_PN0_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


_compiled = {}


def compiled(cell, pin):
    key = (cell.name, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(cell.functions[pin], cell.inputs)
    return _compiled[key]


def flop_model(cell):
    """Next state and outputs of a flop, with its QN as the shared state value."""
    state, inverse = (cell.ff["names"] + [None, None])[:2]
    if "next_state" not in cell.ff or cell.ff.get("clear") or cell.ff.get("preset"):
        raise Failure(f"liberty: flop {cell.name} has no plain next state")
    outputs = {}
    for pin in cell.outputs:
        function = parse_function(cell.pins[pin].function, cell.name)
        names = function_names(function)
        evaluate = compile_function(function, [state, inverse])
        outputs[pin] = (evaluate, names)
    if "QN" in outputs:
        reference = outputs["QN"][0]
        invert_reference = False
    elif "Q" in outputs:
        reference = outputs["Q"][0]
        invert_reference = True
    else:
        raise Failure(f"liberty: flop {cell.name} has neither Q nor QN")
    one = reference(1, 1, 0) ^ invert_reference
    zero = reference(1, 0, 1) ^ invert_reference
    if (one, zero) == (1, 0):
        straight = True
    elif (one, zero) == (0, 1):
        straight = False
    else:
        raise Failure(f"liberty: cannot relate the outputs of {cell.name} to its state")

    # The shared value is QN (or the inverse of Q); the internal state follows from it.
    def output(function):
        if straight:
            return lambda mask, value: function(mask, value, mask ^ value)
        return lambda mask, value: function(mask, mask ^ value, value)

    next_state = compile_function(parse_function(cell.ff["next_state"], cell.name), cell.inputs)
    if straight:
        advance = next_state
    else:
        advance = lambda mask, *values: mask ^ next_state(mask, *values)  # noqa: E731
    return {"outputs": {pin: output(function) for pin, (function, _) in outputs.items()},
            "next": advance, "inputs": cell.inputs}


def source_words(seed, width):
    size = width // 8

    def value(key):
        return int.from_bytes(hashlib.shake_256(f"{seed}/{key}".encode()).digest(size), "little")
    return value


# Placement

def read_def_places(path):
    places = {}
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.strip()
            if stripped.startswith("- FILLER") or stripped.startswith("- TAP"):
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = re.sub(r"\\(.)", r"\1", fields[1])
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
                    places[name] = (int(fields[index + 2]) / units, int(fields[index + 3]) / units)
                    break
    if not inside:
        raise Failure(f"def: {path} has no COMPONENTS section")
    return places


def spare_cost(spare, points):
    return sum(distance(spare["place"], point) for point in points if point is not None)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])




# Proofs

class Prover:
    """Proves that a net of one design equals a net of another, or a constant."""

    def __init__(self, exhaustive_inputs, sat_seconds, scratch):
        self.exhaustive_inputs = exhaustive_inputs
        self.sat_seconds = sat_seconds
        self.scratch = scratch
        self.count = 0
        self.log = []

    @staticmethod
    def cone(design, net):
        insts = set()
        sources = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in (CONST0, CONST1):
                continue
            seen.add(current)
            driver = design.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name == "port":
                sources[current] = ("held", design.hold[pin]) if pin in design.hold else ("in", f"in:{pin}")
                continue
            kind = design.kind[name]
            if kind in ("comb", "assign"):
                insts.add(name)
                inputs = ["A"] if kind == "assign" else design.cell(name).inputs
                stack.extend(design.pins[name].get(source) for source in inputs if design.pins[name].get(source))
            elif kind == "ff":
                sources[current] = ("ff", f"reg:{register_name(name)}", name, pin)
            elif kind == "macro":
                sources[current] = ("in", f"mac:{name}/{pin}")
            else:
                sources[current] = ("in", f"clk:{name}/{pin}")
        return insts, sources

    @staticmethod
    def support(sources):
        return {entry[1] for entry in sources.values() if entry[0] in ("in", "ff")}

    @staticmethod
    def evaluate(design, net, cone, word, mask):
        insts, sources = cone
        values = {CONST0: 0, CONST1: mask}
        for source_net, entry in sources.items():
            if entry[0] == "held":
                values[source_net] = mask if entry[1] else 0
            elif entry[0] == "in":
                values[source_net] = word[entry[1]]
            else:
                values[source_net] = design.flops[entry[2]]["outputs"][entry[3]](mask, word[entry[1]])
        for name in sorted(insts, key=design.rank.__getitem__):
            pins = design.pins[name]
            for pin, function, inputs in design.evaluators[name]:
                if pins.get(pin) is not None:
                    values[pins[pin]] = function(mask, *[values.get(pins.get(source), 0) for source in inputs])
        return values.get(net, 0)

    def prove(self, first, first_net, second, second_net, inverted, constant=None):
        """True when proved equal (or inverted), False when a difference is found, None if undecided."""
        self.count += 1
        cone_first = self.cone(first, first_net)
        cone_second = self.cone(second, second_net) if second is not None else (set(), {})
        support = sorted(self.support(cone_first[1]) | self.support(cone_second[1]))
        if len(support) <= self.exhaustive_inputs:
            count = len(support)
            mask = (1 << (1 << count)) - 1
            word = {key: pattern_of(index, count) for index, key in enumerate(support)}
            left = self.evaluate(first, first_net, cone_first, word, mask)
            if second is None:
                right = mask if constant else 0
            else:
                right = self.evaluate(second, second_net, cone_second, word, mask)
            result = left == (right ^ (mask if inverted else 0))
            self.log.append((first_net, second_net if second is not None else f"constant {constant}",
                             "exhaustive", len(support), result))
            return result
        result = self.prove_sat(first, first_net, cone_first, second, second_net, cone_second,
                                support, inverted, constant)
        self.log.append((first_net, second_net if second is not None else f"constant {constant}",
                         "sat", len(support), result))
        return result

    def prove_sat(self, first, first_net, cone_first, second, second_net, cone_second, support,
                  inverted, constant):
        inputs = {key: f"s{index}" for index, key in enumerate(support)}
        lines = [f"module proof({', '.join(list(inputs.values()) + ['diff'])});"]
        lines += [f"  input {name};" for name in inputs.values()]
        lines.append("  output diff;")

        def emit(design, root, cone, prefix):
            names = {}

            def wire(net):
                if net in (CONST0, CONST1):
                    return "1'b1" if net == CONST1 else "1'b0"
                if net not in names:
                    names[net] = f"{prefix}{len(names)}"
                    lines.append(f"  wire {names[net]};")
                return names[net]
            insts, sources = cone
            for source_net, entry in sources.items():
                if entry[0] == "held":
                    lines.append(f"  assign {wire(source_net)} = 1'b{entry[1]};")
                elif entry[0] == "in":
                    lines.append(f"  assign {wire(source_net)} = {inputs[entry[1]]};")
                else:
                    output = design.flops[entry[2]]["outputs"][entry[3]]
                    invert = "~" if output(1, 1) == 0 else ""
                    lines.append(f"  assign {wire(source_net)} = {invert}{inputs[entry[1]]};")
            for name in sorted(insts, key=design.rank.__getitem__):
                pins = design.pins[name]
                if design.kind[name] == "assign":
                    lines.append(f"  assign {wire(pins['Y'])} = {wire(pins['A'])};")
                    continue
                cell = design.cell(name)
                for pin in cell.outputs:
                    if pins.get(pin) is None:
                        continue
                    rename = {source: wire(pins[source]) if pins.get(source) else "1'b0" for source in cell.inputs}
                    lines.append(f"  assign {wire(pins[pin])} = {verilog_text(cell.functions[pin], rename)};")
            return wire(root)
        left = emit(first, first_net, cone_first, "a")
        if second is None:
            right = "1'b1" if constant else "1'b0"
        else:
            right = emit(second, second_net, cone_second, "b")
        lines.append(f"  assign diff = {left} ^ {right}{' ^ 1' if inverted else ''};")
        lines.append("endmodule")
        folder = Path(self.scratch)
        source = folder / f"proof_{self.count}.v"
        source.write_text("\n".join(lines) + "\n")
        script = f"read_verilog {source}; proc; opt_clean; sat -prove diff 0 -timeout {self.sat_seconds} proof"
        try:
            result = subprocess.run(["yosys", "-q", "-p", script, "-l", str(folder / f"proof_{self.count}.log")],
                                    capture_output=True, text=True, timeout=self.sat_seconds + 120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"proof: yosys could not run ({error})")
        log_path = folder / f"proof_{self.count}.log"
        log = log_path.read_text() if log_path.exists() else ""
        if "no model found: SUCCESS!" in log:
            return True
        if "model found: FAIL!" in log:
            return False
        if "TIMEOUT!" in log:
            return None
        raise Failure(f"proof: no verdict from yosys sat in {folder / f'proof_{self.count}.log'} "
                      f"(status {result.returncode})")


# Patch

class Patch:
    def __init__(self, cells, base_path, def_path, resynthesised_path, options):
        self.cells = cells
        self.options = options
        self.hold = options.hold
        self.ignored = options.ignore_outputs
        self.base_path = str(base_path)
        self.resynthesised_path = str(resynthesised_path)
        self.base_netlist = read_netlist(base_path)
        self.resynthesised_netlist = read_netlist(resynthesised_path)
        self.places = read_def_places(def_path)
        self.resynthesised = Design(self.resynthesised_netlist, cells, self.hold, self.ignored)
        self.base = Design(self.base_netlist, cells, self.hold, self.ignored)
        self.width = options.vectors
        self.mask = (1 << self.width) - 1
        self.prover = Prover(options.exhaustive_inputs, options.sat_seconds, options.scratch)
        self.cells_of_kind = {}
        for kind in SPARE_KINDS:
            cell = cells.get(kind + SPARE_VT)
            if cell is None or cell.kind != "comb" or len(cell.outputs) != 1:
                raise Failure(f"liberty: spare kind {kind}{SPARE_VT} is missing or not a single-output gate")
            self.cells_of_kind[kind] = cell
        self.moves = []
        self.spare_inputs = {}
        self.spare_outputs = {}
        self.new_nets = []
        self.proved = {}
        self.rejected = 0
        self.notes = []
        self.port_drivers = []
        self.port_cells = {}

    # Endpoints

    def compare(self, base, seed):
        word = source_words(seed, self.width)
        base_values = base.simulate(word, self.mask)
        resynthesised_values = self.resynthesised.simulate(word, self.mask)
        base_points = base.endpoint_values(base_values, self.mask)
        resynthesised_points = self.resynthesised.endpoint_values(resynthesised_values, self.mask)
        only_base = sorted(set(base_points) - set(resynthesised_points))
        only_resynthesised = sorted(set(resynthesised_points) - set(base_points))
        if only_base or only_resynthesised:
            names = [key for key in only_base + only_resynthesised]
            registers = [key for key in names if key.startswith("reg:")]
            what = "register" if registers else "endpoint"
            shown = ", ".join((registers or names)[:6])
            raise Failure(f"{len(registers or names)} unmatched {what}s between base and resynthesised "
                          f"netlist: {shown}")
        if sorted(base.netlist.input_bits()) != sorted(self.resynthesised_netlist.input_bits()):
            raise Failure("the base and the resynthesised netlist have different input ports")
        changed = sorted(key for key in base_points if base_points[key] != resynthesised_points[key])
        return base_values, resynthesised_values, changed

    def place_of(self, name):
        return self.places.get(name)

    def driver_place(self, design, net):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.place_of(driver[0])

    # Spares

    def read_spares(self):
        self.spares = {kind: [] for kind in SPARE_KINDS}
        self.spare_ties = {}
        base = self.base
        for name, instance in self.base_netlist.instances.items():
            match = SPARE_TIE_NAME.match(name)
            if match and not SPARE_NAME.match(name):
                self.spare_ties[match.group(1)] = name
        for name, instance in self.base_netlist.instances.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            cluster, kind = match.group(1), match.group(2)
            if instance.cell != kind + SPARE_VT:
                raise Failure(f"spare {name} is a {instance.cell}, not a {kind}{SPARE_VT}")
            cell = self.cells[instance.cell]
            pins = base.pins[name]
            if any(pins.get(pin) is not None and base.loads.get(pins[pin]) for pin in cell.outputs):
                continue
            tie_net = None
            if cell.inputs:
                tie = self.spare_ties.get(cluster)
                if tie is None:
                    raise Failure(f"spare {name} has no cluster tie spare_{cluster}_tie")
                tie_pin = self.cells[self.base_netlist.instances[tie].cell].outputs[0]
                tie_net = base.pins[tie].get(tie_pin)
                if any(pins.get(pin) != tie_net for pin in cell.inputs):
                    continue
            place = self.place_of(name)
            if place is None:
                raise Failure(f"spare {name} has no place in the DEF")
            self.spares[kind].append({"name": name, "cluster": cluster, "place": place, "tie_net": tie_net})
        self.spare_names = {spare["name"] for kinds in self.spares.values() for spare in kinds}
        self.spare_names.update(self.spare_ties.values())

    def take_spare(self, kind, points):
        """The free spare of a kind with the least summed distance to the given places."""
        free = self.spares.get(kind, [])
        if not free:
            raise Failure(f"no free spare of kind {kind} is left in the base")
        points = [point for point in (points or []) if point is not None] or [(0.0, 0.0)]
        best = min(free, key=lambda spare: (spare_cost(spare, points), spare["name"]))
        free.remove(best)
        return best

    def give_back(self, kind, spare):
        self.spares[kind].append(spare)

    # Ties of the base that the resynthesised netlist gives another value

    def tie_value(self, design, name):
        if design.kind.get(name) != "comb":
            return None
        cell = design.cell(name)
        if cell.inputs or len(cell.outputs) != 1:
            return None
        node = cell.functions[cell.outputs[0]]
        return node[1] if node[0] == "const" else None

    def retie(self):
        planned = []
        for name in self.base_netlist.order:
            if name in self.spare_names or SPARE_NAME.match(name):
                continue
            # Names that synthesis made up (_123_) say nothing across the two netlists
            if re.fullmatch(r"_\d+_", name):
                continue
            value = self.tie_value(self.base, name)
            if value is None or name not in self.resynthesised_netlist.instances:
                continue
            wanted = self.tie_value(self.resynthesised, name)
            if wanted is None or wanted == value:
                continue
            net = self.base.pins[name].get(self.base.cell(name).outputs[0])
            loads = [load for load in self.base.loads.get(net, []) if load[0] != "port"]
            if any(load[0] == "port" for load in self.base.loads.get(net, [])):
                raise Failure(f"tie {name} drives a port; its loads cannot move")
            planned.append((name, wanted, net, loads))
        for name, wanted, net, loads in planned:
            spare = self.take_spare(TIE_KINDS[wanted], [self.place_of(load[0]) for load in loads])
            new_net = self.new_net()
            self.spare_outputs[spare["name"]] = (self.cells_of_kind[TIE_KINDS[wanted]].outputs[0], new_net)
            self.used.append({"spare": spare, "kind": TIE_KINDS[wanted], "function": f"constant {wanted}",
                              "reason": f"in place of {name}"})
            for load in loads:
                self.moves.append((load[0], load[1], new_net))
            self.notes.append(f"tie {name} (constant {1 - wanted}) gives its {len(loads)} loads to "
                              f"{spare['name']} (constant {wanted})")
        return len(planned)

    def new_net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        while name in self.base.driver or name in self.base.loads:
            name += "_"
        self.new_nets.append(name)
        return name

    # Cone of a changed endpoint, cut at nets of the base

    def build_index(self, values):
        index = {}
        for net, value in values.items():
            if value == 0 or value == self.mask or net in (CONST0, CONST1):
                continue
            driver = self.base.driver.get(net)
            if driver is None or driver[0] in self.spare_names:
                continue
            index.setdefault(value, []).append(net)
        self.index = index

    def candidates(self, value):
        found = [(net, False) for net in self.index.get(value, [])]
        found += [(net, True) for net in self.index.get(value ^ self.mask, [])]
        target = self.context_place

        def rank(entry):
            place = self.driver_place(self.base, entry[0])
            away = distance(place, target) if place and target else 0.0
            return (entry[1], away, entry[0])
        return sorted(found, key=rank)[:self.options.candidates]

    def implement(self, net):
        if net in self.memo:
            return self.memo[net]
        value = self.resynthesised_values.get(net, 0)
        handle = None
        if value in (0, self.mask):
            constant = 1 if value == self.mask else 0
            verdict = self.prover.prove(self.resynthesised, net, None, None, False, constant)
            if verdict is None:
                raise Failure(f"cut point {net} = {constant} is undecided")
            if verdict:
                handle = ("const", constant)
                self.proved[(net, f"constant {constant}")] = True
            else:
                self.rejected += 1
        if handle is None:
            for candidate, inverted in self.candidates(value):
                verdict = self.prover.prove(self.resynthesised, net, self.base, candidate, inverted)
                if verdict is None:
                    raise Failure(f"cut point {net} = {'!' if inverted else ''}{candidate} is undecided")
                if verdict:
                    handle = ("net", candidate, inverted)
                    self.proved[(net, candidate)] = True
                    break
                self.rejected += 1
        if handle is None:
            handle = self.expand(net)
        self.memo[net] = handle
        return handle

    def expand(self, net):
        driver = self.resynthesised.driver.get(net)
        if driver is None:
            raise Failure(f"resynthesised net {net} is undriven inside a changed cone")
        name, pin = driver
        kind = self.resynthesised.kind.get(name, "port")
        if kind == "assign":
            return self.implement(self.resynthesised.pins[name]["A"])
        if kind != "comb":
            raise Failure(f"resynthesised net {net} ({name}, a {kind} output) has no equal in the base")
        cell = self.resynthesised.cell(name)
        pins = self.resynthesised.pins[name]
        if len(cell.inputs) == 1 and cell.functions[pin] == ("var", cell.inputs[0]):
            return self.implement(pins[cell.inputs[0]])
        if len(self.gates) >= self.options.max_gates:
            raise Failure(f"the patch needs more than {self.options.max_gates} gates")
        inputs = {}
        for source in cell.inputs:
            if pins.get(source) is None:
                raise Failure(f"resynthesised gate {name} has input {source} open")
            inputs[source] = self.implement(pins[source])
        self.gates[(name, pin)] = inputs
        return ("gate", name, pin)

    # Gates onto spare kinds

    def kind_tables(self):
        tables = {}
        for kind in LOGIC_KINDS:
            cell = self.cells_of_kind[kind]
            function = compiled(cell, cell.outputs[0])
            count = len(cell.inputs)
            size = 1 << count
            mask = (1 << size) - 1
            patterns = [pattern_of(index, count) for index in range(count)]
            for order in itertools.permutations(range(count)):
                table = function(mask, *[patterns[order[index]] for index in range(count)])
                tables.setdefault((count, table), (kind, order))
        return tables

    def source(self, handle):
        if handle[0] == "const":
            return ("const", handle[1])
        if handle[0] == "net":
            if not handle[2]:
                return ("net", handle[1])
            key = ("inverse", handle[1])
            if key not in self.built:
                self.built[key] = self.add_cell("INVx2", {"A": ("net", handle[1])},
                                                f"inverse of {handle[1]}")
            return ("cell", self.built[key])
        key = (handle[1], handle[2])
        if key not in self.built:
            self.built[key] = self.map_gate(handle[1], handle[2])
        return self.built[key]

    def add_cell(self, kind, inputs, origin):
        self.patch_cells.append({"kind": kind, "inputs": inputs, "origin": origin})
        return len(self.patch_cells) - 1

    def map_gate(self, name, pin):
        inputs = self.gates[(name, pin)]
        cell = self.resynthesised.cell(name)
        function = compiled(cell, pin)
        count = len(cell.inputs)
        direct = all(handle[0] != "net" or not handle[2] for handle in inputs.values())
        if direct and 0 < count <= 4:
            size = 1 << count
            table = function((1 << size) - 1, *[pattern_of(index, count) for index in range(count)])
            match = self.tables.get((count, table))
            if match:
                kind, order = match
                spare_cell = self.cells_of_kind[kind]
                wired = {spare_cell.inputs[index]: self.source(inputs[cell.inputs[order[index]]])
                         for index in range(count)}
                return ("cell", self.add_cell(kind, wired, f"{name} ({cell.name})"))
        single = self.resubstitute(name, pin, cell, inputs)
        if single is not None:
            return single
        return self.remap(name, pin, cell, inputs)

    def resubstitute(self, name, pin, cell, inputs):
        """One two-input spare over a gate of the base that already computes part of the function.

        Only base gates that read the gate's own leaves (or copies of them) count, so their
        function over the leaves follows from their cell; each copy is proved equal to its leaf.
        """
        leaves = []
        for handle in inputs.values():
            key = handle[:2] if handle[0] == "net" else handle
            if handle[0] != "const" and key not in leaves:
                leaves.append(key)
        count = len(leaves)
        if not 2 <= count <= 6:
            return None
        size = 1 << count
        mask = (1 << size) - 1
        patterns = [pattern_of(index, count) for index in range(count)]
        words = []
        for source in cell.inputs:
            handle = inputs[source]
            if handle[0] == "const":
                words.append(mask if handle[1] else 0)
                continue
            word = patterns[leaves.index(handle[:2] if handle[0] == "net" else handle)]
            words.append(word ^ mask if handle[0] == "net" and handle[2] else word)
        target = compiled(cell, pin)(mask, *words) & mask

        # Copies of each base leaf, by signature
        copies = {}
        for index, leaf in enumerate(leaves):
            if leaf[0] != "net":
                continue
            value = self.base_values[leaf[1]]
            for net in self.index.get(value, []):
                copies[net] = (index, False)
            for net in self.index.get(value ^ self.mask, []):
                copies[net] = (index, True)
        divisors = {}
        for net in copies:
            for load, _ in self.base.loads.get(net, []):
                if load == "port" or self.base.kind.get(load) != "comb" or load in self.spare_names:
                    continue
                gate = self.base.cell(load)
                pins = self.base.pins[load]
                if len(gate.outputs) != 1 or pins.get(gate.outputs[0]) is None:
                    continue
                if any(copies.get(pins.get(source)) is None for source in gate.inputs):
                    continue
                words = []
                for source in gate.inputs:
                    index, inverted = copies[pins[source]]
                    words.append(patterns[index] ^ (mask if inverted else 0))
                table = compiled(gate, gate.outputs[0])(mask, *words) & mask
                output = pins[gate.outputs[0]]
                obligations = [(pins[source], copies[pins[source]]) for source in gate.inputs]
                divisors.setdefault(table, (output, obligations))
        if not divisors:
            return None
        choices = [(patterns[index], ("net", leaf[1]), [])
                   for index, leaf in enumerate(leaves) if leaf[0] == "net"]
        choices += [(table, ("net", output), obligations) for table, (output, obligations) in divisors.items()]
        for kind in ("AND2x2", "OR2x2", "NAND2x1", "NOR2x1", "XOR2x1", "XNOR2x1"):
            spare_cell = self.cells_of_kind[kind]
            function = compiled(spare_cell, spare_cell.outputs[0])
            for (first, first_source, first_proof), (second, second_source, second_proof) in \
                    itertools.combinations(choices, 2):
                if not (first_proof or second_proof) or function(mask, first, second) & mask != target:
                    continue
                for copy, (index, inverted) in first_proof + second_proof:
                    leaf = leaves[index][1]
                    if copy != leaf:
                        verdict = self.prover.prove(self.base, copy, self.base, leaf, inverted)
                        if verdict is None:
                            raise Failure(f"cut point {copy} = {'!' if inverted else ''}{leaf} is undecided")
                        if not verdict:
                            break
                        self.proved[(copy, leaf)] = True
                else:
                    self.notes.append(f"{name} ({cell.name}) is one {kind} over "
                                      f"{first_source[1]} and {second_source[1]} of the base")
                    wired = dict(zip(spare_cell.inputs, (first_source, second_source)))
                    return ("cell", self.add_cell(kind, wired, f"{name} ({cell.name}, over base gates)"))
        return None

    def remap(self, name, pin, cell, inputs):
        """Maps one gate's function, with its inverted and constant inputs folded in, onto the spare kinds."""
        leaves = []
        rename = {}
        for source, handle in inputs.items():
            if handle[0] == "const":
                rename[source] = "1'b1" if handle[1] else "1'b0"
                continue
            key = handle[:2] if handle[0] == "net" else handle
            if key not in leaves:
                leaves.append(key)
            text = f"i{leaves.index(key)}"
            rename[source] = f"(~{text})" if handle[0] == "net" and handle[2] else text
        folder = Path(self.options.scratch)
        stem = folder / f"remap_{len(self.patch_cells)}"
        ports = [f"i{index}" for index in range(len(leaves))]
        module = [f"module remap({', '.join(ports + ['y'])});"]
        module += [f"  input {port};" for port in ports]
        module += ["  output y;", f"  assign y = {verilog_text(cell.functions[pin], rename)};", "endmodule"]
        stem.with_suffix(".v").write_text("\n".join(module) + "\n")
        # Yosys's default ABC script stops with status B on the kit's Liberty files, so
        # a few plain mapping scripts are tried and the one with the fewest cells is kept.
        scripts = ["+strash;dch;amap", "+strash;dch;map", "+strash;dch;map,-a"]
        commands = [f"read_verilog {stem}.v", "synth -top remap -flatten -noabc", "design -save start"]
        for index, abc_script in enumerate(scripts):
            commands += ["design -load start", f"abc -liberty {self.spare_liberty} -script {abc_script}",
                         "opt_clean", f"write_verilog -noattr {stem}_{index}.v"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands), "-l", f"{stem}.log"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"remap of {name}: yosys failed, see {stem}.log")
        mapped = min((read_netlist(f"{stem}_{index}.v") for index in range(len(scripts))),
                     key=lambda netlist: len(netlist.instances))
        design = Design(mapped, self.cells, {}, [])
        local = {}
        for index, leaf in enumerate(leaves):
            if leaf[0] == "net":
                local[f"i{index}"] = ("net", leaf[1])
            else:
                local[f"i{index}"] = self.source(leaf)

        def resolve(net):
            if net in local:
                return local[net]
            if net in (CONST0, CONST1):
                return ("const", 1 if net == CONST1 else 0)
            driver = design.driver.get(net)
            if driver is None:
                raise Failure(f"remap of {name}: net {net} of the mapped gate is undriven")
            inst, _ = driver
            if design.kind[inst] == "assign":
                local[net] = resolve(design.pins[inst]["A"])
                return local[net]
            kind = mapped.instances[inst].cell.replace(SPARE_VT, "")
            if kind not in LOGIC_KINDS:
                raise Failure(f"remap of {name}: ABC used {mapped.instances[inst].cell}, not a spare kind")
            spare_cell = self.cells_of_kind[kind]
            wired = {source: resolve(design.pins[inst][source]) for source in spare_cell.inputs}
            local[net] = ("cell", self.add_cell(kind, wired, f"{name} ({cell.name}, remapped)"))
            return local[net]
        kinds = sorted({instance.cell.replace(SPARE_VT, "") for instance in mapped.instances.values()})
        self.notes.append(f"{name} ({cell.name}) is not a spare kind; remapped onto {', '.join(kinds)}")
        return resolve("y")

    def write_spare_liberty(self):
        """A Liberty of the spare logic kinds alone, cut from the kit's LVT TT files."""
        wanted = {kind + SPARE_VT for kind in LOGIC_KINDS}
        header = None
        groups = []
        for path in liberty_paths(self.options.platform):
            if "_LVT_" not in path.name:
                continue
            opener = gzip.open if path.name.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
                if match.group(1) not in wanted:
                    continue
                depth = 0
                for index in range(match.end() - 1, len(text)):
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            groups.append(text[match.start():index + 1])
                            wanted.discard(match.group(1))
                            break
                if header is None:
                    first = re.search(r"^\s*cell\s*\(", text, re.M)
                    header = text[:first.start()]
        if wanted or header is None:
            raise Failure(f"liberty: spare kinds {sorted(wanted)} not found in the LVT TT files")
        path = Path(self.options.scratch) / "spare_kinds.lib"
        path.write_text(header + "\n".join(groups) + "\n}\n")
        self.spare_liberty = path

    # Whole patch

    def run(self):
        self.read_spares()
        self.used = []
        base_values, _, changed_before = self.compare(self.base, self.options.seed)
        self.changed = changed_before
        if not changed_before:
            raise Failure("no endpoint differs between the base and the resynthesised netlist")
        self.live_before = live_cells(self.base)

        # Ties first, so that a constant moves only wiring
        if self.retie():
            self.apply(self.base_netlist)
            self.base = Design(self.base_netlist, self.cells, self.hold, self.ignored)
            self.moves_applied = len(self.moves)
        else:
            self.moves_applied = 0
        base_values, self.resynthesised_values, remaining = self.compare(self.base, self.options.seed)

        # Cones of the endpoints that still differ
        self.base_values = base_values
        self.build_index(base_values)
        self.memo = {}
        self.gates = {}
        self.roots = []
        points_base = self.base.endpoints()
        points_resynthesised = self.resynthesised.endpoints()
        for key in remaining:
            base_inst, base_pin = points_base[key]
            resynthesised_inst, resynthesised_pin = points_resynthesised[key]
            if key.startswith("gate:"):
                base_pin = resynthesised_pin = "ENA"
            if key.startswith("out:"):
                net = resynthesised_pin
                self.context_place = self.driver_place(self.base, base_pin)
            else:
                net = self.resynthesised.pins[resynthesised_inst].get(resynthesised_pin)
                self.context_place = self.place_of(base_inst)
            if net is None:
                raise Failure(f"endpoint {key} is open in the resynthesised netlist")
            handle = self.implement(net)
            if key.startswith("reg:") and flop_sense(self.base, base_inst) != flop_sense(self.resynthesised,
                                                                                          resynthesised_inst):
                handle = invert(handle)
            self.roots.append((key, base_inst, base_pin, handle))

        # Gates onto spares
        self.write_spare_liberty()
        self.tables = self.kind_tables()
        self.patch_cells = []
        self.built = {}
        root_sources = []
        for key, inst, pin, handle in self.roots:
            source = self.source(handle)
            # A port keeps its net, so a buffer of its own drives it from the patch
            if inst == "port":
                index = self.add_cell("BUFx2", {"A": source}, f"drive of port {pin}")
                self.port_cells[index] = pin
                source = ("cell", index)
            root_sources.append((key, inst, pin, source))
        self.place_cells(root_sources)
        self.wire(root_sources)

        # Result on the base, checked once more with other vectors
        self.apply(self.base_netlist, start=self.moves_applied)
        self.base = Design(self.base_netlist, self.cells, self.hold, self.ignored)
        for seed in (self.options.seed + 1, self.options.seed + 2):
            _, _, left = self.compare(self.base, seed)
            if left:
                raise Failure(f"the patched base still differs at {len(left)} endpoints: {', '.join(left[:6])}")
        self.dead = sorted(self.live_before - live_cells(self.base) - self.spare_names)

    def place_cells(self, root_sources):
        """Chooses a spare for every patch cell, near its sinks and sources."""
        count = len(self.patch_cells)
        sinks = {index: [] for index in range(count)}
        feeds = {index: [] for index in range(count)}
        for key, inst, pin, source in root_sources:
            if source[0] == "cell":
                place = self.driver_place(self.base, pin) if inst == "port" else self.place_of(inst)
                sinks[source[1]].append(place)
        for index, cell in enumerate(self.patch_cells):
            for source in cell["inputs"].values():
                if source[0] == "cell":
                    feeds[index].append(source[1])
                    sinks[source[1]].append(("cell", index))
        self.chosen = {}

        def fixed_points(index):
            points = []
            for sink in sinks[index]:
                if isinstance(sink, tuple) and len(sink) == 2 and sink[0] == "cell":
                    if sink[1] in self.chosen:
                        points.append(self.chosen[sink[1]]["place"])
                elif sink is not None:
                    points.append(sink)
            for source in self.patch_cells[index]["inputs"].values():
                if source[0] == "net":
                    points.append(self.driver_place(self.base, source[1]))
                elif source[0] == "cell" and source[1] in self.chosen:
                    points.append(self.chosen[source[1]]["place"])
            return points

        # Sinks first, then a second pass with every neighbour placed
        for sweep in range(2):
            for index in reversed(range(count)):
                kind = self.patch_cells[index]["kind"]
                if index in self.chosen:
                    self.give_back(kind, self.chosen.pop(index))
                self.chosen[index] = self.take_spare(kind, fixed_points(index))

        # Swaps between cells of one kind while they shorten the wiring
        for _ in range(10):
            swapped = False
            for first, second in itertools.combinations(range(count), 2):
                if self.patch_cells[first]["kind"] != self.patch_cells[second]["kind"]:
                    continue
                one, other = self.chosen[first], self.chosen[second]
                now = spare_cost(one, fixed_points(first)) + spare_cost(other, fixed_points(second))
                self.chosen[first], self.chosen[second] = other, one
                if spare_cost(other, fixed_points(first)) + spare_cost(one, fixed_points(second)) < now - 1e-6:
                    swapped = True
                else:
                    self.chosen[first], self.chosen[second] = one, other
            if not swapped:
                break

    def wire(self, root_sources):
        outputs = {}
        for index, cell in enumerate(self.patch_cells):
            spare = self.chosen[index]
            net = self.port_cells.get(index) or self.new_net()
            outputs[index] = net
            self.spare_outputs[spare["name"]] = (self.cells_of_kind[cell["kind"]].outputs[0], net)
        ties = {}

        def net_of(source, place):
            if source[0] == "net":
                return source[1]
            if source[0] == "cell":
                return outputs[source[1]]
            key = (source[1], place)
            if key not in ties:
                spare = self.take_spare(TIE_KINDS[source[1]], [place])
                net = self.new_net()
                self.spare_outputs[spare["name"]] = (self.cells_of_kind[TIE_KINDS[source[1]]].outputs[0], net)
                self.used.append({"spare": spare, "kind": TIE_KINDS[source[1]],
                                  "function": f"constant {source[1]}", "reason": "constant of the patch"})
                ties[key] = net
            return ties[key]

        for index, cell in enumerate(self.patch_cells):
            spare = self.chosen[index]
            self.spare_inputs[spare["name"]] = {pin: net_of(source, spare["place"])
                                                for pin, source in cell["inputs"].items()}
            kind_cell = self.cells_of_kind[cell["kind"]]
            text = kind_cell.pins[kind_cell.outputs[0]].function
            self.used.append({"spare": spare, "kind": cell["kind"],
                              "function": f"{kind_cell.outputs[0]} = {text}", "reason": cell["origin"]})
        for key, inst, pin, source in root_sources:
            if inst == "port":
                driver = self.base.driver.get(pin)
                if driver and driver[0] != "port":
                    self.port_drivers.append((driver[0], driver[1]))
                continue
            self.moves.append((inst, pin, net_of(source, self.place_of(inst))))

    def apply(self, netlist, start=0):
        apply_edits(netlist, self.cells, self.moves[start:], self.spare_inputs, self.spare_outputs,
                    self.port_drivers)

    # Report

    def result(self):
        connections = []
        disconnections = []
        for inst, pin, net in self.moves:
            disconnections.append({"inst": inst, "pin": pin})
            connections.append({"inst": inst, "pin": pin, "net": net})
        for inst, pin in self.port_drivers:
            disconnections.append({"inst": inst, "pin": pin})
        for spare, pins in sorted(self.spare_inputs.items()):
            for pin, net in sorted(pins.items()):
                disconnections.append({"inst": spare, "pin": pin})
                connections.append({"inst": spare, "pin": pin, "net": net})
        for spare, (pin, net) in sorted(self.spare_outputs.items()):
            connections.append({"inst": spare, "pin": pin, "net": net})
        used = sorted({entry["spare"]["name"] for entry in self.used})
        points = self.base.endpoints()
        changed = [points[key][0] for key in self.changed if key.startswith("reg:")]
        relied = len(self.proved)
        return {
            "base": self.base_path,
            "resynthesised": self.resynthesised_path,
            "changed_registers": changed,
            "connections": connections,
            "disconnections": disconnections,
            "new_nets": list(self.new_nets),
            "dead_base_cells": self.dead,
            "spares_used": used,
            "proof": {"cut_points": relied, "proved": sum(1 for value in self.proved.values() if value)},
        }


def invert(handle):
    if handle[0] == "const":
        return ("const", 1 - handle[1])
    if handle[0] == "net":
        return ("net", handle[1], not handle[2])
    raise Failure("a register's data pin of the other sense needs an inverter after a gate; not handled")


def flop_sense(design, name):
    """True when the next shared value follows D, False when it is D's inverse."""
    model = design.flops[name]
    words = [0] * len(model["inputs"])
    index = model["inputs"].index("D")
    words[index] = 1
    high = model["next"](1, *words)
    words[index] = 0
    low = model["next"](1, *words)
    if (high, low) == (1, 0):
        return True
    if (high, low) == (0, 1):
        return False
    raise Failure(f"the next state of {name} does not follow its D pin with the other inputs low")


def live_cells(design):
    live = set()
    stack = []
    for name, kind in design.kind.items():
        if kind in ("ff", "macro", "icg"):
            stack.extend(net for pin, net in design.pins[name].items()
                         if design.cell(name).pins[pin.split("[")[0]].direction == "input")
    stack.extend(design.netlist.output_bits())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if design.kind.get(name) in ("comb", "assign") and name not in live:
            live.add(name)
            inputs = ["A"] if design.kind[name] == "assign" else design.cell(name).inputs
            stack.extend(design.pins[name][pin] for pin in inputs if design.pins[name].get(pin))
    return {name for name in live if not name.startswith("$assign")}


def set_pin(netlist, cells, inst, pin, net):
    instance = netlist.instances.get(inst)
    if instance is None:
        raise Failure(f"patch: no instance {inst} in {netlist.path}")
    cell = cells[instance.cell]
    base, _, bit = pin.partition("[")
    if base not in cell.pins:
        raise Failure(f"patch: {instance.cell} ({inst}) has no pin {pin}")
    if bit:
        width = cell.pins[base].width
        bits = instance.connections.get(base) or [None] * width
        bits = [value if value is not None else "" for value in bits]
        bits[width - 1 - int(bit[:-1])] = net or ""
        if any(not value for value in bits):
            raise Failure(f"patch: bus pin {inst}/{base} would be left partly open")
        instance.connections[base] = bits
    else:
        instance.connections[pin] = [net] if net else []


def apply_edits(netlist, cells, moves, spare_inputs, spare_outputs, port_drivers):
    for inst, pin, net in moves:
        set_pin(netlist, cells, inst, pin, net)
    for inst, pin in port_drivers:
        set_pin(netlist, cells, inst, pin, None)
    for inst, pins in spare_inputs.items():
        for pin, net in pins.items():
            set_pin(netlist, cells, inst, pin, net)
    for inst, (pin, net) in spare_outputs.items():
        set_pin(netlist, cells, inst, pin, net)


# Output

def write_report(patch, result, folder):
    lines = [f"Functional patch of {result['base']}", f"from {result['resynthesised']}", ""]
    lines.append("Changed endpoints:")
    lines += [f"  {key}" for key in patch.changed]
    lines.append("")
    lines.append("Spares used:")
    for entry in patch.used:
        spare = entry["spare"]
        name = spare["name"]
        pins = dict(patch.spare_inputs.get(name, {}))
        output = patch.spare_outputs.get(name)
        wiring = ", ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        if output:
            wiring = f"{wiring}{', ' if wiring else ''}{output[0]} drives {output[1]}"
        lines.append(f"  {name} at ({spare['place'][0]:.3f}, {spare['place'][1]:.3f}) um: "
                     f"{entry['function']}; {wiring}; {entry['reason']}")
    lines.append("")
    lines.append("Base pins moved to a new driver:")
    for inst, pin, net in patch.moves:
        lines.append(f"  {inst}/{pin} -> {net}")
    for inst, pin in patch.port_drivers:
        lines.append(f"  {inst}/{pin} left open (its port has a new driver)")
    lines.append("")
    lines.append(f"Dead base cells, left in place: {len(result['dead_base_cells'])}")
    lines += [f"  {name}" for name in result["dead_base_cells"]]
    lines.append("")
    proof = result["proof"]
    lines.append(f"Cut points taken while the patch was built: {proof['cut_points']}, proved: {proof['proved']} "
                 f"(candidates disproved and passed over: {patch.rejected})")
    for first, second, method, inputs, verdict in patch.prover.log:
        lines.append(f"  {first} = {second}: {method} over {inputs} inputs, "
                     f"{'proved' if verdict else 'differs' if verdict is False else 'undecided'}")
    if patch.notes:
        lines.append("")
        lines += patch.notes
    (Path(folder) / "patch.txt").write_text("\n".join(lines) + "\n")


def load_cells(platform):
    return read_liberty(liberty_paths(platform))


def parse_holds(values):
    holds = {}
    for value in values:
        name, _, level = value.partition("=")
        if level not in ("0", "1"):
            raise Failure(f"hold {value}: give PORT=0 or PORT=1")
        holds[name] = int(level)
    return holds


def command_patch(options):
    cells = load_cells(options.platform)
    options.hold = parse_holds(options.hold)
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    scratch = tempfile.mkdtemp(prefix="eco_patch_")
    options.scratch = scratch
    try:
        patch = Patch(cells, options.base, options.def_file, options.resynthesised, options)
        patch.run()
        result = patch.result()
        if result["proof"]["cut_points"] != result["proof"]["proved"]:
            raise Failure("a cut point is not proved")
    finally:
        if not options.keep_scratch:
            shutil.rmtree(scratch, ignore_errors=True)
    (folder / "patch.json").write_text(json.dumps(result, indent=1) + "\n")
    write_report(patch, result, folder)
    registers = ", ".join(result["changed_registers"])
    print(f"eco-patch: {len(patch.changed)} endpoints differ ({registers})")
    print(f"eco-patch: {len(result['spares_used'])} spares, {len(patch.moves)} base pins moved, "
          f"{len(result['dead_base_cells'])} dead base cells, cut points proved "
          f"{result['proof']['proved']} of {result['proof']['cut_points']}")
    print(f"eco-patch: wrote {folder / 'patch.json'} and {folder / 'patch.txt'}")
    return 0


def command_check(options):
    """Applies patch.json to the base netlist and simulates it against the resynthesised netlist."""
    cells = load_cells(options.platform)
    holds = parse_holds(options.hold)
    patch = json.loads(Path(options.patch).read_text())
    for key in ("base", "resynthesised", "changed_registers", "connections", "disconnections", "new_nets",
                "dead_base_cells", "spares_used", "proof"):
        if key not in patch:
            raise Failure(f"check: {options.patch} has no '{key}'")
    base = read_netlist(patch["base"])
    before = Design(base, cells, holds, options.ignore_outputs)
    existing = set(before.driver) | set(before.loads) | base.wires

    # Metal only: a base cell's pin changes only when it is listed as moved
    disconnected = {(entry["inst"], entry["pin"]) for entry in patch["disconnections"]}
    for entry in patch["connections"]:
        spare = SPARE_NAME.match(entry["inst"])
        if not spare and (entry["inst"], entry["pin"]) not in disconnected:
            raise Failure(f"check: {entry['inst']}/{entry['pin']} is connected without being disconnected first")
        if entry["net"] not in existing and entry["net"] not in patch["new_nets"]:
            raise Failure(f"check: net {entry['net']} is neither in the base nor a new net")
    for net in patch["new_nets"]:
        if net in existing:
            raise Failure(f"check: new net {net} already exists in the base")
    for name in patch["spares_used"]:
        if not SPARE_NAME.match(name) or name not in base.instances:
            raise Failure(f"check: {name} is listed as a used spare but is no spare of the base")
    connected = {(entry["inst"], entry["pin"]) for entry in patch["connections"]}
    for inst, pin in sorted(disconnected - connected):
        instance = base.instances.get(inst)
        cell = cells.get(instance.cell) if instance else None
        if cell is None or pin.split("[")[0] not in cell.pins:
            raise Failure(f"check: disconnected pin {inst}/{pin} does not exist")
        if cell.pins[pin.split("[")[0]].direction == "input":
            raise Failure(f"check: input {inst}/{pin} is disconnected and left open")
    for entry in patch["disconnections"]:
        set_pin(base, cells, entry["inst"], entry["pin"], None)
    for entry in patch["connections"]:
        set_pin(base, cells, entry["inst"], entry["pin"], entry["net"])
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    patched_path = folder / "patched.v"
    write_netlist(base, patched_path)

    patched = Design(read_netlist(patched_path), cells, holds, options.ignore_outputs)
    resynthesised = Design(read_netlist(patch["resynthesised"]), cells, holds, options.ignore_outputs)
    for net, loads in patched.loads.items():
        if patched.driver.get(net) is None and net not in (CONST0, CONST1) and net in patch["new_nets"]:
            raise Failure(f"check: new net {net} has loads but no driver")
    width = options.vectors
    mask = (1 << width) - 1
    registers = {f"reg:{register_name(name)}" for name in patch["changed_registers"]}
    points = resynthesised.endpoints()
    missing = sorted(registers - set(points))
    if missing:
        raise Failure(f"check: changed registers not in the resynthesised netlist: {', '.join(missing)}")
    wrong = set()
    total = 0
    for round_index in range(options.rounds):
        word = source_words(f"check{options.seed}/{round_index}", width)
        patched_points = patched.endpoint_values(patched.simulate(word, mask), mask)
        resynthesised_points = resynthesised.endpoint_values(resynthesised.simulate(word, mask), mask)
        if set(patched_points) != set(resynthesised_points):
            extra = sorted(set(patched_points) ^ set(resynthesised_points))
            raise Failure(f"check: endpoints differ in name: {', '.join(extra[:6])}")
        for key in resynthesised_points:
            if patched_points[key] != resynthesised_points[key]:
                wrong.add(key)
        total += width
    changed_wrong = sorted(wrong & registers)
    other_wrong = sorted(wrong - registers)
    print(f"eco-patch-check: {len(registers)} changed registers and {len(points) - len(registers)} other "
          f"endpoints over {total} random vectors")
    if changed_wrong or other_wrong:
        raise Failure(f"check: the patched base differs from the resynthesised netlist at "
                      f"{len(changed_wrong)} changed registers and {len(other_wrong)} other endpoints: "
                      f"{', '.join((changed_wrong + other_wrong)[:6])}")
    print(f"eco-patch-check: pass, the patched base ({patched_path}) equals the resynthesised netlist "
          f"at every endpoint")
    return 0


def command_selftest(options):
    """Runs the cases of the case folder: each one must pass, or fail for its planted reason."""
    cases = json.loads((Path(options.cases) / "cases.json").read_text())
    folder = Path(options.out)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    failures = 0
    for case in cases:
        out = folder / case["name"]
        arguments = [sys.executable, __file__, "--platform", options.platform]
        arguments += [part.replace("{selftest}", str(folder)).replace("{out}", str(out))
                      for part in case["arguments"]]
        result = subprocess.run(arguments, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (folder / f"{case['name']}.log").write_text(output)
        expected = case.get("expect")
        if expected is None:
            good = result.returncode == 0
            verdict = "passes" if good else f"should pass but failed: {output.strip().splitlines()[-1:]}"
        else:
            lines = [line for line in output.splitlines()
                     if line.startswith(("eco-patch: FAIL", "eco-patch-check: FAIL"))]
            good = result.returncode != 0 and any(re.search(expected, line) for line in lines)
            verdict = (f"detected: {lines[0]}" if good
                       else f"should fail with '{expected}', got {lines or result.returncode}")
        print(f"  {case['name']}: {verdict}")
        failures += not good
    if failures:
        print(f"eco-patch-selftest: FAIL, {failures} of {len(cases)} cases")
        return 1
    print(f"eco-patch-selftest: pass, {len(cases)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    parser.add_argument("--platform", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    patch = commands.add_parser("patch")
    patch.add_argument("--base", required=True)
    patch.add_argument("--def", dest="def_file", required=True)
    patch.add_argument("--resynthesised", required=True)
    patch.add_argument("--out", required=True)
    patch.add_argument("--seed", type=int, default=1)
    patch.add_argument("--vectors", type=int, default=1024)
    patch.add_argument("--candidates", type=int, default=8)
    patch.add_argument("--exhaustive-inputs", type=int, default=20)
    patch.add_argument("--sat-seconds", type=int, default=120)
    patch.add_argument("--max-gates", type=int, default=200)
    patch.add_argument("--keep-scratch", action="store_true")

    check = commands.add_parser("check")
    check.add_argument("--patch", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--vectors", type=int, default=1024)
    check.add_argument("--rounds", type=int, default=4)

    for command in (patch, check):
        command.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"])
        command.add_argument("--ignore-outputs", action="append", default=["scan_out*"])

    selftest = commands.add_parser("selftest")
    selftest.add_argument("--cases", required=True)
    selftest.add_argument("--out", required=True)

    options = parser.parse_args()
    sys.setrecursionlimit(20000)
    prefix = "eco-patch-check" if options.command == "check" else "eco-patch"
    try:
        if options.command == "patch":
            return command_patch(options)
        if options.command == "check":
            return command_check(options)
        return command_selftest(options)
    except Failure as failure:
        print(f"{prefix}: FAIL {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{prefix}: FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
