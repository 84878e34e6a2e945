#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def progress(message):
    print(f"eco_cones: {message}", flush=True)


# Read cell pins and output functions from Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if not direction:
                    fail(f"{path}: pin {pin_match.group(1)} of {match.group(1)} has no direction")
                pins[pin_match.group(1)] = (direction.group(1), function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


# Read pin directions of macros and blocks from LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


# Parse a flat gate-level netlist

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=]))")


def tokenize(text, path):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                fail(f"{path}: cannot parse near line {line}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            tokens.append(("id", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("id", match.group(2)))
        elif match.group(3):
            tokens.append(("const", match.group(3)))
        elif match.group(4):
            tokens.append(("num", int(match.group(4))))
        else:
            tokens.append(("p", match.group(5)))
        if position >= length:
            break
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            tokens = tokenize(handle.read(), path)
        position = 0

        def peek(offset=0):
            index = position + offset
            return tokens[index] if index < len(tokens) else ("eof", None)

        def expect(kind, value=None):
            nonlocal position
            token = peek()
            if token[0] != kind or (value is not None and token[1] != value):
                fail(f"{path}: expected {value or kind}, found {token[1]!r} (token {position})")
            position += 1
            return token[1]

        def net_reference():
            nonlocal position
            token = peek()
            if token[0] == "const":
                position += 1
                match = re.fullmatch(r"(\d+)'b([01]+)", token[1])
                if not match or int(match.group(1)) != len(match.group(2)):
                    fail(f"{path}: constant {token[1]} is not handled")
                return [f"1'b{bit}" for bit in match.group(2)]
            if token == ("p", "{"):
                position += 1
                bits = []
                while True:
                    bits.extend(net_reference())
                    if peek() == ("p", ","):
                        position += 1
                        continue
                    expect("p", "}")
                    return bits
            name = expect("id")
            if peek() == ("p", "["):
                position += 1
                high = expect("num")
                if peek() == ("p", ":"):
                    position += 1
                    low = expect("num")
                    expect("p", "]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                expect("p", "]")
                return [f"{name}[{high}]"]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        expect("id", "module")
        self.name = expect("id")
        expect("p", "(")
        while peek() != ("p", ")"):
            position += 1
        expect("p", ")")
        expect("p", ";")
        while True:
            token = peek()
            if token == ("id", "endmodule"):
                break
            if token[0] != "id":
                fail(f"{path}: unexpected {token[1]!r} (token {position})")
            keyword = token[1]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if peek() == ("p", "["):
                    position += 1
                    high = expect("num")
                    expect("p", ":")
                    low = expect("num")
                    expect("p", "]")
                    width = (high, low)
                while True:
                    name = expect("id")
                    if width:
                        self.ranges[name] = width
                    if keyword != "wire":
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = keyword
                        else:
                            self.ports[name] = keyword
                    if peek() == ("p", ","):
                        position += 1
                        continue
                    expect("p", ";")
                    break
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled (token {position})")
            master = expect("id")
            name = expect("id")
            expect("p", "(")
            pins = {}
            while peek() != ("p", ")"):
                expect("p", ".")
                pin = expect("id")
                expect("p", "(")
                bits = [] if peek() == ("p", ")") else net_reference()
                expect("p", ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif len(bits) > 1:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if peek() == ("p", ","):
                    position += 1
            expect("p", ")")
            expect("p", ";")
            if name in self.cells:
                fail(f"{path}: cell {name} appears twice")
            self.cells[name] = (master, pins)
        progress(f"{path}: {len(self.cells)} cells, {len(self.ports)} port bits")


# Truth tables of up to nine inputs as integers

def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", expression)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and():
        nonlocal position
        terms = [parse_unary()]
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] not in ("+", "|", "^", ")")):
            if tokens[position] in ("*", "&"):
                position += 1
            terms.append(parse_unary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_unary():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return ("not", [parse_unary()])
        if tokens[position] == "(":
            position += 1
            node = parse_or()
            if tokens[position] != ")":
                fail(f"function {expression!r}: missing )")
            position += 1
        else:
            node = ("var", tokens[position])
            position += 1
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"function {expression!r}: cannot parse")
    return tree


def evaluate(node, values):
    kind, args = node
    if kind == "var":
        if args in ("0", "1"):
            return int(args)
        return values[args]
    if kind == "not":
        return 1 - evaluate(args[0], values)
    results = [evaluate(arg, values) for arg in args]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


def truth_table(expression, names):
    tree = parse_function(expression)
    table = 0
    for row in range(1 << len(names)):
        values = {name: (row >> index) & 1 for index, name in enumerate(names)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


def python_code(node):
    """Expression over big integers, with M the mask of all ones"""
    kind, args = node
    if kind == "var":
        if args == "0":
            return "0"
        if args == "1":
            return "M"
        return f"v[{args!r}]"
    if kind == "not":
        return f"(M ^ {python_code(args[0])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_code(arg) for arg in args) + ")"


def smt_code(node, names):
    kind, args = node
    if kind == "var":
        if args == "0":
            return "false"
        if args == "1":
            return "true"
        return names[args]
    if kind == "not":
        return f"(not {smt_code(args[0], names)})"
    return f"({kind} " + " ".join(smt_code(arg, names) for arg in args) + ")"


def table_map(table, count, new_count, old_of):
    """Table over new_count inputs, where old_of(row) gives the old row for a new row"""
    result = 0
    for row in range(1 << new_count):
        if (table >> old_of(row)) & 1:
            result |= 1 << row
    return result


def flip_input(table, count, index):
    return table_map(table, count, count, lambda row: row ^ (1 << index))


def depends_on(table, count, index):
    return flip_input(table, count, index) != table


def drop_input(table, count, index, value):
    def old_of(row):
        low = row & ((1 << index) - 1)
        high = row >> index
        return low | (value << index) | (high << (index + 1))
    return table_map(table, count, count - 1, old_of)


def merge_inputs(table, count, keep, drop):
    """Table with input drop tied to the earlier input keep, drop removed"""
    def old_of(row):
        low = row & ((1 << drop) - 1)
        high = row >> drop
        full = low | (high << (drop + 1))
        return full | (((full >> keep) & 1) << drop)
    return table_map(table, count, count - 1, old_of)


class Signatures:
    """Interned function nodes over leaves; equal ids mean equal functions"""

    def __init__(self):
        self.ids = {}
        self.nodes = []
        self.permute_cache = {}
        self.reduce_cache = {}
        self.values = {}
        self.compiled = {}
        self.random = random.Random(20261225)
        self.tables = {}

    def intern(self, key):
        node = self.ids.get(key)
        if node is None:
            node = len(self.nodes)
            self.ids[key] = node
            self.nodes.append(key)
        return node

    def leaf(self, *key):
        return self.intern(("L",) + key)

    def value(self, node):
        """Random simulation value of a leaf, in segments of different densities of ones"""
        cached = self.values.get(node)
        if cached is None:
            key = self.nodes[node]
            if key[:2] == ("L", "const"):
                cached = MASK if key[2] else 0
            else:
                cached = 0
                for segment, terms in enumerate(DENSITIES):
                    bits = 0
                    for term, ones in enumerate(terms):
                        word = self.random.getrandbits(SEGMENT)
                        for _ in range(ones - 1):
                            word &= self.random.getrandbits(SEGMENT)
                        bits = word if term == 0 else bits | word
                    if segment % 2:
                        bits ^= (1 << SEGMENT) - 1
                    cached |= bits << (segment * SEGMENT)
            self.values[node] = cached
        return cached

    def negate(self, node):
        key = self.nodes[node]
        if key[0] == "N":
            return key[1]
        return self.intern(("N", node))

    def permute(self, table, count, order):
        """Table whose input j is the old input order[j]"""
        key = (table, count, order)
        cached = self.permute_cache.get(key)
        if cached is None:
            def old_of(row):
                return sum(((row >> index) & 1) << old for index, old in enumerate(order))
            cached = table_map(table, count, count, old_of)
            self.permute_cache[key] = cached
        return cached

    def reduce(self, table, count, mask, pattern):
        """Table with inverted inputs absorbed and constant, repeated and unused inputs removed"""
        key = (table, count, mask, pattern)
        cached = self.reduce_cache.get(key)
        if cached is not None:
            return cached
        for index in range(count):
            if (mask >> index) & 1:
                table = flip_input(table, count, index)
        kept = list(range(count))
        for position in range(count - 1, -1, -1):
            kind = pattern[position]
            if kind is None:
                continue
            index = kept.index(position)
            if kind[0] == "const":
                table = drop_input(table, len(kept), index, kind[1])
            else:
                table = merge_inputs(table, len(kept), kept.index(kind[1]), index)
            del kept[index]
        for index in range(len(kept) - 1, -1, -1):
            if not depends_on(table, len(kept), index):
                table = drop_input(table, len(kept), index, 0)
                del kept[index]
        self.reduce_cache[key] = (table, tuple(kept))
        return table, tuple(kept)

    def function(self, table, children):
        count = len(children)

        # Absorb inverted inputs, and fold constant, repeated and unused inputs
        mask = 0
        inputs = []
        for index, child in enumerate(children):
            key = self.nodes[child]
            if key[0] == "N":
                mask |= 1 << index
                child = key[1]
            inputs.append(child)
        pattern = []
        for index, child in enumerate(inputs):
            key = self.nodes[child]
            if key[:2] == ("L", "const"):
                pattern.append(("const", key[2]))
            elif child in inputs[:index]:
                pattern.append(("same", inputs.index(child)))
            else:
                pattern.append(None)
        table, kept = self.reduce(table, count, mask, tuple(pattern))
        children = [inputs[index] for index in kept]
        count = len(children)
        if count == 0:
            return self.leaf("const", table & 1)
        if count == 1:
            return children[0] if table == 0b10 else self.negate(children[0])

        # Take the output polarity out so that the table is 0 for all inputs low
        negated = table & 1
        if negated:
            table = ~table & ((1 << (1 << count)) - 1)

        # Order the inputs by their own signatures, which makes the key independent of pin order
        order = tuple(sorted(range(count), key=lambda index: children[index]))
        table = self.permute(table, count, order)
        ordered = [children[index] for index in order]
        node = self.intern(("F", count, table, tuple(ordered)))
        return self.negate(node) if negated else node


# Simulation words: segments of AND-ed random words, every second one inverted, so that rare
# conditions of several inputs are reached as well as common ones
SEGMENT = 256
DENSITIES = [(1,), (1,), (2,), (2,), (3,), (3,), (4,), (4,), (2, 2), (3, 3), (5,), (5,), (1,), (2,), (6,), (6,)]
MASK = (1 << (SEGMENT * len(DENSITIES))) - 1


# Layout nets of the same simulation values that are tried as a match before a cell is copied
CANDIDATES = 8


# Cell kinds

SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$")


class Design:
    """A netlist with its drivers, loads and a signature for each net"""

    def __init__(self, netlist, library, macros, signatures, label):
        self.netlist = netlist
        self.label = label
        self.library = library
        self.macros = macros
        self.signatures = signatures
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.net_sig = {}
        self.net_sim = {}
        self.buffers = {}
        self.build()

    def pin_direction(self, master, pin):
        if master in self.library:
            entry = self.library[master].get(pin)
            if entry is None:
                fail(f"{self.label}: {master} has no pin {pin}")
            return entry[0]
        if master in self.macros:
            base = pin
            direction = self.macros[master].get(pin) or self.macros[master].get(re.sub(r"\[\d+\]$", "", base))
            if direction is None:
                fail(f"{self.label}: macro {master} has no pin {pin}")
            return direction
        fail(f"{self.label}: no view of cell {master}")

    def build(self):
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
            else:
                fail(f"{self.label}: inout port {port} is not handled")
        for name, (master, pins) in self.netlist.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[name] = master
            elif GATE.match(master):
                self.gates[name] = master
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{self.label}: pin {name}/{pin} of direction {direction} is not handled")

    def cell_pins(self, name):
        return self.netlist.cells[name][1]

    def master(self, name):
        return self.netlist.cells[name][0]

    def is_combinational(self, master):
        if master not in self.library:
            return False
        return any(direction == "output" and function is not None
                   for direction, function in self.library[master].values())

    def is_buffer(self, master):
        """A cell of one input and one output that passes its input"""
        cached = self.buffers.get(master)
        if cached is not None:
            return cached
        result = False
        if self.is_combinational(master) and len(self.library[master]) == 2:
            inputs = [pin for pin, (direction, _) in self.library[master].items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in self.library[master].items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                result = truth_table(self.library[master][outputs[0]][1], inputs) == 0b10
        self.buffers[master] = result
        return result

    def inputs_of(self, name, pin):
        """Input pins that a cell's output depends on, in table order, with its table"""
        master = self.master(name)
        entry = self.library[master][pin]
        inputs = sorted(other for other, (direction, _) in self.library[master].items() if direction == "input")
        key = (master, pin)
        cache = self.signatures.tables
        if key not in cache:
            cache[key] = truth_table(entry[1], inputs)
        return inputs, cache[key]

    def signature(self, net):
        """Signature of a net, computed without recursion"""
        if net in self.net_sig:
            return self.net_sig[net]
        sig = self.signatures
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_sig:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.net_sig[current] = sig.leaf("const", int(current[3]))
                self.net_sim[current] = sig.value(self.net_sig[current])
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                fail(f"{self.label}: net {current} has no driver")
            name, pin = source
            if name == "port":
                self.net_sig[current] = sig.leaf("port", pin)
                self.net_sim[current] = sig.value(self.net_sig[current])
                stack.pop()
                continue
            master = self.master(name)
            if name in self.registers:
                self.net_sig[current] = sig.leaf("register", name, pin)
                self.net_sim[current] = sig.value(self.net_sig[current])
                stack.pop()
                continue
            pins = self.cell_pins(name)
            if name in self.gates:
                needed = [pins.get("CLK"), pins.get("ENA")]
                if None in needed:
                    fail(f"{self.label}: clock gate {name} lacks CLK or ENA")
                missing = [other for other in needed if other not in self.net_sig]
                if missing:
                    stack.extend(missing)
                    continue
                self.net_sig[current] = sig.intern(("G", self.net_sig[needed[0]], self.net_sig[needed[1]]))
                self.net_sim[current] = sig.value(self.net_sig[current])
                stack.pop()
                continue
            if not self.is_combinational(master):
                self.net_sig[current] = sig.leaf("pin", name, pin)
                self.net_sim[current] = sig.value(self.net_sig[current])
                stack.pop()
                continue
            inputs, table = self.inputs_of(name, pin)
            nets = []
            for other in inputs:
                if other not in pins:
                    fail(f"{self.label}: input {name}/{other} is unconnected")
                nets.append(pins[other])
            missing = [other for other in nets if other not in self.net_sig]
            if missing:
                if len(stack) > 2000000:
                    fail(f"{self.label}: cone of {net} is too deep or has a loop")
                stack.extend(missing)
                continue
            self.net_sig[current] = sig.function(table, [self.net_sig[other] for other in nets])
            self.net_sim[current] = self.compiled(master, pin)({other: self.net_sim[net_name]
                                                                for other, net_name in zip(inputs, nets)}, MASK)
            stack.pop()
        return self.net_sig[net]

    def simulation(self, net):
        self.signature(net)
        return self.net_sim[net]

    def compiled(self, master, pin):
        key = (master, pin)
        function = self.signatures.compiled.get(key)
        if function is None:
            tree = parse_function(self.library[master][pin][1])
            function = eval(f"lambda v, M: {python_code(tree)}")
            self.signatures.compiled[key] = function
        return function

    def compare_points(self):
        """Every register input, macro input and output port, with the net that reaches it"""
        points = {}
        for name in self.registers:
            pins = self.cell_pins(name)
            for pin in ("D", "CLK"):
                if pin not in pins:
                    fail(f"{self.label}: register {name} has no {pin}")
                points[("register", name, pin)] = pins[pin]
        for name, (master, pins) in self.netlist.cells.items():
            if master in self.macros:
                for pin, net in pins.items():
                    if pin.startswith("scan_in"):
                        continue
                    if self.pin_direction(master, pin) == "input":
                        points[("macro", name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points


def describe(point):
    return "/".join(str(part) for part in point[1:])


# Gated sinks of each clock gate, through buffers and inverters

def gated_sinks(design, gate):
    pins = design.cell_pins(gate)
    net = pins.get("GCLK")
    sinks = []
    stack = [net] if net else []
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, []):
            if name == "port":
                sinks.append(("port", pin))
                continue
            master = design.master(name)
            if design.is_combinational(master) and len(design.library[master]) == 2:
                for other, (direction, _) in design.library[master].items():
                    if direction == "output" and other in design.cell_pins(name):
                        stack.append(design.cell_pins(name)[other])
            else:
                sinks.append((name, pin))
    return sinks


class Prover:
    """Equivalence of two nets by the SMT solver, over the leaves that both netlists share"""

    def __init__(self):
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                            stdout=subprocess.PIPE, text=True, bufsize=1)
        except OSError as error:
            fail(f"cannot start the SMT solver z3: {error}")
        self.defined = set()
        self.queries = 0
        self.send("(set-option :timeout 60000)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def define(self, design, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"s{design.signature(current)}"
            if name in self.defined:
                stack.pop()
                continue
            source = design.driver.get(current)
            if current.startswith("1'b"):
                self.send(f"(define-fun {name} () Bool {'true' if current[3] == '1' else 'false'})")
            elif source[0] == "port" or source[0] in design.registers or source[0] in design.gates \
                    or not design.is_combinational(design.master(source[0])):
                self.send(f"(declare-const {name} Bool)")
            else:
                cell, pin = source
                master = design.master(cell)
                pins = design.cell_pins(cell)
                inputs = [other for other, (direction, _) in design.library[master].items() if direction == "input"]
                missing = [pins[other] for other in inputs
                           if f"s{design.signature(pins[other])}" not in self.defined]
                if missing:
                    stack.extend(missing)
                    continue
                names = {other: f"s{design.signature(pins[other])}" for other in inputs}
                tree = parse_function(design.library[master][pin][1])
                self.send(f"(define-fun {name} () Bool {smt_code(tree, names)})")
            self.defined.add(name)
            stack.pop()

    def equal(self, first, first_net, second, second_net):
        self.define(first, first_net)
        self.define(second, second_net)
        a = f"s{first.signature(first_net)}"
        b = f"s{second.signature(second_net)}"
        self.send(f"(push 1)\n(assert (not (= {a} {b})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        fail(f"the SMT solver gave {answer!r} for {first_net} against {second_net}")

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class Matcher:
    """Functional equality of a layout net and a patched netlist net"""

    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.prover = Prover()
        self.cache = {}
        self.proved = 0

    def gate_behind(self, design, net):
        inverted = 0
        for _ in range(256):
            source = design.driver.get(net)
            if source is None or source[0] == "port":
                return None
            cell, pin = source
            if cell in design.gates:
                return None if inverted else cell
            master = design.master(cell)
            if design.is_combinational(master) and len(design.library[master]) == 2:
                inputs, table = design.inputs_of(cell, pin)
                if len(inputs) != 1:
                    return None
                inverted ^= table == 0b01
                net = design.cell_pins(cell)[inputs[0]]
                continue
            return None
        return None

    def same(self, old_net, new_net):
        a = self.old.signature(old_net)
        b = self.new.signature(new_net)
        if a == b:
            return True
        if (a, b) in self.cache:
            return self.cache[(a, b)]
        nodes = self.old.signatures.nodes
        if nodes[a][0] == "G" or nodes[b][0] == "G":
            old_gate = self.gate_behind(self.old, old_net)
            new_gate = self.gate_behind(self.new, new_net)
            result = bool(old_gate and new_gate) and all(
                self.same(self.old.cell_pins(old_gate)[pin], self.new.cell_pins(new_gate)[pin])
                for pin in ("CLK", "ENA"))
        elif self.old.simulation(old_net) != self.new.simulation(new_net):
            result = False
        else:
            result = self.prover.equal(self.old, old_net, self.new, new_net)
            self.proved += 1
        self.cache[(a, b)] = result
        return result


class Patch:
    def __init__(self, old, new, prefix, matcher):
        self.matcher = matcher
        self.old_by_sim = defaultdict(list)
        self.old = old
        self.new = new
        self.prefix = prefix
        self.sig = old.signatures
        self.commands = []
        self.report = []
        self.added_cells = []
        self.added_by_point = defaultdict(list)
        self.created = {}
        self.copied = {}
        self.count = 0
        self.disconnected = defaultdict(int)
        self.connected = defaultdict(int)
        self.new_flops = []
        self.reclocked = set()
        self.old_by_sig = {}

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def index_old(self):
        """Pick one net of the start layout for each signature, its source before buffers"""
        for net in self.old.driver:
            sig = self.old.signature(net)
            source = self.old.driver[net]
            is_buffer = False
            if source[0] != "port":
                master = self.old.master(source[0])
                is_buffer = self.old.is_buffer(master)
            current = self.old_by_sig.get(sig)
            if current is None or (current[1] and not is_buffer):
                self.old_by_sig[sig] = (net, is_buffer)
        for sig, (net, _) in self.old_by_sig.items():
            if self.sig.nodes[sig][0] != "G":
                self.old_by_sim[self.old.simulation(net)].append(net)

    def emit(self, line):
        self.commands.append(line)

    def resolve(self, net, point):
        """A net of the patched layout with the function of the patched netlist's net"""
        sig = self.new.signature(net)
        if sig in self.old_by_sig:
            return self.old_by_sig[sig][0]
        if sig in self.created:
            return self.created[sig]
        for candidate in self.old_by_sim.get(self.new.simulation(net), [])[:CANDIDATES]:
            if self.matcher.same(candidate, net):
                self.old_by_sig[sig] = (candidate, False)
                return candidate
        source = self.new.driver.get(net)
        if source is None or source[0] == "port":
            fail(f"patched netlist: net {net} has no match and no cell to copy")
        name, pin = source
        if name in self.new.registers:
            fail(f"patched netlist: register {name} is neither in the layout nor new")
        master = self.new.master(name)
        if not self.new.is_combinational(master):
            fail(f"patched netlist: {name} ({master}) drives {net}, which has no match in the layout")
        pins = self.new.cell_pins(name)
        inputs, table = self.new.inputs_of(name, pin)
        if len(inputs) == 1 and table == 0b10:
            return self.resolve(pins[inputs[0]], point)
        copy = self.copied.get(name)
        if copy is None:
            copy = self.name("cell")
            self.copied[name] = copy
            self.emit(f"eco_add_cell {copy} {master}")
            self.added_cells.append((copy, master, name))
            self.added_by_point[point].append(f"{copy} {master} (copy of {name})")
            for other in inputs:
                if other not in pins:
                    fail(f"patched netlist: input {name}/{other} is unconnected")
        output = self.name("net")
        self.emit(f"eco_add_net {output}")
        self.emit(f"eco_connect {copy} {pin} {{{output}}}")
        self.created[sig] = output
        for other in inputs:
            source_net = self.resolve(pins[other], point)
            self.emit(f"eco_connect {copy} {other} {{{source_net}}}")
            self.connected[source_net] += 1
        return output


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Cone difference of a patched netlist against a layout's netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty (repeat)")
    parser.add_argument("--lef", action="append", default=[], help="macro and block LEF (repeat)")
    parser.add_argument("--prefix", default="eco", help="prefix of added cell and net names")
    parser.add_argument("--edits", required=True, help="Tcl edit file to write")
    parser.add_argument("--report", required=True, help="readable report to write")
    parser.add_argument("--frozen", required=True, help="TOML fragment of the frozen exceptions to write")
    parser.add_argument("--counts", required=True, help="expected counts to write")
    parser.add_argument("--expect-empty", action="store_true", help="fail unless the patch is empty")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    progress(f"{len(library)} cells read from Liberty")
    macros = read_lef(args.lef)
    signatures = Signatures()
    old = Design(Netlist(args.layout), library, macros, signatures, "layout")
    new = Design(Netlist(args.patched), library, macros, signatures, "patched netlist")
    progress(f"layout {len(old.registers)} registers, {len(old.gates)} clock gates; "
             f"patched {len(new.registers)} registers, {len(new.gates)} clock gates")

    # Ports and macros must agree
    if set(old.netlist.ports) != set(new.netlist.ports):
        difference = sorted(set(old.netlist.ports) ^ set(new.netlist.ports))
        fail(f"the port lists differ: {difference[:10]}")
    old_macros = {name: master for name, (master, _) in old.netlist.cells.items() if master in macros}
    new_macros = {name: master for name, (master, _) in new.netlist.cells.items() if master in macros}
    if old_macros != new_macros:
        fail("the macro instances differ")

    matcher = Matcher(old, new)
    patch = Patch(old, new, args.prefix, matcher)
    old_points = old.compare_points()
    new_points = new.compare_points()
    progress(f"{len(new_points)} compare points in the patched netlist")

    added_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            if point[0] == "register" and point[1] in added_registers:
                continue
            fail(f"compare point {describe(point)} is not in the layout")
        if not matcher.same(old_points[point], net):
            changed.append(point)
    for point in old_points:
        if point not in new_points and not (point[0] == "register" and point[1] in removed_registers):
            fail(f"compare point {describe(point)} of the layout is not in the patched netlist")
    changed_data = [point for point in changed if not (point[0] == "register" and point[2] == "CLK")]
    changed_clocks = [point for point in changed if point[0] == "register" and point[2] == "CLK"]
    progress(f"{matcher.proved} compare points proved equal by the solver")
    progress(f"{len(changed_data)} data points and {len(changed_clocks)} register clocks changed, "
             f"{len(added_registers)} registers added, {len(removed_registers)} removed")
    if args.expect_empty and (changed or added_registers or removed_registers):
        for point in changed[:20]:
            print(f"  changed {describe(point)}")
        fail("the patch is not empty")

    patch.index_old()
    report = []

    # Create the new registers first, since cones can read them
    for name in added_registers:
        master = new.master(name)
        if not master.startswith("DFFHQN"):
            fail(f"new register {name} has master {master}, which has no scan twin here")
        scan_master = re.sub(r"^DFFHQN", "SDFH", master)
        output = patch.name("net")
        patch.emit(f"eco_add_net {output}")
        patch.emit(f"eco_add_flop {{{name}}} {scan_master}")
        patch.emit(f"eco_connect {{{name}}} QN {{{output}}}")
        patch.added_cells.append((name, scan_master, "new register"))
        qn = new.cell_pins(name)["QN"]
        patch.created[new.signature(qn)] = output
        patch.new_flops.append(name)

    # Drive each changed data point and each new register's input from the copied cone
    for point in changed_data + [("register", name, "D") for name in added_registers]:
        net = new_points[point]
        target = patch.resolve(net, point)
        if point[0] == "register":
            name = point[1]
            if name not in added_registers:
                patch.emit(f"eco_disconnect {{{name}}} D")
                patch.disconnected[old.cell_pins(name)["D"]] += 1
            patch.emit(f"eco_connect {{{name}}} D {{{target}}}")
        elif point[0] == "macro":
            patch.emit(f"eco_disconnect {{{point[1]}}} {{{point[2]}}}")
            patch.disconnected[old.cell_pins(point[1])[point[2]]] += 1
            patch.emit(f"eco_connect {{{point[1]}}} {{{point[2]}}} {{{target}}}")
        else:
            port = point[1]
            source = old.driver.get(port)
            if source is None or source[0] == "port":
                fail(f"output port {port} has no driver cell to reconnect")
            name, pin = source
            master = old.master(name)
            if not old.is_buffer(master):
                fail(f"output port {port} is driven by {name} ({master}), not a buffer")
            patch.emit(f"eco_disconnect {{{name}}} A")
            patch.disconnected[old.cell_pins(name)["A"]] += 1
            patch.emit(f"eco_connect {{{name}}} A {{{target}}}")
        patch.connected[target] += 1

    # Clock gates: match them by the registers that they gate
    need_clock = defaultdict(list)
    for point in changed_clocks:
        need_clock[new.signature(new_points[point])].append(point[1])
    for name in added_registers:
        need_clock[new.signature(new.cell_pins(name)["CLK"])].append(name)
    old_clock_of = {name: old.signature(old.cell_pins(name)["CLK"]) for name in old.registers}
    registers_on_clock = defaultdict(list)
    for name, sig in old_clock_of.items():
        registers_on_clock[sig].append(name)
    gate_sinks = {gate: gated_sinks(old, gate) for gate in old.gates}
    new_gate_of = {}
    for gate in new.gates:
        for sink, pin in gated_sinks(new, gate):
            new_gate_of[sink] = gate
    removed_gate_inputs = []
    for clock_sig, names in sorted(need_clock.items(), key=lambda item: sorted(item[1])):
        names = sorted(names)
        existing = registers_on_clock.get(clock_sig, [])
        key = signatures.nodes[clock_sig]
        gate = new_gate_of.get(names[0])

        # Take a start gate of the same clock and an equal enable
        if not existing and key[0] == "G" and gate is not None:
            for old_gate in sorted(old.gates):
                output = old.cell_pins(old_gate)["GCLK"]
                if matcher.same(output, new.cell_pins(gate)["GCLK"]):
                    existing = registers_on_clock.get(old.signature(output), [])
                    if existing:
                        report.append(f"gate {gate}: same clock and enable as start gate {old_gate}")
                        break
        if not existing and key[0] == "G" and gate is not None:
            # Move the enable of a start gate whose registers all take the new one
            moved = [name for name in names if name in old.registers]
            candidates = set()
            for name in moved:
                sink_net = old.cell_pins(name)["CLK"]
                for old_gate in old.gates:
                    if old.signature(old.cell_pins(old_gate)["GCLK"]) == old_clock_of[name]:
                        candidates.add(old_gate)
            in_place = []
            for old_gate in sorted(candidates):
                sinks = [sink for sink, pin in gate_sinks[old_gate]]
                registers = [sink for sink in sinks if sink in old.registers]
                if len(registers) != len(sinks):
                    continue
                if all(sink in names or sink in removed_registers for sink in registers):
                    if old.signature(old.cell_pins(old_gate)["CLK"]) == key[1]:
                        in_place.append(old_gate)
            covered = set()
            for old_gate in in_place:
                covered.update(sink for sink, pin in gate_sinks[old_gate])
            if in_place:
                enable = patch.resolve(new.cell_pins(gate)["ENA"], ("gate", gate, "ENA"))
                for old_gate in in_place:
                    patch.emit(f"eco_disconnect {{{old_gate}}} ENA")
                    patch.disconnected[old.cell_pins(old_gate)["ENA"]] += 1
                    patch.emit(f"eco_connect {{{old_gate}}} ENA {{{enable}}}")
                    patch.connected[enable] += 1
                    report.append(f"gate {old_gate}: enable now from {enable} (matches {gate})")
                siblings = sorted(covered & set(old.registers))
                for name in names:
                    if name in covered:
                        continue
                    if name in old.registers:
                        patch.emit(f"eco_disconnect {{{name}}} CLK")
                        patch.reclocked.add(name)
                        patch.disconnected[old.cell_pins(name)["CLK"]] += 1
                    patch.emit(f"eco_hang_clock {{{name}}} {{{' '.join(siblings)}}}")
                    report.append(f"register {name}: clock from gate {' or '.join(in_place)}")
                continue
        if existing:
            # Hang the registers on the leaf nets of registers with the same clock
            for name in names:
                if name in old.registers:
                    patch.emit(f"eco_disconnect {{{name}}} CLK")
                    patch.reclocked.add(name)
                    patch.disconnected[old.cell_pins(name)["CLK"]] += 1
                siblings = sorted(existing, key=lambda other: (-len(common_prefix(name, other)), other))[:64]
                patch.emit(f"eco_hang_clock {{{name}}} {{{' '.join(siblings)}}}")
                report.append(f"register {name}: clock as {len(existing)} start registers, near one of {len(siblings)}")
            continue
        if key[0] != "G" or gate is None:
            fail(f"registers {names[:4]} need a clock that is in no start register and is not a gate's")
        clock_sig = key[1]
        sibling_gates = sorted(old_gate for old_gate in old.gates
                               if old.signature(old.cell_pins(old_gate)["CLK"]) == clock_sig)
        if not sibling_gates:
            fail(f"no start clock gate has the clock that the new gate {gate} needs")
        enable = patch.resolve(new.cell_pins(gate)["ENA"], ("gate", gate, "ENA"))
        new_gate = patch.name("gate")
        output = patch.name("net")
        master = new.master(gate)
        patch.emit(f"eco_add_net {output}")
        patch.emit(f"eco_add_gate {new_gate} {master} {{{output}}} {{{enable}}} "
                   f"{{{' '.join(sorted(sibling_gates, key=lambda other: -len(common_prefix(names[0], other)))[:64])}}}")
        patch.added_cells.append((new_gate, master, f"clock gate as {gate}"))
        patch.added_by_point[("gate", gate, "ENA")].insert(0, f"{new_gate} {master} (clock gate as {gate})")
        patch.connected[enable] += 1
        for name in names:
            if name in old.registers:
                patch.emit(f"eco_disconnect {{{name}}} CLK")
                patch.reclocked.add(name)
                patch.disconnected[old.cell_pins(name)["CLK"]] += 1
            patch.emit(f"eco_connect {{{name}}} CLK {{{output}}}")
        report.append(f"gate {new_gate}: new, as {gate}, for {', '.join(names)}")

    # Remove the registers that the patched netlist lacks
    for name in removed_registers:
        for pin, net in old.cell_pins(name).items():
            if old.pin_direction(old.master(name), pin) == "input":
                patch.disconnected[net] += 1
        patch.emit(f"eco_remove_register {{{name}}}")
        report.append(f"register {name}: removed")

    # Sweep the start cells that drive nothing any more
    removed_cells = []
    loads_left = {net: len(loads) - patch.disconnected.get(net, 0) + patch.connected.get(net, 0)
                  for net, loads in old.loads.items()}
    dead = set(removed_registers)
    changed_any = True
    while changed_any:
        changed_any = False
        for name, (master, pins) in old.netlist.cells.items():
            if name in dead or master in macros or name in old.registers or not pins:
                continue
            outputs = [net for pin, net in pins.items() if old.pin_direction(master, pin) == "output"]
            if not outputs or any(loads_left.get(net, 0) > 0 or net in old.netlist.ports for net in outputs):
                continue
            dead.add(name)
            removed_cells.append((name, master))
            changed_any = True
            for pin, net in pins.items():
                if old.pin_direction(master, pin) == "input":
                    loads_left[net] = loads_left.get(net, 0) - 1
    for name, master in removed_cells:
        patch.emit(f"eco_remove_cell {{{name}}}")

    # Write the edit file, the report, the frozen exceptions and the counts
    sources = f"{short_path(args.patched)} against {short_path(args.layout)}"
    header = [f"# Generated by scripts/eco_cones.py from {sources}, not edited by hand"]
    write_lines(args.edits, header + patch.commands)
    lines = [f"Cone difference of {sources}", ""]
    lines.append(f"registers changed in data: {len([p for p in changed_data if p[0] == 'register'])}")
    lines.append(f"registers changed in clock or enable: {len(changed_clocks)}")
    lines.append(f"registers added: {len(added_registers)}")
    lines.append(f"registers removed: {len(removed_registers)}")
    lines.append(f"cells added: {len(patch.added_cells)}")
    lines.append(f"cells removed: {len(removed_cells)}")
    lines.append(f"compare points: {len(new_points)}, of which {matcher.proved} proved equal by the solver")
    lines.append("not compared: scan inputs and scan enables of flops, block scan inputs and scan outputs,")
    lines.append("  which follow the layout's chains; the ECO stitches the new flops itself")
    lines.append("")
    for point in changed_data:
        lines.append(f"changed {describe(point)}")
    for point in changed_clocks:
        lines.append(f"changed clock {describe(point)}")
    for name in added_registers:
        lines.append(f"added register {name}")
    lines.append("")
    lines.extend(report)
    lines.append("")
    for point, cells in patch.added_by_point.items():
        lines.append(f"cells for {describe(point)}: {len(cells)}")
        lines.extend(f"  {cell}" for cell in cells)
    lines.append("")
    lines.extend(f"removed {name} {master}" for name, master in removed_cells)
    write_lines(args.report, lines)
    frozen = [f"# Generated by scripts/eco_cones.py from {sources}, not edited by hand",
              "except = [",
              "  # start cells that the ECO removes, since nothing reads them in the patched netlist"]
    frozen.extend(f'  "{name}",' for name, master in removed_cells)
    frozen.extend(f'  "{name}",' for name in removed_registers)
    frozen.append("]")
    write_lines(args.frozen, frozen)
    counts = [f"registers_changed = {len(set(p[1] for p in changed if p[0] == 'register'))}",
              f"registers_added = {len(added_registers)}",
              f"registers_removed = {len(removed_registers)}",
              f"cells_added = {len(patch.added_cells)}",
              f"cells_removed = {len(removed_cells) + len(removed_registers)}"]
    write_lines(args.counts, counts)
    for line in counts:
        progress(line)


def short_path(path):
    """A file's name with the two folders above it"""
    return "/".join(path.replace("\\", "/").split("/")[-3:])


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(1)
