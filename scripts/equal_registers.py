#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

LIMITS = [
    "bits that are equal only on the states the design reaches, because next-state functions are "
    "compared for every value of the bits they read",
    "registers whose equality rests on their own past values, such as two counters reset together, "
    "because the classes start with every register apart",
    "registers on clock nets of different classes, such as a gated register and a free-running one "
    "that holds its value through a multiplexer",
    "registers with an asynchronous clear or preset whose next-state logic differs in structure",
]

SIGNATURE_BITS = 256
SOLVER_TIMEOUT_MS = 60000
SWEEP_LIMIT = 200
ROUND_LIMIT = 64


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# LIBERTY FUNCTIONS
# Precedence from high to low: ! and ', then ^, then * & and juxtaposition, then + |.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                fail(f"liberty: unbalanced parentheses in function \"{text}\"")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            fail(f"liberty: cannot read function \"{text}\"")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "(!")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek()[0] != "end":
        fail(f"liberty: trailing text in function \"{text}\"")
    return tree


def function_names(tree, names):
    if tree[0] == "var":
        names.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_names(child, names)
    return names


def python_text(tree, order):
    kind = tree[0]
    if kind == "var":
        return f"p{order[tree[1]]}"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_text(tree[1], order)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], order)} {symbol} {python_text(tree[2], order)})"


def compile_function(tree, pins):
    order = {pin: index for index, pin in enumerate(pins)}
    missing = function_names(tree, set()) - set(order)
    if missing:
        fail(f"liberty: function reads unknown pins {sorted(missing)}")
    arguments = ", ".join([f"p{index}" for index in range(len(pins))] + ["mask"])
    return eval(f"lambda {arguments}: {python_text(tree, order)}")


def smt_text(tree, terms):
    kind = tree[0]
    if kind == "var":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], terms)})"
    return f"({kind} {smt_text(tree[1], terms)} {smt_text(tree[2], terms)})"


# LIBERTY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = None
        self.inputs = []
        self.outputs = []

    def function(self, pin):
        """Input names, compiled function and tree behind a class definition."""
        if pin == "next_state":
            return self.data_pins, self.next_state, self.next_state_tree
        if pin == "clock":
            return self.clock_pins, self.clock, self.clock_tree
        if pin in ("clear", "preset"):
            return self.controls[pin]
        return self.inputs, self.compiled[pin], self.trees[pin]


def group_spans(text, start, end):
    """Top-level groups between start and end as (header, open, close)."""
    spans = []
    depth = 0
    header_start = start
    for match in re.finditer(r"[{};]", text[start:end]):
        position = start + match.start()
        symbol = match.group()
        if symbol == "{":
            if depth == 0:
                opening = position
                header = text[header_start:position]
            depth += 1
        elif symbol == "}":
            depth -= 1
            if depth < 0:
                fail("liberty: unbalanced braces")
            if depth == 0:
                spans.append((header.strip(), opening, position))
                header_start = position + 1
        elif depth == 0:
            header_start = position + 1
    return spans


def own_text(text, opening, closing):
    pieces = []
    position = opening + 1
    for _, child_open, child_close in group_spans(text, opening + 1, closing):
        pieces.append(text[position:child_open])
        position = child_close + 1
    pieces.append(text[position:closing])
    return "".join(pieces)


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*(\"[^\"]*\"|[^;]+);", text)
    if not match:
        return None
    return match.group(1).strip().strip('"')


def group_name(header):
    match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", header)
    return (match.group(1), match.group(2).strip()) if match else (header, "")


def read_cell(text, name, opening, closing):
    cell = Cell(name)
    cell_text = own_text(text, opening, closing)
    flop = None
    opaque = []
    gating = attribute(cell_text, "clock_gating_integrated_cell")
    if gating:
        opaque.append(("clock_gating_integrated_cell", gating))
    for header, child_open, child_close in group_spans(text, opening + 1, closing):
        kind, argument = group_name(header)
        body = own_text(text, child_open, child_close)
        if kind in ("pin", "bus", "bundle"):
            direction = attribute(body, "direction")
            if direction is None:
                fail(f"liberty: pin {argument} of {name} has no direction")
            cell.directions[argument] = direction
            function = attribute(body, "function")
            state_function = attribute(body, "state_function")
            if function is not None:
                cell.functions[argument] = function
            if state_function is not None:
                opaque.append((argument, "state_function", state_function))
        elif kind == "ff":
            variables = [part.strip() for part in argument.split(",")]
            flop = {
                "variables": variables,
                "clocked_on": attribute(body, "clocked_on"),
                "next_state": attribute(body, "next_state"),
                "clear": attribute(body, "clear"),
                "preset": attribute(body, "preset"),
            }
            if flop["clocked_on"] is None or flop["next_state"] is None:
                fail(f"liberty: flip-flop group of {name} lacks clocked_on or next_state")
        elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
            opaque.append((kind, argument, re.sub(r"\s+", " ", body)))
    unknown = [pin for pin, direction in cell.directions.items() if direction not in ("input", "output", "internal")]
    if unknown:
        fail(f"liberty: pin {unknown[0]} of {name} is neither input, output nor internal")
    cell.inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
    cell.outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
    if flop:
        cell.kind = "flop"
        variables = flop["variables"]
        tree = parse_function(flop["next_state"])
        cell.data_pins = sorted(function_names(tree, set()))
        cell.next_state = compile_function(tree, cell.data_pins)
        cell.next_state_tree = tree
        cell.clock_pins = sorted(function_names(parse_function(flop["clocked_on"]), set()))
        cell.clock = compile_function(parse_function(flop["clocked_on"]), cell.clock_pins)
        cell.clock_tree = parse_function(flop["clocked_on"])
        cell.controls = {}
        for control in ("clear", "preset"):
            if flop[control]:
                control_tree = parse_function(flop[control])
                control_pins = sorted(function_names(control_tree, set()))
                cell.controls[control] = (control_pins, compile_function(control_tree, control_pins), control_tree)
        cell.output_phase = {}
        for pin in cell.outputs:
            if pin not in cell.functions:
                fail(f"liberty: output {pin} of flip-flop {name} has no function")
            tree = parse_function(cell.functions[pin])
            if function_names(tree, set()) - set(variables):
                fail(f"liberty: output {pin} of {name} reads more than the stored state")
            evaluate = compile_function(tree, variables + [""] * (2 - len(variables)))
            value = evaluate(0b10, 0b01, 0b11)
            if value not in (0b10, 0b01):
                fail(f"liberty: output {pin} of {name} is not the state or its complement")
            cell.output_phase[pin] = 0 if value == 0b10 else 1
        # The bit a cell loads is taken as its data value, so a cell that stores !D holds the
        # complement of its register bit.
        cell.stores_complement = cell.next_state(*[0] * len(cell.data_pins), 1) & 1
    elif opaque:
        cell.kind = "opaque"
        cell.signature = (tuple(cell.inputs), tuple(cell.outputs), tuple(sorted(map(str, opaque))))
    elif cell.outputs and all(pin in cell.functions for pin in cell.outputs):
        cell.kind = "logic"
        cell.compiled = {}
        cell.trees = {}
        for pin in cell.outputs:
            tree = parse_function(cell.functions[pin])
            cell.trees[pin] = tree
            cell.compiled[pin] = compile_function(tree, cell.inputs)
    elif not cell.functions:
        cell.kind = "box"
    else:
        fail(f"liberty: {name} has outputs both with and without a function")
    return cell


def read_liberty(paths, needed):
    cells = {}
    for path in paths:
        if not needed - set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"liberty: cannot read {path}: {error}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in needed or name in cells:
                continue
            opening = match.end() - 1
            depth = 0
            for brace in re.finditer(r"[{}]", text[opening:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    closing = opening + brace.start()
                    break
            else:
                fail(f"liberty: cell {name} in {path} is not closed")
            cells[name] = read_cell(text, name, opening, closing)
    missing = needed - set(cells)
    if missing:
        fail(f"liberty: no cell {', '.join(sorted(missing)[:8])} in the libraries given")
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(
    r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)"
)


def tokenize(text):
    tokens = []
    for line_number, line in enumerate(text.split("\n"), 1):
        for match in NETLIST_TOKEN.finditer(line):
            escaped, name, constant, number, symbol = match.groups()
            if escaped:
                tokens.append(("id", escaped[1:], line_number))
            elif name:
                tokens.append(("id", name, line_number))
            elif constant:
                tokens.append(("const", constant, line_number))
            elif number:
                tokens.append(("num", int(number), line_number))
            else:
                tokens.append(("sym", symbol, line_number))
    return tokens


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(c * width if c in "xXzZ?" else bin(int(c, 1 << width))[2:].zfill(width) for c in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["'x" if bit in "xXzZ?" else "'" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.aliases = {}
        self.instances = []
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"netlist: cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", "", text)
        self.tokens = tokenize(text)
        self.position = 0
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", None, "end")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            want = value if value is not None else kind
            fail(f"netlist: line {token[2]}: expected {want}, found {token[1]!r}")
        self.position += 1
        return token

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            self.take("id", "module")
            modules += 1
            if modules > 1:
                fail(f"netlist: line {self.peek()[2]}: more than one module, the check reads a flat netlist")
            self.take("id")
            if self.peek()[1] == "(":
                while self.take()[1] != ")":
                    pass
            self.take("sym", ";")
            while self.peek()[1] != "endmodule":
                if self.peek()[0] == "end":
                    fail("netlist: module is not closed")
                self.statement()
            self.take("id", "endmodule")
        if modules == 0:
            fail("netlist: no module")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("sym", "[")
        high = self.take("num")[1]
        self.take("sym", ":")
        low = self.take("num")[1]
        self.take("sym", "]")
        return (high, low)

    def statement(self):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            line = self.take()[2]
            if keyword == "inout":
                fail(f"netlist: line {line}: inout ports are not read")
            span = self.range()
            while True:
                name = self.take("id")[1]
                if span:
                    self.ranges[name] = span
                if keyword == "input":
                    self.inputs.append(name)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
            self.take("sym", ";")
        elif keyword == "assign":
            line = self.take()[2]
            left = self.expression()
            self.take("sym", "=")
            right = self.expression()
            self.take("sym", ";")
            if len(left) != len(right):
                fail(f"netlist: line {line}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target.startswith("'"):
                    fail(f"netlist: line {line}: assign to a constant")
                self.aliases[target] = source
        elif self.peek()[0] == "id":
            _, master, line = self.take("id")
            if self.peek()[1] == "#":
                fail(f"netlist: line {line}: parameters on instance of {master} are not read")
            name = self.take("id")[1]
            self.take("sym", "(")
            pins = {}
            while self.peek()[1] != ")":
                self.take("sym", ".")
                pin = self.take("id")[1]
                self.take("sym", "(")
                pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take("sym", ")")
                if self.peek()[1] != ")":
                    self.take("sym", ",")
            self.take("sym", ")")
            self.take("sym", ";")
            self.instances.append((master, name, pins, line))
        else:
            token = self.peek()
            fail(f"netlist: line {token[2]}: cannot read statement at {token[1]!r}")

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.take()[1]
                inner = self.expression()
                self.take("sym", "}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
            self.take("sym", "}")
            return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] == "id":
            name = self.take()[1]
            if self.peek()[1] == "[":
                self.take()
                high = self.take("num")[1]
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = self.take("num")[1]
                self.take("sym", "]")
            elif name in self.ranges:
                high, low = self.ranges[name]
            else:
                return [name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        fail(f"netlist: line {token[2]}: cannot read connection at {token[1]!r}")

    def port_bits(self, names):
        bits = []
        for name in names:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# CLASSES
# A class is (id, phase). Equal ids with equal phases are the same function of the design's
# inputs and register states, equal ids with different phases are complements.
CONSTANT = 0


class Classes:
    def __init__(self):
        self.table = {("constant",): CONSTANT}
        self.definitions = {}
        self.patterns = {}

    def intern(self, key, definition=None, phase=0):
        identity = self.table.get(key)
        if identity is None:
            identity = len(self.table)
            self.table[key] = identity
            if definition is not None:
                self.definitions[identity] = (definition, phase)
        return identity

    def variable_patterns(self, count):
        if count not in self.patterns:
            rows = 1 << count
            mask = (1 << rows) - 1
            patterns = []
            for variable in range(count):
                block = (1 << (1 << variable)) - 1
                word = 0
                period = 1 << (variable + 1)
                for start in range(1 << variable, rows, period):
                    word |= block << start
                patterns.append(word)
            self.patterns[count] = (patterns, mask)
        return self.patterns[count]

    def gate(self, function, inputs, definition):
        """Class of a function of classes, canonical up to input order, phases and constants."""
        identities = sorted({identity for identity, _ in inputs if identity != CONSTANT})
        while True:
            if len(identities) > 12:
                key = ("wide", definition[0], definition[1], tuple(inputs))
                return (self.intern(key, definition), 0)
            patterns, mask = self.variable_patterns(len(identities))
            place = {identity: index for index, identity in enumerate(identities)}
            values = []
            for identity, phase in inputs:
                value = patterns[place[identity]] if identity in place else 0
                values.append(value ^ mask if phase else value)
            table = function(*values, mask)
            unused = None
            for index in range(len(identities)):
                pattern = patterns[index]
                shift = 1 << index
                if (table & pattern) >> shift == table & (mask ^ pattern):
                    unused = index
                    break
            if unused is None:
                break
            del identities[unused]
        phase = table & 1
        if phase:
            table ^= mask
        if not identities:
            return (CONSTANT, phase)
        if len(identities) == 1 and table == 0b10:
            return (identities[0], phase)
        key = ("gate", tuple(identities), table)
        return (self.intern(key, definition, phase), phase)


# DESIGN
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.flops = []
        self.logic = []
        self.undriven = set()
        for identity, (master, name, pins, line) in enumerate(netlist.instances):
            cell = cells[master]
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    fail(f"netlist: line {line}: {master} has no pin {pin}")
                if "'x" in nets:
                    fail(f"netlist: line {line}: pin {pin} of {name} is tied to an unknown value")
            for pin in cell.outputs:
                for bit, net in enumerate(pins.get(pin, [])):
                    if net.startswith("'"):
                        fail(f"netlist: line {line}: output {pin} of {name} is tied to a constant")
                    if net in self.driver or net in netlist.aliases:
                        fail(f"netlist: line {line}: net {net} has more than one driver")
                    self.driver[net] = (identity, pin, bit)
            if cell.kind == "flop":
                self.flops.append(identity)
            elif cell.kind != "box":
                self.logic.append(identity)
        for net in netlist.port_bits(netlist.inputs):
            if net in self.driver or net in netlist.aliases:
                fail(f"netlist: input {net} is also driven inside")
            self.driver[net] = ("input", net, 0)
        if not self.flops:
            fail("netlist: no registers")
        self.order = self.logic_order()

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                fail(f"netlist: assign loop through {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def fanin(self, identity):
        master, _, pins, _ = self.netlist.instances[identity]
        sources = []
        for pin in self.cells[master].inputs:
            for net in pins.get(pin, []):
                source = self.driver.get(self.resolve(net))
                if source and source[0] != "input" \
                        and self.cells[self.netlist.instances[source[0]][0]].kind in ("logic", "opaque"):
                    sources.append(source[0])
        return sources

    def logic_order(self):
        order = []
        state = {}
        for start in self.logic:
            if start in state:
                continue
            state[start] = 1
            stack = [(start, iter(self.fanin(start)))]
            while stack:
                identity, sources = stack[-1]
                for source in sources:
                    seen = state.get(source)
                    if seen is None:
                        state[source] = 1
                        stack.append((source, iter(self.fanin(source))))
                        break
                    if seen == 1:
                        fail(f"netlist: combinational loop through {self.netlist.instances[source][1]}")
                else:
                    stack.pop()
                    state[identity] = 2
                    order.append(identity)
        return order


class Round:
    """Net classes for one partition of the registers."""

    def __init__(self, design, classes, partition):
        self.design = design
        self.classes = classes
        self.partition = partition
        self.net_class = {}
        for identity in design.order:
            master, name, pins, _ = design.netlist.instances[identity]
            cell = design.cells[master]
            inputs = [self.single(pins, pin, name) for pin in cell.inputs]
            for pin in cell.outputs:
                nets = pins.get(pin, [])
                if not nets:
                    continue
                if cell.kind == "opaque":
                    result = (classes.intern(("opaque", cell.signature, pin, tuple(inputs))), 0)
                else:
                    result = classes.gate(cell.compiled[pin], inputs, (master, pin, tuple(inputs)))
                self.net_class[design.resolve(nets[0])] = result

    def value(self, net):
        net = self.design.resolve(net)
        if net in ("'0", "'1"):
            return (CONSTANT, int(net[1]))
        known = self.net_class.get(net)
        if known is not None:
            return known
        source = self.design.driver.get(net)
        if source is None:
            self.design.undriven.add(net)
            result = (self.classes.intern(("undriven", net)), 0)
        elif source[0] == "input":
            result = (self.classes.intern(("input", net)), 0)
        else:
            identity, pin, bit = source
            master, name, _, _ = self.design.netlist.instances[identity]
            cell = self.design.cells[master]
            if cell.kind == "flop":
                representative, phase = self.partition[identity]
                result = (self.classes.intern(("register", representative)), phase ^ cell.output_phase[pin])
            elif cell.kind == "box":
                result = (self.classes.intern(("box", name, pin, bit)), 0)
            else:
                fail(f"netlist: {name} is read before it is evaluated")
        self.net_class[net] = result
        return result

    def single(self, pins, pin, name):
        nets = pins.get(pin, [])
        if len(nets) != 1:
            fail(f"netlist: pin {pin} of {name} has {len(nets)} bits")
        return self.value(nets[0])

    def register_states(self):
        """Clock, controls and next-state class of every register."""
        states = {}
        classes = self.classes
        for identity in self.design.flops:
            master, name, pins, _ = self.design.netlist.instances[identity]
            cell = self.design.cells[master]
            data = [self.single(pins, pin, name) for pin in cell.data_pins]
            state = classes.gate(cell.next_state, data, (master, "next_state", tuple(data)))
            clock_inputs = [self.single(pins, pin, name) for pin in cell.clock_pins]
            clock = classes.gate(cell.clock, clock_inputs, (master, "clock", tuple(clock_inputs)))
            controls = []
            for control, (control_pins, function, _) in sorted(cell.controls.items()):
                inputs = [self.single(pins, pin, name) for pin in control_pins]
                controls.append((control, classes.gate(function, inputs, (master, control, tuple(inputs)))))
            states[identity] = (clock, tuple(controls), state)
        return states


def register_keys(states, find):
    keys = {}
    for identity, (clock, controls, state) in states.items():
        root, relation = find(state[0])
        state = (root, state[1] ^ relation)
        # With a clear or preset the phase stays in the key, because a control gives both
        # registers the same value.
        if controls:
            keys[identity] = (("register", clock, controls, state), 0)
        else:
            keys[identity] = (("register", clock, (), state[0]), state[1])
    return keys


# SIGNATURES
class Signatures:
    """Random words for every class, with the solver's counterexamples appended as extra bits."""

    def __init__(self, classes, cells, seed):
        self.classes = classes
        self.cells = cells
        self.seed = seed
        self.patterns = []

    def words(self, identities):
        width = SIGNATURE_BITS + len(self.patterns)
        mask = (1 << width) - 1
        needed = set()
        stack = list(identities)
        definitions = self.classes.definitions
        while stack:
            identity = stack.pop()
            if identity in needed or identity == CONSTANT:
                continue
            needed.add(identity)
            if identity in definitions:
                stack.extend(value[0] for value in definitions[identity][0][2])
        words = {CONSTANT: 0}
        for identity in sorted(needed):
            if identity not in definitions:
                generator = random.Random(f"{self.seed}:{identity}")
                word = generator.getrandbits(width)
                for position, pattern in enumerate(self.patterns, SIGNATURE_BITS):
                    if identity in pattern:
                        word = (word | (1 << position)) if pattern[identity] else (word & ~(1 << position))
                words[identity] = word
                continue
            (master, pin, inputs), phase = definitions[identity]
            _, function, _ = self.cells[master].function(pin)
            values = [words[value[0]] ^ mask if value[1] else words[value[0]] for value in inputs]
            word = function(*values, mask)
            words[identity] = word ^ mask if phase else word
        return words, mask


# PROOF
def smt_term(value):
    identity, phase = value
    if identity == CONSTANT:
        return "true" if phase else "false"
    return f"(not c{identity})" if phase else f"c{identity}"


def cone(classes, identities):
    needed = set()
    stack = list(identities)
    while stack:
        identity = stack.pop()
        if identity in needed or identity == CONSTANT:
            continue
        needed.add(identity)
        if identity in classes.definitions:
            stack.extend(value[0] for value in classes.definitions[identity][0][2])
    return needed


def prove(classes, cells, pairs, work):
    """The solver's verdict on each (first, second, relation) pair, with a counterexample for sat."""
    solver = shutil.which("z3")
    if solver is None:
        fail("solver: z3 is not on PATH, so candidate pairs cannot be proved")
    needed = cone(classes, [identity for pair in pairs for identity in pair[:2]])
    lines = [f"(set-option :timeout {SOLVER_TIMEOUT_MS})", "(set-option :produce-models true)"]
    for identity in sorted(needed):
        if identity not in classes.definitions:
            lines.append(f"(declare-const c{identity} Bool)")
            continue
        (master, pin, inputs), phase = classes.definitions[identity]
        names, _, tree = cells[master].function(pin)
        body = smt_text(tree, {name: smt_term(value) for name, value in zip(names, inputs)})
        # A class is kept in the phase that is 0 when its inputs are 0, which may be the complement
        # of the cell's own function.
        if phase:
            body = f"(not {body})"
        lines.append(f"(define-fun c{identity} () Bool {body})")
    for index, (first, second, relation) in enumerate(pairs):
        leaves = sorted(identity for identity in cone(classes, [first, second])
                        if identity not in classes.definitions)
        lines.append(f'(echo "pair {index}")')
        lines.append("(push 1)")
        lines.append(f"(assert (not (= c{first} {smt_term((second, relation))})))")
        lines.append("(check-sat)")
        if leaves:
            lines.append(f"(get-value ({' '.join(f'c{leaf}' for leaf in leaves)}))")
        lines.append("(pop 1)")
    path = os.path.join(work, "pairs.smt2")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True,
                                timeout=SOLVER_TIMEOUT_MS / 1000 * len(pairs) + 60)
    except subprocess.TimeoutExpired:
        fail("solver: z3 did not finish")
    blocks = re.split(r"^pair (\d+)$", result.stdout, flags=re.M)
    verdicts = {}
    for number, block in zip(blocks[1::2], blocks[2::2]):
        words = block.split()
        if not words or words[0] not in ("sat", "unsat", "unknown"):
            fail(f"solver: no verdict for pair {number}: {block.strip()[:200]!r}")
        model = {}
        if words[0] == "sat":
            model = {int(leaf): value == "true" for leaf, value in re.findall(r"\(c(\d+) (true|false)\)", block)}
        verdicts[int(number)] = (words[0], model)
    if len(verdicts) != len(pairs):
        fail(f"solver: {len(verdicts)} verdicts for {len(pairs)} pairs ({result.stderr.strip()[:200]!r})")
    return [verdicts[index] for index in range(len(pairs))]


def sweep(classes, cells, states, work, seed):
    """Next-state classes proved equal or complementary, as a union of class ids with parity."""
    parent = {}

    def find(identity):
        relation = 0
        while identity in parent:
            identity, step = parent[identity]
            relation ^= step
        return identity, relation

    signatures = Signatures(classes, cells, seed)
    proved = refuted = 0
    undecided = set()
    for _ in range(SWEEP_LIMIT):
        roots = {}
        for clock, controls, state in states.values():
            if not controls and state[0] != CONSTANT:
                roots.setdefault(clock, set()).add(find(state[0])[0])
        words, mask = signatures.words({root for members in roots.values() for root in members})
        pairs = []
        for clock, members in roots.items():
            groups = {}
            for root in sorted(members):
                word = words[root]
                phase = word & 1
                groups.setdefault(word ^ mask if phase else word, []).append((root, phase))
            for group in groups.values():
                first, first_phase = group[0]
                for root, phase in group[1:]:
                    if (first, root) not in undecided:
                        pairs.append((first, root, first_phase ^ phase))
        if not pairs:
            return find, proved, refuted, sorted(undecided)
        for (first, second, relation), (verdict, model) in zip(pairs, prove(classes, cells, pairs, work)):
            if verdict == "unsat":
                root, parity = find(second)
                parent[root] = (first, parity ^ relation)
                proved += 1
            elif verdict == "sat":
                signatures.patterns.append(model)
                refuted += 1
            else:
                undecided.add((first, second))
    fail(f"candidate pairs were still open after {SWEEP_LIMIT} solver rounds")


# CHECK
def check(netlist_path, liberty_paths, work, report):
    netlist = Netlist(netlist_path)
    cells = read_liberty(liberty_paths, {master for master, _, _, _ in netlist.instances})
    design = Design(netlist, cells)
    classes = Classes()
    partition = {identity: (identity, 0) for identity in design.flops}
    for rounds in range(1, ROUND_LIMIT + 1):
        current = Round(design, classes, partition)
        states = current.register_states()
        find, proved, refuted, undecided = sweep(classes, cells, states, work, rounds)
        keys = register_keys(states, find)
        table = {}
        updated = {}
        for identity in design.flops:
            key, phase = keys[identity]
            representative = table.setdefault(key, (identity, phase))
            updated[identity] = (representative[0], phase ^ representative[1])
        report(f"round {rounds}: {len(table)} register classes; next-state pairs proved {proved}, "
               f"refuted by a counterexample {refuted}, undecided {len(undecided)}")
        if updated == partition:
            return design, partition, undecided
        partition = updated
    fail(f"register classes did not settle in {ROUND_LIMIT} rounds")


def main():
    parser = argparse.ArgumentParser(description="register bits that equal or complement another")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    arguments = parser.parse_args()

    def report(line):
        print(f"equal registers: {line}", flush=True)

    report(arguments.netlist)
    try:
        with tempfile.TemporaryDirectory(prefix="equal_registers_") as work:
            design, partition, undecided = check(arguments.netlist, arguments.liberty, work, report)
    except CheckError as error:
        report(str(error))
        print(f"EQUAL REGISTERS FAIL: the check could not run ({error})")
        return 1
    except Exception as error:
        report(f"stopped with {type(error).__name__}: {error}")
        print("EQUAL REGISTERS FAIL: the check stopped before a verdict")
        return 1

    instances = design.netlist.instances
    count = len(design.flops)
    report(f"{len(instances)} cells, {count} register bits")
    if design.undriven:
        report(f"{len(design.undriven)} nets have no driver and are taken as free inputs")
    report("not seen by this check:")
    for line in LIMITS:
        print(textwrap.fill(line, 100, initial_indent="  - ", subsequent_indent="    "))

    members = {}
    for identity in design.flops:
        representative, phase = partition[identity]
        master = instances[identity][0]
        stored = design.cells[master].stores_complement ^ design.cells[instances[representative][0]].stores_complement
        members.setdefault(representative, []).append((identity, phase ^ stored))
    pairs = 0
    for representative in sorted(members, key=lambda identity: instances[identity][1]):
        for identity, relation in members[representative]:
            if identity == representative:
                continue
            word = "complements" if relation else "equals"
            print(f"PAIR {instances[identity][1]} {word} {instances[representative][1]}")
            pairs += 1
    if undecided:
        print(f"EQUAL REGISTERS FAIL: {len(undecided)} candidate pairs left undecided by the solver")
        return 1
    if pairs:
        classes = sum(1 for group in members.values() if len(group) > 1)
        print(f"EQUAL REGISTERS FAIL: {pairs} of {count} register bits equal or complement another "
              f"(pairs above, in {classes} classes)")
        return 1
    print(f"EQUAL REGISTERS PASS: {count} register bits, none equal to another")
    return 0


if __name__ == "__main__":
    sys.exit(main())
