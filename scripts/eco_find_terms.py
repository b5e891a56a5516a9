#!/usr/bin/env python3
# Credit-return terms of the routed partition

import argparse
import copy
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from itertools import combinations
from pathlib import Path

CLASSES = 9
COUNT_BITS = 12
AGE_BITS = 8
CFG_BITS = 8
WORD_BITS = 4096
ROUNDS = 8
MASK = (1 << WORD_BITS) - 1
UNIT = "u_crd_return"


def fail(message):
    print(f"terms: ERROR: {message}")
    sys.exit(1)


def note(message):
    print(f"terms: {message}", flush=True)


# Liberty functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


def liberty_lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    keep = re.compile(r"[{}]|\bdirection\b|\bfunction\b")
    return [line for line in text.splitlines() if keep.search(line)]


def read_liberty(paths):
    cells = {}
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not Path(path).exists():
            fail(f"missing Liberty file {path}")
        stack = []
        for line in liberty_lines(path):
            opened = header.search(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = Cell(name)
                elif kind in ("ff", "latch", "statetable") and len(stack) >= 2:
                    cells[stack[-2][1]].sequential = True
            else:
                found = attribute.search(line)
                if found and len(stack) >= 2 and stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell":
                    cell = cells[stack[-2][1]]
                    pin = stack[-1][1]
                    if found.group(1) == "direction":
                        cell.directions[pin] = found.group(2).strip()
                    elif found.group(1) == "function":
                        cell.functions[pin] = found.group(2).strip()
            closes = line.count("}") - (1 if opened else 0) - line.count("{") + (1 if opened else 0)
            for _ in range(max(0, closes)):
                if stack:
                    stack.pop()
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^'])")


def parse_function(text):
    """Liberty function to a tree: or of xor of and of unary terms, inversion first."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r} at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing text in function {text!r}")
    return tree


def function_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_inputs(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_inputs(term, found)
    return found


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_text(tree[1])})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(python_text(term) for term in tree[1]) + ")"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{verilog_text(tree[1], names)})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(verilog_text(term, names) for term in tree[1]) + ")"


# Structural netlists

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.order = []
        self.ranges = {}
        self.aliases = []
        self.read(Path(path).read_text())

    def tokens(self, text):
        position = 0
        for match in NETLIST_TOKEN.finditer(text):
            if match.start() != position:
                fail(f"{self.path}: cannot read the text at offset {position}: {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            yield (kind, value[1:] if kind == "escaped" else value)
        if position != len(text):
            fail(f"{self.path}: cannot read the end of the text at offset {position}")

    def read(self, text):
        tokens = list(self.tokens(text))
        index = 0

        def take(expected=None):
            nonlocal index
            if index >= len(tokens):
                fail(f"{self.path}: the text ends inside a statement")
            value = tokens[index][1]
            if expected is not None and value != expected:
                fail(f"{self.path}: expected '{expected}' but found '{value}' at token {index}")
            index += 1
            return value

        def peek():
            return tokens[index][1] if index < len(tokens) else ""

        def bits_of(name):
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        def expression():
            if peek() == "{":
                take()
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            kind = tokens[index][0]
            word = take()
            if kind == "number":
                if "'" not in word:
                    fail(f"{self.path}: a bare number {word} in a connection")
                size, _, rest = word.partition("'")
                value = int(rest[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[rest[0].lower()])
                width = int(size) if size else 1
                return [f"'{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            if peek() == "[":
                take()
                high = int(take())
                low = high
                if peek() == ":":
                    take()
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            return bits_of(word)

        while index < len(tokens) and take() != "module":
            pass
        take()
        if peek() == "(":
            while take() != ")":
                pass
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                while True:
                    name = take()
                    if bounds:
                        self.ranges[name] = bounds
                    if word != "wire":
                        self.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    fail(f"{self.path}: an assignment joins {len(left)} bits to {len(right)}")
                self.aliases.extend(zip(left, right))
                take(";")
            else:
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    bits = [] if peek() == ")" else expression()
                    take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                take(")")
                take(";")
                self.instances[name] = (word, pins)
                self.order.append(name)
        for port in self.ports:
            for bit in bits_of(port):
                self.port_bits[bit] = self.ports[port]


# Functional view of a netlist

class Circuit:
    """Nets driven by cells, ports and constants; register and macro outputs are the leaves."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in netlist.aliases:
            a, b = root(left), root(right)
            if a != b:
                parent[a] = b
        self.root = root
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.kind = {}
        self.programs = {}
        for name in netlist.order:
            cell_name, pins = netlist.instances[name]
            if not pins:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"{netlist.path}: cell {cell_name} of {name} is in no Liberty file given")
            connections = {pin: root(bit) for pin, bit in pins.items()}
            self.pins[name] = connections
            self.kind[name] = "register" if cell.sequential else ("gate" if cell.functions else "macro")
            for pin, net in connections.items():
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction is None:
                    fail(f"{netlist.path}: {cell_name} has no pin {pin} (instance {name})")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, direction in netlist.port_bits.items():
            net = root(bit)
            if direction == "input":
                self.driver.setdefault(net, ("", bit))
            else:
                self.loads[net].append(("", bit))

    def program(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.programs:
            tree = parse_function(self.cells[cell_name].functions[pin])
            self.programs[key] = (eval(f"lambda v, M: ({python_text(tree)}) & M"), tree)
        return self.programs[key]

    def leaf_key(self, net):
        """Name of a value that both netlists share: a port, a register or macro output, or a constant."""
        if net in ("'0", "'1"):
            return net
        source = self.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "":
            return pin
        if self.kind[instance] == "gate":
            return None
        return f"{instance}/{pin}"

    def gate_inputs(self, instance):
        cell_name = self.netlist.instances[instance][0]
        connections = self.pins[instance]
        return {pin: net for pin, net in connections.items()
                if self.cells[cell_name].directions.get(pin) == "input"}

    def cone(self, nets):
        """Gates and leaves behind some nets."""
        gates = set()
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is not None:
                leaves.add(net)
                continue
            source = self.driver.get(net)
            if source is None:
                fail(f"{self.netlist.path}: net {net} has no driver")
            gates.add(source[0])
            stack.extend(self.gate_inputs(source[0]).values())
        return gates, leaves, seen

    def forward(self, nets):
        """Nets that some nets reach through gates, themselves included."""
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance and self.kind[instance] == "gate":
                    cell_name = self.netlist.instances[instance][0]
                    for output, other in self.pins[instance].items():
                        if self.cells[cell_name].directions.get(output) == "output":
                            stack.append(other)
        return reached

    def outputs_of(self, instance):
        cell_name = self.netlist.instances[instance][0]
        return [net for pin, net in self.pins[instance].items() if self.cells[cell_name].directions.get(pin) == "output"]

    def fanout(self, nets):
        """Endpoints (register and macro inputs, output ports) that some nets reach through gates."""
        endpoints = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "":
                    endpoints.add(pin)
                elif self.kind[instance] == "gate":
                    cell_name = self.netlist.instances[instance][0]
                    for output, other in self.pins[instance].items():
                        if self.cells[cell_name].directions.get(output) == "output":
                            stack.append(other)
                else:
                    endpoints.add(f"{instance}/{pin}")
        return endpoints

    def endpoint_net(self, endpoint):
        if "/" in endpoint:
            instance, pin = endpoint.rsplit("/", 1)
            if instance not in self.pins or pin not in self.pins[instance]:
                return None
            return self.pins[instance][pin]
        if endpoint not in self.netlist.port_bits:
            return None
        return self.root(endpoint)

    def evaluate(self, nets, leaf_value, overrides=None, known=None):
        """Values of nets for the leaf words that leaf_value gives; overrides replace gate input pins, and
        known holds values that need no work."""
        overrides = overrides or {}
        values = dict(known) if known else {}
        for target in nets:
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                key = self.leaf_key(net)
                if key is not None:
                    values[net] = leaf_value(key)
                    stack.pop()
                    continue
                instance, pin = self.driver[net]
                inputs = self.gate_inputs(instance)
                waiting = [other for other_pin, other in inputs.items()
                           if (instance, other_pin) not in overrides and other not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function, _ = self.program(self.netlist.instances[instance][0], pin)
                words = {other_pin: overrides[(instance, other_pin)](values) if (instance, other_pin) in overrides
                         else values[other] for other_pin, other in inputs.items()}
                values[net] = function(words, MASK)
                stack.pop()
        return values


# Random words, the same for a name in every netlist

class Stimulus:
    """Each pattern takes one of five densities of ones, so that wide ORs and comparators see both results.
    The output bits of a grouped register are all ones (the register is zero) in half the patterns and all zeros
    in an eighth, each group on its own draw. Flat leaves are ones in half the patterns throughout, and sparse
    leaves in seven eighths, so that a register behind them holds few ones."""

    def __init__(self, seed, groups=None, flat=(), sparse=()):
        self.seed = seed
        self.words = {}
        self.groups = groups or {}
        self.flat = set(flat)
        self.sparse = set(sparse)
        self.events = {}
        self.patterns = []
        fifth = WORD_BITS // 5
        self.columns = [((1 << fifth) - 1) << (index * fifth) for index in range(4)]
        self.columns.append(MASK & ~((1 << (4 * fifth)) - 1))

    def inject(self, pattern):
        """Put a pattern (a value for some leaves) into the next free column, the first ones first."""
        self.patterns.append(pattern)
        self.words = {}

    def draw(self, key, count):
        generator = random.Random(f"{self.seed}:{key}")
        return [generator.getrandbits(WORD_BITS) for _ in range(count)]

    def __call__(self, key):
        if key == "'0":
            return 0
        if key == "'1":
            return MASK
        if key not in self.words:
            self.words[key] = self.injected(key, self.fresh(key))
        return self.words[key]

    def injected(self, key, word):
        for column, pattern in enumerate(self.patterns):
            if key in pattern:
                word = (word & ~(1 << column)) | (pattern[key] << column)
        return word

    def fresh(self, key):
        parts = self.draw(key, 5)
        if key in self.flat:
            return parts[0]
        if key in self.sparse:
            return parts[0] | parts[1] | parts[2]
        sparse = parts[0] & parts[1] & parts[2]
        rare = sparse & parts[3] & parts[4]
        dense = parts[0] | parts[1] | parts[2]
        common = dense | parts[3] | parts[4]
        word = 0
        for level, column in zip([rare, sparse, parts[0], dense, common], self.columns):
            word |= level & column
        group = self.groups.get(key)
        if group is not None:
            if group not in self.events:
                a, b, c = self.draw(f"group:{group}", 3)
                self.events[group] = (a, ~a & b & c & MASK)
            high, low = self.events[group]
            word = (word | high) & ~low & MASK
        return word


# Bit-sliced arithmetic of the reference

def vector_nonzero(bits):
    word = 0
    for bit in bits:
        word |= bit
    return word


def vector_at_least(left, right):
    """left >= right, both lists of words with bit 0 first."""
    width = max(len(left), len(right))
    left = left + [0] * (width - len(left))
    right = right + [0] * (width - len(right))
    borrow = 0
    for a, b in zip(left, right):
        borrow = ((~a & b) | (~(a ^ b) & borrow)) & MASK
    return ~borrow & MASK


# Names of the registers of the unit

def register_bits(circuit, name, width_per_class):
    """D nets of u_crd_return.NAME[i], by class and bit, bit 0 first."""
    pattern = re.compile(re.escape(f"{UNIT}.{name}[") + r"(\d+)\]\$")
    found = {}
    for instance in circuit.pins:
        match = pattern.match(instance)
        if match:
            found[int(match.group(1))] = instance
    want = CLASSES * width_per_class
    if sorted(found) != list(range(want)):
        fail(f"{circuit.netlist.path}: found {len(found)} registers {UNIT}.{name}[*], not {want}")
    return [[found[n * width_per_class + bit] for bit in range(width_per_class)] for n in range(CLASSES)]


def single_register(circuit, name):
    pattern = re.compile(re.escape(f"{UNIT}.{name}") + r"\$")
    found = [instance for instance in circuit.pins if pattern.match(instance)]
    if len(found) != 1:
        fail(f"{circuit.netlist.path}: {len(found)} registers match {UNIT}.{name}")
    return found[0]


def output_pin(circuit, instance):
    cell_name = circuit.netlist.instances[instance][0]
    outputs = [pin for pin in circuit.pins[instance] if circuit.cells[cell_name].directions.get(pin) == "output"]
    if outputs != ["QN"]:
        fail(f"register {instance} ({cell_name}) has outputs {outputs}, where QN alone was expected")
    return "QN"


# Proofs

class Miter:
    """A Verilog module whose output ok is 1 when the checks hold; the leaves of every cone are its inputs."""

    def __init__(self):
        self.leaves = {}
        self.lines = []
        self.checks = []

    def leaf(self, key):
        if key in ("'0", "'1"):
            return f"1'b{key[1]}"
        if key not in self.leaves:
            self.leaves[key] = f"leaf[{len(self.leaves)}]"
        return self.leaves[key]

    def add_cone(self, prefix, circuit, targets, overrides=None):
        """Assigns of the gates behind targets; overrides give some gate pins a text built from the net names."""
        overrides = overrides or {}
        override_nets = [net for function in overrides.values() for net in function.nets]
        gates, _, nets = circuit.cone(list(targets) + override_nets)
        names = {}
        for index, net in enumerate(sorted(nets)):
            key = circuit.leaf_key(net)
            if key is not None:
                names[net] = self.leaf(key)
            else:
                names[net] = f"{prefix}_{index}"
                self.lines.append(f"  wire {prefix}_{index}; // {net}")
        for instance in sorted(gates):
            cell_name = circuit.netlist.instances[instance][0]
            inputs = circuit.gate_inputs(instance)
            pin_text = {pin: overrides[(instance, pin)].text(names, self) if (instance, pin) in overrides else names[net]
                        for pin, net in inputs.items()}
            instance_pins = circuit.pins[instance]
            for pin, net in instance_pins.items():
                if circuit.cells[cell_name].directions.get(pin) == "output" and net in nets:
                    _, tree = circuit.program(cell_name, pin)
                    self.lines.append(f"  assign {names[net]} = {verilog_text(tree, pin_text)}; // {instance} {cell_name}")
        return names

    def write(self, path):
        width = max(1, len(self.leaves))
        lines = [f"module miter (input [{width - 1}:0] leaf, output ok);"]
        lines += [f"  // {name} {key}" for key, name in self.leaves.items()]
        lines += self.lines
        lines.append(f"  assign ok = {' & '.join(self.checks) if self.checks else chr(49) + chr(39) + 'b0'};")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


class Override:
    """A gate pin fed by a new function of some nets and leaves, for the proof and the simulation."""

    def __init__(self, nets, text, word):
        self.nets = nets
        self.text = text
        self.word = word


def prove(miter, path, timeout, model=None):
    """Prove ok = 1 for every input; only a finished proof counts, and a refuted or unfinished one fails.
    A refuted proof fills model with the leaf values of its counterexample."""
    miter.write(path)
    log = Path(path).with_suffix(".log")
    script = f"read_verilog -sv {Path(path).name}; hierarchy -top miter; proc; opt_clean; " \
             f"sat -prove ok 1 -show-inputs -verify -timeout {timeout}"
    try:
        status = subprocess.run(["yosys", "-q", "-l", log.name, "-p", script], cwd=Path(path).parent,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout + 120).returncode
    except subprocess.TimeoutExpired:
        return "undecided (time-out)"
    except FileNotFoundError:
        fail("cannot start yosys for the proofs")
    text = log.read_text(errors="replace") if log.exists() else ""
    if status == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in text:
        found = re.search(r"^\s*\\leaf\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M)
        if model is not None and found:
            bits = found.group(1)[::-1]
            for key, name in miter.leaves.items():
                model[key] = int(bits[int(name[5:-1])])
        return "refuted"
    return f"undecided (yosys exit {status})"


def reference_text(miter, names, count_nets, age_nets, timeout_bits, threshold_bits, label):
    """ready_next of one class in Verilog, from the D nets of its count and age registers."""
    count = "{" + ", ".join(names[net] for net in reversed(count_nets)) + "}"
    age = "{" + ", ".join(names[net] for net in reversed(age_nets)) + "}"
    timeout = "{" + ", ".join(miter.leaf(bit) for bit in reversed(timeout_bits)) + "}"
    threshold = "{" + ", ".join(miter.leaf(bit) for bit in reversed(threshold_bits)) + "}"
    miter.lines.append(f"  wire [11:0] {label}_count = {count};")
    miter.lines.append(f"  wire [7:0] {label}_age = {age};")
    miter.lines.append(f"  wire {label} = ({label}_count != 12'd0) && "
                       f"({label}_age >= {timeout} || {label}_count >= {{4'd0, {threshold}}});")
    return label


# Patch plan

REGISTER_CELL = "SDFHx1_ASAP7_75t_R"
SUFFIX = "_ASAP7_75t_R"
FAST = "_ASAP7_75t_SL"


class Plan:
    """New cells and nets of the patch, and the pins that move."""

    def __init__(self, result):
        self.cells = []
        self.registers = []
        self.rewire = []
        self.nets = set()
        self.result = result
        self.shared = {}
        self.groups = []

    def cell(self, name, master, pins, near):
        if not master.endswith(("_R", "_L", "_SL")):
            master += SUFFIX
        self.cells.append({"name": name, "master": master, "pins": pins, "near": near})
        for net in pins.values():
            self.nets.add(net)
        return pins.get("Y")

    def signal(self, entry, name):
        """A net of the wanted polarity: the net itself, or an inverter on it, shared between users."""
        net, polarity = entry
        if polarity == "true":
            return net
        if net not in self.shared:
            self.shared[net] = self.cell(f"eco_crd_due_inv_{name}", "INVx1", {"A": net, "Y": f"eco_crd_due_{name}_n"}, [net])
        return self.shared[net]


def read_timing(path):
    """Worst slack and latest arrival in ps by pin, from the released layout."""
    timing = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{path}:{number}: expected a pin, a slack and an arrival, found {line!r}")
        try:
            timing[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            fail(f"{path}:{number}: cannot read the figures in {line!r}")
    if not timing:
        fail(f"{path} lists no pins")
    return timing


def timing_of(timing, instance, pin):
    key = f"{instance}/{pin}"
    if key not in timing:
        fail(f"the timing file has no figures for {key}")
    return timing[key]


def build_plan(result, timing, fold_below, damage_fold=None):
    plan = Plan(result)
    due_qn = result["due_qn"]
    every_pin = [pin["instance"] for entry in result["classes"] for pin in entry["pick_pins"]]

    # Select of the request gates
    # The complement of due gates the earliest holds input of every folded class, so it must arrive with the
    # count registers' gates: a strong SLVT buffer beside due takes it straight from due's weak QN, and due
    # itself is inverted from it. The true-polarity muxes, which have room, take buffered copies.
    due_low = plan.cell("eco_crd_due_sel_n", "BUFx6f" + FAST, {"A": due_qn, "Y": "eco_crd_due_sel_n"}, [result["due"]])
    due_true = plan.cell("eco_crd_due_sel", "INVx3" + FAST, {"A": due_low, "Y": "eco_crd_due_sel"}, every_pin)
    copies = {}

    def select_copy(polarity):
        if polarity not in copies:
            source, tag = (due_true, "t") if polarity == "true" else (due_low, "t_n")
            copies[polarity] = plan.cell(f"eco_crd_due_sel_{tag}", "BUFx2", {"A": source, "Y": f"eco_crd_due_sel_{tag}"},
                                         every_pin)
        return copies[polarity]

    reset_net, reset_polarity = result["reset"]
    reset_true = reset_net if reset_polarity == "true" else None
    reset_low = reset_net if reset_polarity == "inverted" else None

    def reset(polarity):
        nonlocal reset_true, reset_low
        if polarity == "true" and reset_true is None:
            reset_true = plan.cell("eco_crd_due_rst", "INVx1", {"A": reset_low, "Y": "eco_crd_due_rst"}, [reset_low])
        if polarity == "inverted" and reset_low is None:
            reset_low = plan.cell("eco_crd_due_rst_n", "INVx1", {"A": reset_true, "Y": "eco_crd_due_rst_n"}, [reset_true])
        return reset_true if polarity == "true" else reset_low

    for entry in result["classes"]:
        n = entry["class"]
        term = entry["term"]
        d_net = f"eco_crd_due_d_{n}"
        qn_net = f"eco_crd_due_q_{n}"

        # Next state of due_class[n], reset folded in
        # The term lies on the same latest paths as due's D, so its gate is SLVT.
        if term["kind"] == "exact":
            if term["polarity"] == "true":
                d_net = term["net"]
            else:
                plan.cell(f"eco_crd_due_d_{n}", "INVx1" + FAST, {"A": term["net"], "Y": d_net}, [term["net"]])
        elif term["kind"] == "raw":
            if term["polarity"] == "true":
                plan.cell(f"eco_crd_due_d_{n}", "AND2x2" + FAST, {"A": reset("true"), "B": term["net"], "Y": d_net},
                          [term["net"]])
            else:
                plan.cell(f"eco_crd_due_d_{n}", "NOR2x1" + FAST, {"A": reset("inverted"), "B": term["net"], "Y": d_net},
                          [term["net"]])
        else:
            holds_next = plan.signal(tuple(term["holds_next"]), f"hn_{n}")
            parts = [plan.signal(tuple(part), f"part_{n}_{index}") for index, part in enumerate(term["parts"])]
            near = [term["holds_next"][0]] + [part[0] for part in term["parts"]]
            if len(parts) == 1:
                plan.cell(f"eco_crd_due_d_{n}", "AND3x1" + FAST,
                          {"A": reset("true"), "B": holds_next, "C": parts[0], "Y": d_net}, near)
            elif len(parts) == 2:
                plan.cell(f"eco_crd_due_d_{n}", "OA211x2" + FAST, {"A1": parts[0], "A2": parts[1], "B": holds_next,
                                                                   "C": reset("true"), "Y": d_net}, near)
            else:
                either = plan.cell(f"eco_crd_due_or_{n}", "OR3x1", {"A": parts[0], "B": parts[1], "C": parts[2],
                                                                    "Y": f"eco_crd_due_or_{n}"}, near)
                plan.cell(f"eco_crd_due_d_{n}", "AND3x1" + FAST,
                          {"A": reset("true"), "B": holds_next, "C": either, "Y": d_net}, near)
        plan.registers.append({"name": result["new_registers"][n], "master": REGISTER_CELL, "d": d_net, "qn": qn_net,
                               "near": [d_net]})
        plan.nets.update([d_net, qn_net])

        # Request of the pick, one gate for each polarity that the pick's pins take
        # A mux after the holds gate adds a gate level to the pick's paths. Where the released layout leaves a
        # group of pins less than the fold bound, the mux is folded into a new gate on the holds gate's inputs,
        # request_n = (a & b & c') | (~due_class & due), with c' = c & ~due on the earliest input c, so that the
        # holds gate leaves the path. The other groups keep the mux on the complement of holds.
        gate = entry.get("holds_gate")
        low_holds = [net for net, polarity in entry["holds"] if polarity == "inverted"]
        high_holds = [net for net, polarity in entry["holds"] if polarity == "true"]
        folded = None
        for polarity in ("inverted", "true"):
            pins = [pin for pin in entry["pick_pins"] if pin["polarity"] == polarity]
            if not pins:
                continue
            tag = "t" if polarity == "true" else "n"
            out = f"eco_crd_due_req_{n}_{tag}"
            near = [pin["instance"] for pin in pins]
            slack = min(timing_of(timing, pin["instance"], pin["pin"])[0] for pin in pins)
            fold = gate is not None and slack < fold_below
            group = {"class": n, "polarity": polarity, "pins": len(pins), "slack": slack, "fold": fold}
            if fold:
                if folded is None:
                    inputs = gate["inputs"]
                    early = min(sorted(inputs), key=lambda pin: timing_of(timing, gate["instance"], pin)[1])
                    select = due_true if n == damage_fold else due_low
                    gated = plan.cell(f"eco_crd_due_gate_{n}", "AND2x2" + FAST,
                                      {"A": inputs[early], "B": select, "Y": f"eco_crd_due_gate_{n}"}, [gate["instance"]])
                    terms = [inputs[pin] for pin in sorted(inputs) if pin != early] + [gated]
                    master = ("AO32" if len(terms) == 3 else "AO22") + "x2" + FAST
                    folded_name = out if polarity == "inverted" else f"eco_crd_due_req_{n}_f"
                    connections = {f"A{index + 1}": net for index, net in enumerate(terms)}
                    connections.update({"B1": qn_net, "B2": due_true, "Y": folded_name})
                    folded = plan.cell(folded_name, master, connections, near)
                    group.update({"gate": gate["instance"], "early": f"{early} ({inputs[early]})", "master": master})
                if polarity == "true":
                    plan.cell(out, "INVx2" + FAST, {"A": folded, "Y": out}, near)
            elif low_holds:
                if polarity == "true":
                    plan.cell(out, "AOI22x1" + FAST, {"A1": select_copy("true"), "A2": qn_net, "B1": select_copy("inverted"),
                                                    "B2": low_holds[0], "Y": out}, near)
                else:
                    plan.cell(out, "AO22x1" + FAST, {"A1": due_true, "A2": qn_net, "B1": due_low, "B2": low_holds[0],
                                                   "Y": out}, near)
            else:
                high = f"eco_crd_due_qp_{n}"
                if high not in plan.nets:
                    plan.cell(f"eco_crd_due_q_inv_{n}", "INVx1", {"A": qn_net, "Y": high}, near)
                master = "AO22x1" + FAST if polarity == "true" else "AOI22x1" + FAST
                plan.cell(out, master, {"A1": due_true, "A2": high, "B1": due_low, "B2": high_holds[0], "Y": out}, near)
            plan.groups.append(group)
            for pin in pins:
                plan.rewire.append({"instance": pin["instance"], "pin": pin["pin"], "net": out})

    # Name the new nets apart from the new cells, which netlist readers need
    def net_name(name):
        return "eco_crd_due_net_" + name[len("eco_crd_due_"):] if name.startswith("eco_crd_due_") else name

    for cell in plan.cells:
        cell["pins"] = {pin: net_name(net) for pin, net in cell["pins"].items()}
        cell["near"] = [net_name(name) for name in cell["near"]]
    for register in plan.registers:
        for key in ("d", "qn"):
            register[key] = net_name(register[key])
        register["near"] = [net_name(name) for name in register["near"]]
    for move in plan.rewire:
        move["net"] = net_name(move["net"])
    plan.nets = {net_name(net) for net in plan.nets}
    return plan


def apply_plan(released, cells, plan):
    """The routed netlist with the plan's cells, registers and pin moves, as a circuit."""
    netlist = copy.copy(released.netlist)
    instances = dict(netlist.instances)
    for move in plan.rewire:
        cell_name, pins = instances[move["instance"]]
        if move["pin"] not in pins:
            fail(f"{move['instance']} has no pin {move['pin']} to move")
        pins = dict(pins)
        pins[move["pin"]] = move["net"]
        instances[move["instance"]] = (cell_name, pins)
    added = []
    for cell in plan.cells:
        instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
        added.append(cell["name"])
    for register in plan.registers:
        instances[register["name"]] = (register["master"], {"D": register["d"], "QN": register["qn"]})
        added.append(register["name"])
    clash = [name for name in added if name in netlist.instances]
    if clash:
        fail(f"new cells take names of the routed netlist: {clash[:5]}")
    netlist.instances = instances
    netlist.order = list(netlist.order) + added
    return Circuit(netlist, cells)


def prove_plan(released, patched, cells, plan, out, timeout):
    """Prove the patched routed netlist equal to the resynthesized one at every endpoint that the moved pins
    reach, and at the new registers' D pins."""
    changed = apply_plan(released, cells, plan)
    moved = sorted({move["instance"] for move in plan.rewire})
    starts = [net for instance in moved for net in released.outputs_of(instance)]
    endpoints = sorted(endpoint for endpoint in released.fanout(starts) if endpoint.rsplit("/", 1)[-1] not in ("SI", "SE"))
    endpoints += [f"{register['name']}/D" for register in plan.registers]
    pairs = []
    for endpoint in endpoints:
        ours, theirs = changed.endpoint_net(endpoint), patched.endpoint_net(endpoint)
        if ours is None or theirs is None:
            fail(f"endpoint {endpoint} is missing from {'the patched routed' if ours is None else 'the resynthesized'} netlist")
        pairs.append((ours, theirs))
    miter = Miter()
    names_ours = miter.add_cone("r", changed, [ours for ours, _ in pairs])
    names_theirs = miter.add_cone("p", patched, [theirs for _, theirs in pairs])
    for ours, theirs in pairs:
        miter.checks.append(f"({names_ours[ours]} == {names_theirs[theirs]})")
    verdict = prove(miter, out / "patch.v", timeout)
    note(f"proof that the routed netlist with the patch's {len(plan.cells) + len(plan.registers)} cells equals the "
         f"resynthesized one at {len(endpoints)} endpoints: {verdict}")
    if verdict != "proved":
        fail(f"the proof of the patch as emitted is {verdict}")
    return len(endpoints)


def tcl_word(text):
    text = str(text)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text


def tcl_dict(entries):
    return " ".join(f"{key} {tcl_word(value) if not isinstance(value, (list, dict)) else tcl_value(value)}"
                    for key, value in entries.items())


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + tcl_dict(value) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) if isinstance(item, (list, dict)) else tcl_word(item) for item in value) + "}"
    return tcl_word(value)


def write_settings(path, result, plan):
    lines = [f"# Generated by scripts/eco_find_terms.py from {result['netlist']}", ""]
    lines.append(f"set eco_due {tcl_word(result['due'])}")
    lines.append("set eco_registers {")
    lines += [f"  {tcl_value(entry)}" for entry in plan.registers]
    lines.append("}")
    lines.append("set eco_cells {")
    lines += [f"  {tcl_value(entry)}" for entry in plan.cells]
    lines.append("}")
    lines.append("set eco_rewire {")
    lines += [f"  {tcl_value(entry)}" for entry in plan.rewire]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, released, result, plan, endpoints, fold_below):
    lines = [f"Credit-return terms in {result['netlist']}", "",
             f"due: {result['due']}, D on {describe(released, result['due_d'])}",
             "  proved: due's D is the OR of the nine ready_next terms of the D nets of count and age",
             f"reset: {result['reset'][0]} ({result['reset'][1]}), the nearest gate net of core_rst_n in due's cone", ""]
    lines.append(f"{'class':>5}  term")
    rebuilt = 0
    for entry in result["classes"]:
        term = entry["term"]
        if term["kind"] == "exact":
            text = f"exists: {describe(released, term['net'])}, {term['polarity']}, reset folded in"
        elif term["kind"] == "raw":
            text = f"exists: {describe(released, term['net'])}, {term['polarity']}, without the reset"
        else:
            rebuilt += 1
            parts = ", ".join(f"{describe(released, net)} {polarity}" for net, polarity in term["parts"])
            text = (f"merged; rebuilt as rst_n & holds_next & (OR of pieces): holds_next "
                    f"{describe(released, term['holds_next'][0])} {term['holds_next'][1]}, pieces {parts}")
        lines.append(f"{entry['class']:>5}  {text}")
    lines.append("")
    lines.append(f"{'class':>5}  holds nets (proved) and the pick's request pins (proved by rewiring)")
    for entry in result["classes"]:
        holds = ", ".join(f"{describe(released, net)} {polarity}" for net, polarity in entry["holds"])
        lines.append(f"{entry['class']:>5}  holds: {holds}")
        pins = ", ".join(f"{pin['instance']}/{pin['pin']} ({pin['polarity']})" for pin in entry["pick_pins"])
        lines.append(f"{'':>5}  pick pins: {pins}")
    lines.append("")
    lines.append(f"proved: with those pins fed by due ? due_class : holds, the {result['endpoints']} endpoints behind the "
                 "holds nets equal the patched netlist's")
    lines.append("")
    lines.append(f"request gates (fold below {fold_below:g} ps of released slack at SS on the group's pins)")
    lines.append(f"{'class':>5}  {'pins':<10} {'slack ps':>8}  gate")
    for group in plan.groups:
        pins = f"{group['pins']} {'inverted' if group['polarity'] == 'inverted' else 'true'}"
        if group["fold"]:
            text = f"folded into {group.get('master', 'the class gate')} on the inputs of {group.get('gate', 'the holds gate')}"
            if "early" in group:
                text += f", ~due gates {group['early']}"
            if group["polarity"] == "true":
                text += ", inverted for these pins"
        else:
            text = "mux on the complement of holds"
        lines.append(f"{group['class']:>5}  {pins:<10} {group['slack']:>8.1f}  {text}")
    lines.append("")
    lines.append(f"proved: the routed netlist with the patch as emitted equals the resynthesized netlist at {endpoints} "
                 "endpoints (those behind the moved pins and the new registers' D)")
    lines.append("")
    masters = defaultdict(int)
    for cell in plan.cells:
        masters[cell["master"]] += 1
    masters[REGISTER_CELL] += len(plan.registers)
    added = len(plan.cells) + len(plan.registers)
    folds = sum(1 for group in plan.groups if group["fold"])
    lines.append(f"patch: {added} cells ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}), "
                 f"{rebuilt} terms rebuilt in {rebuilt} of them, {folds} request groups folded, {len(plan.rewire)} pick pins moved")
    moved_from = {released.pins[entry["instance"]][entry["pin"]] for entry in plan.rewire}
    changed = plan.nets | moved_from
    new_nets = {net for net in plan.nets if net not in released.driver and net not in released.loads}
    lines.append(f"patch: {len(changed)} nets change pins ({len(new_nets)} new, {len(plan.nets - new_nets)} start nets "
                 f"that the new cells read, {len(moved_from - plan.nets)} more that give up pick pins), and the clock leaf, "
                 "scan-enable and chain nets that the layout edit joins")
    lines.append("")
    cell_goal = max(150, added)
    if len(changed) < 100:
        nets = "nets_rerouted at most 100 (the plan's default, if the layout edit and the router add few)"
    else:
        nets = (f"nets_rerouted over the default of 100 already here ({len(changed)} nets), before the clock, scan-enable "
                "and chain nets and the nets that the router releases beside the new cells, so it is set from the routed count")
    lines.append(f"goals: cells_added at most {cell_goal}, cells_moved at most 0, {nets}")
    result["cells_added"] = added
    result["nets_changed"] = len(changed)
    Path(path).write_text("\n".join(lines) + "\n")


# Search

def polarity_word(word, polarity):
    return word if polarity == "true" else ~word & MASK


def describe(circuit, net):
    source = circuit.driver.get(net)
    if source is None:
        return f"{net} (undriven)"
    instance, pin = source
    if instance == "":
        return f"{net} (port)"
    return f"{net} ({circuit.netlist.instances[instance][0]} {instance}/{pin})"


def nearest(circuit, start, wanted):
    """The wanted nets in breadth-first order from a net back through its cone."""
    order = []
    frontier = [start]
    seen = {start}
    while frontier:
        following = []
        for net in frontier:
            if net in wanted:
                order.append(net)
            source = circuit.driver.get(net)
            if source and source[0] and circuit.kind[source[0]] == "gate":
                for other in circuit.gate_inputs(source[0]).values():
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        frontier = following
    return order


def find_terms(released, values, due_cone, references, reset_word, due_next):
    """Per class: the net that holds ready_next, exactly or while rst_n is high, in either polarity."""
    found = {}
    for n in range(CLASSES):
        reference = references[n]["ready_next"]
        exact, raw = [], []
        for net in sorted(due_cone):
            if released.leaf_key(net) is not None:
                continue
            word = values[net]
            for polarity in ("true", "inverted"):
                seen = polarity_word(word, polarity)
                if seen == reference:
                    exact.append((net, polarity))
                elif seen & reset_word == reference & reset_word:
                    raw.append((net, polarity))
        found[n] = {"exact": nearest_first(released, due_next, exact), "raw": nearest_first(released, due_next, raw)}
    return found


def nearest_first(circuit, start, entries):
    order = nearest(circuit, start, {net for net, _ in entries})
    rank = {net: index for index, net in enumerate(order)}
    return sorted(entries, key=lambda entry: (rank.get(entry[0], len(rank)), entry[1] != "true"))


def find_covers(released, values, due_cone, references, reset_word, n, due_next):
    """Holds_next nets, each with up to three nets whose OR under it gives ready_next, for a merged term."""
    reference = references[n]["ready_next"] & reset_word
    holds_next = references[n]["holds_next"] & reset_word
    holds_nets, parts = [], []
    for net in sorted(due_cone):
        if released.leaf_key(net) is not None:
            continue
        for polarity in ("true", "inverted"):
            seen = polarity_word(values[net], polarity) & reset_word
            if seen == holds_next:
                holds_nets.append((net, polarity))
            inside = seen & holds_next
            if inside and inside & ~reference & MASK == 0:
                parts.append((net, polarity, inside))
    parts = [(net, polarity, inside) for net, polarity, inside in parts if (net, polarity) not in holds_nets]
    covers = []
    for size in (1, 2, 3):
        for group in combinations(parts, size):
            cover = 0
            for _, _, inside in group:
                cover |= inside
            if cover == reference:
                covers.append([(net, polarity) for net, polarity, _ in group])
        if covers:
            break
    return [{"holds_next": entry, "parts": cover} for entry in nearest_first(released, due_next, holds_nets)
            for cover in covers[:8]]


def register_word(stimulus, instance):
    return ~stimulus(f"{instance}/QN") & MASK


# Damaged copy for the failure test

SWAPS = {"AO21x1": "OA21x2", "OA21x2": "AO21x1", "AOI21x1": "OAI21x1", "OAI21x1": "AOI21x1", "AOI22x1": "OAI22x1",
         "OAI22x1": "AOI22x1", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1", "AND2x2": "OR2x2", "OR2x2": "AND2x2",
         "AND3x1": "OR3x1", "OR3x1": "AND3x1"}


def damage(args):
    if not args.terms or not args.damaged:
        fail("--damage-class needs --terms and --damaged")
    result = json.loads(Path(args.terms).read_text())
    term = result["classes"][args.damage_class]["term"]
    net = term["net"] if "net" in term else term["holds_next"][0]
    text = Path(args.netlist).read_text()
    driver = re.compile(r"^( *)(\w+?)(_ASAP7_75t_\w+)( +(\\\S+|\w+) +\([^;]*?\.Y\(" + re.escape(net) + r"\))", re.M | re.S)
    found = [match for match in driver.finditer(text) if ";" not in match.group(4)]
    if len(found) != 1:
        fail(f"found {len(found)} drivers of {net} in {args.netlist}")
    match = found[0]
    if match.group(2) not in SWAPS:
        fail(f"no swap is known for {match.group(2)}, the driver of {net}")
    swapped = SWAPS[match.group(2)]
    text = text[:match.start(2)] + swapped + text[match.end(2):]
    what = f"{match.group(5)} driving {net} (class {args.damage_class}) changed from {match.group(2)} to {swapped}"
    Path(args.damaged).parent.mkdir(parents=True, exist_ok=True)
    Path(args.damaged).write_text(f"// Generated by scripts/eco_find_terms.py from {args.netlist}: {what}\n" + text)
    note(f"wrote {args.damaged} with the {what}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Find the credit-return ECO's terms and pins by function.")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--patched", required=True, help="the resynthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells and macros")
    parser.add_argument("--out", required=True, help="folder of the report, the proofs and the ECO's settings")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--damage-class", type=int, help="write a copy of the netlist with the gate of this class's "
                                                        "term given another function, and stop")
    parser.add_argument("--terms", help="terms.json of an earlier run, which names the gate to damage")
    parser.add_argument("--damaged", help="where the damaged copy goes")
    parser.add_argument("--plan", help="terms.json of a search: build the patch from it instead of searching")
    parser.add_argument("--timing", help="slack and arrival in ps at the pins of timing_pins.txt, in the released layout")
    parser.add_argument("--fold-below-ps", type=float, default=75.0,
                        help="fold the mux into the holds gate's inputs where the group's released slack is below this")
    parser.add_argument("--damage-fold", type=int, help="with --plan, gate this class's folded holds input with due "
                                                        "instead of its complement, for the failure test of the proof")
    args = parser.parse_args()
    if args.damage_class is not None:
        return damage(args)
    if args.plan:
        return plan_main(args)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for pattern in ("due_next.*", "term_*.*", "holds_*.*", "pick.*", "patch.*", "plan.json", "terms.rpt", "eco_terms.tcl"):
        for stale in out.glob(pattern):
            stale.unlink()
    note(f"reading {len(args.lib)} Liberty files")
    cells = read_liberty(args.lib)
    note(f"reading {args.netlist}")
    released = Circuit(Netlist(args.netlist), cells)
    note(f"reading {args.patched}")
    patched = Circuit(Netlist(args.patched), cells)
    lines = []

    # Next-state nets of the named registers
    counts = register_bits(released, "count", COUNT_BITS)
    ages = register_bits(released, "age", AGE_BITS)
    due = single_register(released, "due")
    count_next = [[released.pins[instance]["D"] for instance in bits] for bits in counts]
    age_next = [[released.pins[instance]["D"] for instance in bits] for bits in ages]
    due_next = released.pins[due]["D"]
    due_output = released.pins[due][output_pin(released, due)]
    timeout_bits = [f"cfg_crd_timeout[{bit}]" for bit in range(CFG_BITS)]
    threshold_bits = [f"cfg_crd_threshold[{bit}]" for bit in range(CFG_BITS)]
    for bit in timeout_bits + threshold_bits + ["core_rst_n"]:
        if released.netlist.port_bits.get(bit) != "input":
            fail(f"{bit} is not an input port of {args.netlist}")
    new_registers = []
    for n in range(CLASSES):
        new_registers.append(single_register(patched, f"due_class[{n}]"))
    note(f"due is {due}, D on {due_next}, QN on {due_output}")
    groups = {f"{instance}/QN": f"count {n}" for n, bits in enumerate(counts) for instance in bits}
    groups.update({f"{instance}/QN": f"age {n}" for n, bits in enumerate(ages) for instance in bits})
    flat = [f"{due}/QN"] + [f"{instance}/QN" for instance in new_registers]
    sparse = [f"{instance}/QN" for instance in released.pins if instance.startswith(f"{UNIT}.pointer[")]
    stimulus = Stimulus(args.seed, groups, flat, sparse)

    # Reference words of every term
    unit_inputs = [released.pins[instance]["D"] for instance in released.pins
                   if instance.startswith(UNIT + ".") and "D" in released.pins[instance]]
    _, _, unit_cone = released.cone(unit_inputs)
    _, _, due_cone = released.cone([due_next])
    values = released.evaluate(sorted(unit_cone), stimulus)
    timeout_word = [stimulus(bit) for bit in timeout_bits]
    threshold_word = [stimulus(bit) for bit in threshold_bits]
    reset_word = stimulus("core_rst_n")
    references = {}
    for n in range(CLASSES):
        count_word = [values[net] for net in count_next[n]]
        age_word = [values[net] for net in age_next[n]]
        holds_next = vector_nonzero(count_word)
        age_due = vector_at_least(age_word, timeout_word)
        count_due = vector_at_least(count_word, threshold_word)
        references[n] = {"ready_next": holds_next & (age_due | count_due), "holds_next": holds_next}
    any_ready = 0
    for n in range(CLASSES):
        any_ready |= references[n]["ready_next"]
    if values[due_next] != any_ready:
        wrong = bin(values[due_next] ^ any_ready).count("1")
        fail(f"due's D ({due_next}) differs from the OR of the nine ready_next terms in {wrong} of {WORD_BITS} "
             "random patterns, so the netlist is not the released design")
    note(f"due's D equals the OR of the nine ready_next terms in {WORD_BITS} random patterns, {len(due_cone)} nets in its cone")

    # Prove due's D against the RTL's terms
    miter = Miter()
    names = miter.add_cone("r", released, [due_next] + [net for bits in count_next + age_next for net in bits])
    labels = [reference_text(miter, names, count_next[n], age_next[n], timeout_bits, threshold_bits, f"ready_{n}")
              for n in range(CLASSES)]
    miter.checks.append(f"({names[due_next]} == ({' | '.join(labels)}))")
    verdict = prove(miter, out / "due_next.v", args.timeout)
    note(f"proof that due's D is the OR of ready_next: {verdict}")
    if verdict != "proved":
        fail(f"the proof that due's D is the OR of the nine ready_next terms is {verdict}")
    lines.append(f"due: {due}, D {describe(released, due_next)}, proved the OR of the nine ready_next terms")

    # Reset nets near due
    reset_nets = []
    for net in sorted(due_cone):
        for polarity in ("true", "inverted"):
            if polarity_word(values[net], polarity) == reset_word and released.leaf_key(net) is None:
                reset_nets.append((net, polarity))
    reset_nets = nearest_first(released, due_next, reset_nets)
    if not reset_nets:
        fail("no gate in due's cone carries core_rst_n")

    # Terms by class, or the pieces to rebuild them from
    terms = find_terms(released, values, due_cone, references, reset_word, due_next)
    recipes = {}
    for n in range(CLASSES):
        candidates = [("exact", net, polarity) for net, polarity in terms[n]["exact"]] + \
                     [("raw", net, polarity) for net, polarity in terms[n]["raw"]]
        chosen = None
        for kind, net, polarity in candidates:
            miter = Miter()
            names = miter.add_cone("r", released, [net] + count_next[n] + age_next[n])
            label = reference_text(miter, names, count_next[n], age_next[n], timeout_bits, threshold_bits, "ready")
            seen = names[net] if polarity == "true" else f"(~{names[net]})"
            if kind == "raw":
                seen = f"({miter.leaf('core_rst_n')} & {seen})"
            miter.checks.append(f"({seen} == {label})")
            verdict = prove(miter, out / f"term_{n}.v", args.timeout)
            note(f"class {n}: {kind} candidate {net} ({polarity}): {verdict}")
            if verdict == "proved":
                chosen = {"kind": kind, "net": net, "polarity": polarity}
                break
            if verdict.startswith("undecided"):
                fail(f"class {n}: the proof of {net} is {verdict}")
        covers = find_covers(released, values, due_cone, references, reset_word, n, due_next) if chosen is None else []
        if chosen is None and not covers:
            fail(f"class {n}: no net holds ready_next, and no holds_next net with pieces of the term was found")
        for cover in covers:
            miter = Miter()
            nets = [cover["holds_next"][0]] + [net for net, _ in cover["parts"]]
            names = miter.add_cone("r", released, nets + count_next[n] + age_next[n])
            label = reference_text(miter, names, count_next[n], age_next[n], timeout_bits, threshold_bits, "ready")

            def signal(entry):
                return names[entry[0]] if entry[1] == "true" else f"(~{names[entry[0]]})"

            rebuilt = f"({miter.leaf('core_rst_n')} & {signal(cover['holds_next'])} & " \
                      f"({' | '.join(signal(part) for part in cover['parts'])}))"
            miter.checks.append(f"({rebuilt} == {label})")
            verdict = prove(miter, out / f"term_{n}.v", args.timeout)
            note(f"class {n}: rebuilt from {cover}: {verdict}")
            if verdict.startswith("undecided"):
                fail(f"class {n}: the proof of the rebuilt term is {verdict}")
            if verdict == "proved":
                chosen = {"kind": "rebuilt", "holds_next": cover["holds_next"], "parts": cover["parts"]}
                break
        if chosen is None:
            fail(f"class {n}: no candidate of the term or of its rebuilding was proved")
        recipes[n] = chosen

    # Holds nets, true or inverted, and the pins that they feed
    holds_words = [vector_nonzero([register_word(stimulus, instance) for instance in bits]) for bits in counts]
    holds_nets = {n: [] for n in range(CLASSES)}
    for net in sorted(unit_cone):
        if released.leaf_key(net) is not None:
            continue
        for n in range(CLASSES):
            for polarity in ("true", "inverted"):
                if polarity_word(values[net], polarity) == holds_words[n]:
                    holds_nets[n].append((net, polarity))
    due_word = register_word(stimulus, due)
    due_nets = [(due_output, "inverted")]
    for instance, pin in released.loads.get(due_output, []):
        if instance and released.kind[instance] == "gate":
            for output, net in released.pins[instance].items():
                if net in released.driver and released.driver[net] == (instance, output):
                    word = released.evaluate([net], stimulus)[net]
                    if word == due_word:
                        due_nets.append((net, "true"))

    if len(due_nets) < 2:
        note("no gate gives due in true polarity, so the ECO adds an inverter")

    # Prove each holds net
    for n in range(CLASSES):
        proved = []
        for net, polarity in holds_nets[n]:
            miter = Miter()
            names = miter.add_cone("r", released, [net])
            bits = " | ".join(f"(~{miter.leaf(instance + '/QN')})" for instance in counts[n])
            seen = names[net] if polarity == "true" else f"(~{names[net]})"
            miter.checks.append(f"({seen} == ({bits}))")
            verdict = prove(miter, out / f"holds_{n}.v", args.timeout)
            if verdict.startswith("undecided"):
                fail(f"class {n}: the proof of holds net {net} is {verdict}")
            if verdict == "proved":
                proved.append((net, polarity))
        if not proved:
            fail(f"class {n}: no net was proved to hold holds[{n}]")
        holds_nets[n] = proved
        note(f"class {n}: holds nets {', '.join(f'{net} ({polarity})' for net, polarity in proved)}")

    # Gates whose output is the complement of holds and whose function is the AND of their inputs
    holds_gates = {}
    for n in range(CLASSES):
        for net, polarity in holds_nets[n]:
            source = released.driver.get(net)
            if polarity != "inverted" or not source or not source[0] or released.kind[source[0]] != "gate":
                continue
            instance, pin = source
            inputs = released.gate_inputs(instance)
            _, tree = released.program(released.netlist.instances[instance][0], pin)
            if tree[0] == "and" and sorted(tree[1]) == sorted(("var", name) for name in inputs) and 2 <= len(inputs) <= 3:
                holds_gates[n] = {"net": net, "instance": instance, "cell": released.netlist.instances[instance][0],
                                  "inputs": inputs}
                break
        note(f"class {n}: holds gate {holds_gates[n]['instance'] if n in holds_gates else 'none with two or three inputs'}")

    # Endpoints that the holds nets reach, in both netlists
    all_holds = [net for n in range(CLASSES) for net, _ in holds_nets[n]]
    endpoints = sorted(endpoint for endpoint in released.fanout(all_holds)
                       if endpoint.rsplit("/", 1)[-1] not in ("SI", "SE"))
    endpoint_nets = []
    for endpoint in endpoints:
        ours, theirs = released.endpoint_net(endpoint), patched.endpoint_net(endpoint)
        if ours is None or theirs is None:
            fail(f"endpoint {endpoint} is missing from {'the routed' if ours is None else 'the patched'} netlist")
        endpoint_nets.append((endpoint, ours, theirs))
    note(f"{len(endpoints)} endpoints behind the holds nets")
    due_class_keys = [f"{instance}/QN" for instance in new_registers]

    def request_word(n, polarity):
        word = (due_word & ~stimulus(due_class_keys[n])) | (~due_word & holds_words[n])
        return polarity_word(word & MASK, polarity)

    def mismatches(overrides, reference):
        affected = released.forward([net for instance, _ in overrides for net in released.outputs_of(instance)])
        known = {net: word for net, word in released_base.items() if net not in affected}
        seen = released.evaluate([ours for _, ours, _ in endpoint_nets], stimulus, overrides, known)
        return sum(bin(seen[ours] ^ reference[theirs]).count("1") for _, ours, theirs in endpoint_nets)

    # Gates where each class's count first meets other logic
    # A gate net that reads only the count of class n is holds[n], its complement, or a part of either (an OR
    # of some bits, or a NOR of some bits). The gates that such nets feed outside that logic take holds[n] into
    # the pick, the age increment or the next-state terms. Each gate's pins from that logic are rewired together,
    # a part taking the request in the polarity of the whole it belongs to, and gates are added one at a time
    # while that brings the routed netlist closer to the patched one with only class n patched.
    count_leaves = [{released.pins[instance]["QN"] for instance in bits} for bits in counts]
    support = {}
    for net in sorted(unit_cone):
        if released.leaf_key(net) is not None:
            continue
        _, leaves, _ = released.cone([net])
        for n in range(CLASSES):
            if leaves and leaves <= count_leaves[n]:
                support[net] = n

    # Search and prove, each refuted proof giving its counterexample to the next round
    for attempt in range(1, ROUNDS + 1):
        values = released.evaluate(sorted(unit_cone), stimulus)
        holds_words = [vector_nonzero([register_word(stimulus, instance) for instance in bits]) for bits in counts]
        due_word = register_word(stimulus, due)
        released_base = released.evaluate([ours for _, ours, _ in endpoint_nets], stimulus, known=values)

        def part_polarity(word, n):
            if word & ~holds_words[n] & MASK == 0:
                return "true"
            if ~word & ~holds_words[n] & MASK == 0:
                return "inverted"
            return None

        pick_pins = {}
        spare_units = {}
        for n in range(CLASSES):
            fixed = {due_class_keys[m]: ~holds_words[m] & MASK for m in range(CLASSES) if m != n}
            reference = patched.evaluate([theirs for _, _, theirs in endpoint_nets],
                                         lambda key: fixed[key] if key in fixed else stimulus(key))
            gates = defaultdict(list)
            for net in sorted(net for net, m in support.items() if m == n):
                polarity = part_polarity(values[net], n)
                if polarity is None:
                    continue
                for instance, pin in released.loads.get(net, []):
                    if instance and released.kind[instance] == "gate" and \
                            not all(support.get(other) == n for other in released.outputs_of(instance)):
                        gates[instance].append((instance, pin, polarity))
            units = [gates[instance] for instance in sorted(gates)]

            def trial_error(trial):
                overrides = {(instance, pin): (lambda word: lambda _: word)(request_word(n, polarity))
                             for unit in trial for instance, pin, polarity in unit}
                return mismatches(overrides, reference)

            chosen = []
            error = trial_error(chosen)
            start = error
            while error:
                trials = [(trial_error(chosen + [unit]), index) for index, unit in enumerate(units) if unit not in chosen]
                if not trials:
                    break
                best, index = min(trials)
                if best >= error:
                    break
                chosen.append(units[index])
                error = best
            if error:
                fail(f"class {n}: no set of the {len(units)} gates that take holds[{n}] makes the pick the patched one "
                     f"({error} bits still differ, {start} without rewiring)")
            pick_pins[n] = sorted(entry for unit in chosen for entry in unit)
            spare_units[n] = [unit for unit in units if unit not in chosen]
            note(f"class {n}: {len(chosen)} of {len(units)} gates that take holds[{n}] are the pick's, "
                 f"{len(pick_pins[n])} pins ({start} bits apart before)")

        # All classes together, with every new register free
        # Gates that tell classes apart only when two of them differ from holds are added here, in the same way.
        reference = patched.evaluate([theirs for _, _, theirs in endpoint_nets], stimulus)

        def joint_error(extra):
            overrides = {(instance, pin): (lambda word: lambda _: word)(request_word(n, polarity))
                         for n in range(CLASSES) for instance, pin, polarity in pick_pins[n] + extra.get(n, [])}
            return mismatches(overrides, reference)

        error = joint_error({})
        while error:
            trials = [(joint_error({n: unit}), n, index) for n in range(CLASSES) for index, unit in enumerate(spare_units[n])]
            if not trials:
                break
            best, n, index = min(trials)
            if best >= error:
                break
            unit = spare_units[n].pop(index)
            pick_pins[n] = sorted(pick_pins[n] + unit)
            note(f"class {n}: gate {unit[0][0]} added with every class rewired ({error} to {best} bits apart)")
            error = best
        if error:
            fail(f"with every class rewired, {error} bits differ from the patched netlist")
        note(f"with every class rewired, the {len(endpoints)} endpoints equal the patched netlist's in {WORD_BITS} patterns")

        # Prove the rewired netlist equal to the patched one at every endpoint
        miter = Miter()
        due_leaf = miter.leaf(due + "/QN")
        proof_overrides = {}
        for n in range(CLASSES):
            for instance, pin, polarity in pick_pins[n]:
                holds_net = [net for net, kind in holds_nets[n] if kind == "true"] or [holds_nets[n][0][0]]
                holds_net = holds_net[0]
                holds_polarity = dict(holds_nets[n])[holds_net]

                def text(names, miter, n=n, polarity=polarity, holds_net=holds_net, holds_polarity=holds_polarity):
                    holds = names[holds_net] if holds_polarity == "true" else f"(~{names[holds_net]})"
                    request = f"((~{due_leaf}) ? (~{miter.leaf(due_class_keys[n])}) : {holds})"
                    return request if polarity == "true" else f"(~{request})"

                proof_overrides[(instance, pin)] = Override([holds_net], text, None)
        ours = miter.add_cone("r", released, [net for _, net, _ in endpoint_nets], proof_overrides)
        theirs = miter.add_cone("p", patched, [net for _, _, net in endpoint_nets])
        for endpoint, our_net, their_net in endpoint_nets:
            miter.checks.append(f"({ours[our_net]} == {theirs[their_net]})")
        counterexample = {}
        verdict = prove(miter, out / "pick.v", args.timeout, counterexample)
        note(f"proof that the rewired pick equals the patched netlist at {len(endpoints)} endpoints: {verdict}")
        if verdict == "proved":
            break
        if verdict != "refuted" or not counterexample:
            fail(f"the proof of the rewired pick is {verdict}")
        stimulus.inject(counterexample)
        if attempt == ROUNDS:
            fail(f"the proof of the rewired pick is still refuted after {ROUNDS} rounds with its counterexamples")
        note(f"round {attempt}: the counterexample joins the patterns, and the search starts again")

    # Search result, and the pins whose timing the plan needs
    result = {"due": due, "due_d": due_next, "due_qn": due_output, "due_true": [net for net, p in due_nets if p == "true"],
              "reset": reset_nets[0], "new_registers": new_registers, "endpoints": len(endpoints), "classes": []}
    for n in range(CLASSES):
        result["classes"].append({"class": n, "term": recipes[n], "holds": holds_nets[n], "holds_gate": holds_gates.get(n),
                                  "pick_pins": [{"instance": i, "pin": p, "polarity": q} for i, p, q in pick_pins[n]]})
    result["netlist"] = args.netlist
    timing_pins = sorted({f"{pin['instance']}/{pin['pin']}" for entry in result["classes"] for pin in entry["pick_pins"]} |
                         {f"{gate['instance']}/{pin}" for gate in holds_gates.values() for pin in gate["inputs"]})
    (out / "timing_pins.txt").write_text("\n".join(timing_pins) + "\n")
    (out / "terms.json").write_text(json.dumps(result, indent=2) + "\n")
    note(f"PASS: wrote {out / 'terms.json'} and {out / 'timing_pins.txt'} ({len(timing_pins)} pins to time)")
    return 0


def plan_main(args):
    """Build the patch from a search result and the released layout's timing, prove it, and write its settings."""
    out = Path(args.out)
    if not args.timing:
        fail("--plan needs --timing, the released layout's figures at the pins of timing_pins.txt")
    result = json.loads(Path(args.plan).read_text())
    timing = read_timing(args.timing)
    note(f"reading {len(args.lib)} Liberty files")
    cells = read_liberty(args.lib)
    note(f"reading {args.netlist}")
    released = Circuit(Netlist(args.netlist), cells)
    note(f"reading {args.patched}")
    patched = Circuit(Netlist(args.patched), cells)
    if result["netlist"] != args.netlist:
        fail(f"{args.plan} was found in {result['netlist']}, not in {args.netlist}")
    for stale in out.glob("patch.*"):
        stale.unlink()

    plan = build_plan(result, timing, args.fold_below_ps, args.damage_fold)
    if args.damage_fold is not None:
        note(f"class {args.damage_fold}: the folded gate is gated with due, not its complement, to test the proof")
    for group in plan.groups:
        note(f"class {group['class']}: {group['pins']} {group['polarity']} pins at {group['slack']:.1f} ps in the released "
             f"layout, {'folded into ' + group['master'] if group['fold'] and 'master' in group else 'folded' if group['fold'] else 'mux'}")
    endpoints = prove_plan(released, patched, cells, plan, out, args.timeout)
    write_report(out / "terms.rpt", released, result, plan, endpoints, args.fold_below_ps)
    write_settings(out / "eco_terms.tcl", result, plan)
    (out / "plan.json").write_text(json.dumps({"cells": plan.cells, "registers": plan.registers, "rewire": plan.rewire,
                                               "groups": plan.groups, "cells_added": result["cells_added"],
                                               "nets_changed": result["nets_changed"]}, indent=2) + "\n")
    print((out / "terms.rpt").read_text(), end="")
    note(f"PASS: wrote {out / 'terms.rpt'}, {out / 'plan.json'} and {out / 'eco_terms.tcl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
