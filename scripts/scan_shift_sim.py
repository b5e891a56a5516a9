#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_SUFFIX = "_ASAP7_75t_"
PATTERN_BITS = 48


def fail(message):
    print(f"scan: ERROR: {message}")
    sys.exit(1)


# Read structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: cannot read the text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        fail(f"{path}: cannot read the text at offset {position}")
    return tokens


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else len(bits)
    bits = bits.zfill(width)[-width:]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            fail(f"{self.path}: the text ends inside a statement")
        if expected is not None and token[1] != expected:
            fail(f"{self.path}: expected '{expected}' but found '{token[1]}' near token {self.index}")
        self.index += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word == ",":
                    continue
                if word in ("input", "output", "inout"):
                    fail(f"{self.path}: module {module.name} declares its ports in the header, which this reader does not take")
                module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        if self.peek()[1] == "wire":
            self.take()
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                fail(f"{self.path}: an assignment in {module.name} joins {len(left)} bits to {len(right)}")
            module.aliases.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            word = self.take()
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                return

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return constant_bits(word) if "'" in word else constant_bits(f"32'd{word}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# Take the cells' pin directions from their models

def read_cell_directions(paths):
    directions = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        text = Path(path).read_text()
        starts = [match for match in header.finditer(text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            body = body[:body.find("endmodule")] if "endmodule" in body else body
            pins = {}
            for kind, names in declaration.findall(body):
                names = re.sub(r"\[[^\]]*\]", "", names)
                names = re.sub(r"\b(wire|reg|logic)\b", "", names)
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


# Join the nets of one module

def pin_bits(instance, widths):
    for pin, bits in instance.pins.items():
        if len(bits) == 1 and pin not in widths:
            yield pin, bits[0]
        else:
            for offset, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - offset}]", bit


class Connectivity:
    def __init__(self, module, bus_pins):
        self.module = module
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            a, b = root(left), root(right)
            if a != b:
                parent[a] = b
        self.root = root
        self.loads = {}
        self.pins = {}
        for instance in module.instances:
            connections = {}
            for pin, bit in pin_bits(instance, bus_pins.get(instance.cell, set())):
                net = root(bit)
                connections[pin] = net
                self.loads.setdefault(net, []).append((instance, pin))
            self.pins[instance.name] = connections
        self.port_bits = {}
        for port in module.port_order:
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    self.port_bits[f"{port}[{bit}]"] = root(f"{port}[{bit}]")
            else:
                self.port_bits[port] = root(port)
        self.output_ports = {}
        for port, net in self.port_bits.items():
            if module.ports.get(port.split("[")[0]) == "output":
                self.output_ports.setdefault(net, []).append(port)

    def net_of(self, instance, pin):
        return self.pins[instance.name].get(pin)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def spare_flops(module):
    # Spare flops stay off the chains until a fix takes one into use, so they are left out.
    return [instance.name for instance in module.instances
            if is_scan_flop(instance.cell) and fnmatch.fnmatchcase(instance.name, "spare_*")]


def passes_through(cell):
    # Buffers, hold buffers and inverters carry a chain on, an inverter with its inversion.
    if re.match(r"(BUF|HB\d)", cell):
        return 0
    if re.match(r"INV", cell):
        return 1
    return None


def flop_output(instance):
    if "QN" in instance.pins:
        return "QN", 1
    return "Q", 0


# Trace the chains

class Segment:
    def __init__(self, kind, name, length, inversion, cells):
        self.kind = kind
        self.name = name
        self.length = length
        self.inversion = inversion
        self.cells = cells


def follow(connectivity, net, blocks):
    """Sinks of a chain net: scan inputs of flops, scan inputs of blocks and scan output ports."""
    sinks = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        net, inversion, through = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in connectivity.output_ports.get(net, []):
            if port.startswith("scan_out["):
                sinks.append(("port", port, inversion, through))
        for instance, pin in connectivity.loads.get(net, []):
            if is_scan_flop(instance.cell) and pin == "SI":
                sinks.append(("flop", instance, inversion, through))
            elif instance.cell in blocks and pin.startswith("scan_in["):
                sinks.append(("block", (instance, pin), inversion, through))
            elif passes_through(instance.cell) is not None and pin == "A":
                output = connectivity.net_of(instance, "Y")
                if output is not None:
                    stack.append((output, inversion ^ passes_through(instance.cell), through + [instance.name]))
    return sinks


def driver_of(connectivity, net, directions):
    """The cell that drives a net, looking back through buffers and inverters."""
    through = []
    while True:
        driver = None
        for instance, pin in connectivity.loads.get(net, []):
            if directions.get(instance.cell, {}).get(pin) == "output":
                driver = instance
        if driver is None or passes_through(driver.cell) is None or len(through) > 20:
            return driver, through
        through.append(driver.name)
        net = connectivity.net_of(driver, "A")


def trace_chains(connectivity, blocks, directions):
    """Trace each scan_in bit to a scan_out bit, returning chains, faults and the flops left off."""
    module = connectivity.module
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        fail(f"{module.name} has no scan_in or scan_out bus")
    msb, lsb = module.ranges["scan_in"]
    chains = {}
    faults = []
    on_chain = set()
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        start = f"scan_in[{index}]"
        net = connectivity.port_bits[start]
        segments = []
        inversion = 0
        length = 0
        ending = None
        while True:
            sinks = follow(connectivity, net, blocks)
            if not sinks:
                if segments:
                    faults.append(f"chain {index} is cut after {segments[-1].name}, flop {length}: "
                                  "its output reaches no scan input and no scan output")
                else:
                    faults.append(f"chain {index}: {start} reaches no scan flop and no scan output")
                break
            if len(sinks) > 1:
                names = ", ".join(sink_name(sink) for sink in sinks[:4])
                faults.append(f"chain {index} forks after {segments[-1].name if segments else start}: {names}")
                break
            kind, target, through_inversion, _ = sinks[0]
            inversion ^= through_inversion
            if kind == "port":
                ending = target
                break
            if kind == "flop":
                if target.name in on_chain:
                    faults.append(f"chain {index} reaches {target.name} a second time")
                    break
                on_chain.add(target.name)
                pin, flop_inversion = flop_output(target)
                inversion ^= flop_inversion
                length += 1
                segments.append(Segment("flop", target.name, 1, flop_inversion, [target.name]))
                net = connectivity.net_of(target, pin)
                if net is None:
                    faults.append(f"chain {index} stops at {target.name}, whose {pin} is open")
                    break
                continue
            instance, pin = target
            block_chain = blocks[instance.cell].get(pin.replace("scan_in", "chain"))
            if block_chain is None:
                faults.append(f"chain {index} enters {instance.name}/{pin}, which leads to no chain of {instance.cell}")
                break
            inversion ^= block_chain["inversion"]
            length += block_chain["length"]
            segments.append(Segment("block", f"{instance.name}/{pin}", block_chain["length"], block_chain["inversion"],
                                    [f"{instance.name}/{cell}" for cell in block_chain["cells"]]))
            net = connectivity.net_of(instance, block_chain["end"])
            if net is None:
                faults.append(f"chain {index} leaves {instance.name} at {block_chain['end']}, which is open")
                break
        if ending is None:
            continue
        if ending != f"scan_out[{index}]":
            faults.append(f"chain {index} starts at {start} but ends at {ending}")
        if length == 0:
            faults.append(f"chain {index} holds no flop: {start} reaches {ending} directly")
        chains[index] = {"length": length, "inversion": inversion, "end": ending,
                         "segments": segments,
                         "cells": [cell for segment in segments for cell in segment.cells]}

    # Name the scan outputs that no chain reached
    reached = {chain["end"] for chain in chains.values()}
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        port = f"scan_out[{index}]"
        if port in reached:
            continue
        driver, through = driver_of(connectivity, connectivity.port_bits[port], directions)
        source = f"{driver.cell} {driver.name}" if driver else "nothing"
        if through:
            source += f" through {', '.join(through)}"
        faults.append(f"{port} is driven by {source}, not by a chain")

    spares = set(spare_flops(module))
    left_off = [instance.name for instance in module.instances
                if is_scan_flop(instance.cell) and instance.name not in on_chain and instance.name not in spares]
    return chains, faults, left_off


def sink_name(sink):
    kind, target, _, _ = sink
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return target.name
    return f"{target[0].name}/{target[1]}"


def check_scan_enables(connectivity, chains):
    """Every flop of a chain must take scan_en on its SE pin, and every block on its scan_en pin, through buffers
    and even inversion."""
    reached = {}
    net = connectivity.port_bits.get("scan_en")
    if net is None:
        return ["the netlist has no scan_en port"]
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversion = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if pin == "SE" or pin == "scan_en":
                reached[instance.name] = inversion
            elif passes_through(instance.cell) is not None and pin == "A":
                output = connectivity.net_of(instance, "Y")
                if output is not None:
                    stack.append((output, inversion ^ passes_through(instance.cell)))
    faults = []
    for index, chain in chains.items():
        for segment in chain["segments"]:
            name, pin = (segment.name, "SE") if segment.kind == "flop" else (segment.name.split("/")[0], "scan_en")
            if name not in reached:
                faults.append(f"chain {index}: {pin} of {name} does not come from scan_en")
            elif reached[name]:
                faults.append(f"chain {index}: {pin} of {name} takes scan_en inverted")
    return faults


# Damage a netlist for the failure tests

def damage_netlist(source, kind, chain_index, modules, directions, blocks, target):
    module = modules[top_module_name(modules)]
    connectivity = Connectivity(module, bus_pins_of(modules))
    chains, _, _ = trace_chains(connectivity, blocks, directions)
    if chain_index not in chains:
        fail(f"cannot damage chain {chain_index}: it does not trace in {source}")
    flops = [segment.name for segment in chains[chain_index]["segments"] if segment.kind == "flop"]
    text = Path(source).read_text()
    if kind == "cut":
        victim = flops[len(flops) // 2]
        pin, replacement = "SI", "1'b0"
        what = f"SI of {victim}, flop {len(flops) // 2} of chain {chain_index}, tied low"
    elif kind == "gate":
        victim = gate_of_chain(connectivity, flops)
        pin, replacement = "SE", "1'b0"
        what = f"test enable of clock gate {victim}, which clocks flops of chain {chain_index}, tied low"
    else:
        fail(f"unknown damage {kind}")
    text = replace_pin(text, victim, pin, replacement)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(f"// Generated by scripts/scan_shift_sim.py from {source}: {what}\n" + text)
    print(f"scan: wrote {target} with the {what}")


def gate_of_chain(connectivity, flops):
    wanted = set(flops)
    for instance in connectivity.module.instances:
        if not instance.cell.startswith("ICG"):
            continue
        stack = [connectivity.net_of(instance, "GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in connectivity.loads.get(net, []):
                if pin == "CLK" and load.name in wanted:
                    return instance.name
                if passes_through(load.cell) is not None and pin == "A":
                    stack.append(connectivity.net_of(load, "Y"))
    fail("no clock gate clocks a flop of that chain")


def replace_pin(text, instance, pin, replacement):
    escaped = re.escape(instance)
    header = re.compile(r"(\\" + escaped + r"\s|\b" + escaped + r"\b)\s*\(")
    match = header.search(text)
    if not match:
        fail(f"cannot find instance {instance} in the netlist text")
    end = text.index(";", match.end())
    body = text[match.end():end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({replacement})", body, count=1)
    if count != 1:
        fail(f"instance {instance} has no pin {pin} to change")
    return text[:match.end()] + changed + text[end:]


# Simulate the shift

def cell_model_files(cells, out):
    """The kit's RVT models in place, and run-time copies renamed for the LVT and SLVT cells."""
    sources = sorted(Path(cells).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(cells) / "empty.v"]
    for source in sources:
        if not source.exists():
            fail(f"missing cell model {source}")
    out.mkdir(parents=True, exist_ok=True)
    generated = []
    for flavour in ("L", "SL"):
        target = out / f"cells_{flavour}.v"
        parts = [f"// Generated at run time from the kit's RVT cell models, renamed for {flavour}\n"]
        for source in sources:
            text = source.read_text()
            text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
            parts.append(re.sub(CELL_SUFFIX + r"R\b", CELL_SUFFIX + flavour, text))
        content = "".join(parts)
        # Write a new copy aside and move it in, because the checks may run side by side.
        if not target.exists() or target.read_text() != content:
            scratch = target.with_suffix(f".{os.getpid()}")
            scratch.write_text(content)
            os.replace(scratch, target)
        generated.append(target)
    return [str(path) for path in sources] + [str(path) for path in generated]


def chain_pattern(index, cycles):
    base = [0, 0, 1, 1] * (PATTERN_BITS // 8)
    shift = index % 4
    base = base[shift:] + base[:shift]
    walk = [0] * (PATTERN_BITS - len(base))
    walk[index % len(walk)] = 1
    pattern = base + walk
    return pattern + [0] * (cycles - len(pattern))


def write_bench(path, module, chain_count, cycles, period):
    half = period / 2
    lines = [
        "// Generated by scripts/scan_shift_sim.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic                clock = 1'b0;",
        "  logic [CHAINS-1:0]   scan_in = '0;",
        "  wire  [CHAINS-1:0]   scan_out;",
        "  logic [CYCLES-1:0]   pattern [CHAINS];",
        "",
    ]
    connections = []
    for port in module.port_order:
        direction = module.ports.get(port)
        if port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "output":
            connections.append(f"    .{port}()")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port.endswith("clk"):
            connections.append(f"    .{port}(clock)")
        elif port.endswith("rst_n"):
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Load the patterns, bit 0 first")
    lines.append("  initial begin")
    for index in range(chain_count):
        bits = "".join(str(bit) for bit in reversed(chain_pattern(index, cycles)))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
    lines += [
        "  end",
        "",
        "  // Shift with scan_en held high, and show the scan outputs after each edge",
        "  initial begin",
        "    #1;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        f"      #{half:g} clock = 1'b1;",
        f"      #{half:g} clock = 1'b0;",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def run_simulation(template, files, top, out, timeout):
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    command = shlex.split(template.format(files=file_list.resolve(), top=top))
    log = out / "simulation.log"
    print(f"scan: simulating {top} ({len(files)} files), log in {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s")
    except FileNotFoundError as error:
        fail(f"cannot start the simulator: {error}")
    text = log.read_text(errors="replace")
    if status != 0:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the simulator exited with {status}")
    return text


def read_samples(text, chain_count, cycles):
    samples = {}
    for line in text.splitlines():
        match = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            bits = match.group(2).lower()
            if len(bits) != chain_count:
                fail(f"a sample has {len(bits)} bits for {chain_count} chains: {line.strip()}")
            samples[int(match.group(1))] = bits[::-1]
    if "shift done" not in text:
        fail("the simulation did not reach its end")
    if sorted(samples) != list(range(cycles)):
        fail(f"the simulation showed {len(samples)} of {cycles} samples")
    return samples


def compare_chain(index, chain, samples, cycles):
    """The bit shifted in at cycle n must leave at cycle n + length - 1, inverted when the chain inverts."""
    pattern = chain_pattern(index, cycles)
    length = chain["length"]
    errors = []
    for cycle in range(length - 1, cycles):
        expected = str(pattern[cycle - (length - 1)] ^ chain["inversion"])
        seen = samples[cycle][index]
        if seen != expected:
            errors.append((cycle, expected, seen))
    return errors


# Run the check

def top_module_name(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"the netlist holds {len(tops)} top modules: {', '.join(tops)}")
    return tops[0]


def bus_pins_of(modules):
    return {name: set(module.ranges) & set(module.ports) for name, module in modules.items()}


def def_to_netlist(def_path, lefs, out):
    script = out / "def_to_verilog.tcl"
    netlist = out / (Path(def_path).stem + ".v")
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {Path(def_path).resolve()}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    log = out / "def_to_verilog.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        fail(f"openroad could not write a netlist from {def_path}, log in {log}")
    print(f"scan: wrote {netlist} from {def_path}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", help="structural Verilog of the top")
    parser.add_argument("--def", dest="def_file", help="a DEF of the top, turned into Verilog by openroad")
    parser.add_argument("--lef", action="append", default=[], help="LEF for reading the DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--cell-copies", default=str(ROOT / "build/own/cells"),
                        help="folder for the run-time copies of the cell models")
    parser.add_argument("--out", required=True, help="folder for the bench, the log and the report")
    parser.add_argument("--simulator", help="simulator command, with {files} and {top}")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--damage", choices=("cut", "gate"), help="write a damaged copy of the netlist and stop")
    parser.add_argument("--damage-chain", type=int, default=3)
    parser.add_argument("--damaged", help="where the damaged copy goes")
    parser.add_argument("--require", action="append", default=[], metavar="PATTERN",
                        help="registers (glob) that must all be on traced chains; a pattern that matches none fails")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlists and the cells' pin directions
    if bool(args.netlist) == bool(args.def_file):
        fail("give either --netlist or --def")
    netlist = Path(args.netlist) if args.netlist else def_to_netlist(args.def_file, args.lef, out)
    if not netlist.exists():
        fail(f"missing netlist {netlist}")
    cell_files = cell_model_files(args.cells, Path(args.cell_copies))
    directions = read_cell_directions(cell_files + args.model)
    modules = read_netlist(netlist)
    block_modules = {}
    for block in args.block:
        if not Path(block).exists():
            fail(f"missing block netlist {block}")
        block_modules.update(read_netlist(block))
    for name, module in block_modules.items():
        directions[name] = dict(module.ports)
    bus_pins = bus_pins_of(dict(block_modules, **modules))
    top = modules[top_module_name(modules)]
    print(f"scan: read {netlist}, top {top.name} with {len(top.instances)} instances")

    # Trace the chains of each block, then of the top through them
    blocks = {}
    for name, module in block_modules.items():
        connectivity = Connectivity(module, bus_pins)
        chains, faults, left_off = trace_chains(connectivity, {}, directions)
        if faults or left_off:
            for fault in faults:
                print(f"scan: {name}: {fault}")
            fail(f"block {name} does not trace cleanly, so check it on its own first")
        blocks[name] = {f"chain[{index}]": chain for index, chain in chains.items()}
        print(f"scan: block {name}: {len(chains)} chains of {', '.join(str(c['length']) for c in chains.values())} flops, "
              f"{len(spare_flops(module))} spare flops left out")

    if args.damage:
        if not args.damaged:
            fail("--damage needs --damaged")
        damage_netlist(netlist, args.damage, args.damage_chain, modules, directions, blocks, args.damaged)
        return 0

    connectivity = Connectivity(top, bus_pins)
    chains, faults, left_off = trace_chains(connectivity, blocks, directions)
    print(f"scan: {len(spare_flops(top))} spare flops of {top.name} left out")
    faults += check_scan_enables(connectivity, chains)
    traced = {segment.name for chain in chains.values() for segment in chain["segments"] if segment.kind == "flop"}
    for pattern in args.require:
        wanted = [instance.name for instance in top.instances
                  if re.match(r"(DFF|SDF)", instance.cell) and fnmatch.fnmatchcase(instance.name, pattern)]
        if not wanted:
            faults.append(f"required registers {pattern}: none in the netlist")
            continue
        missing = [name for name in wanted if name not in traced]
        if missing:
            faults.append(f"required registers {pattern}: {len(missing)} of {len(wanted)} on no traced chain, "
                          f"among them {', '.join(missing[:3])}")
        else:
            print(f"scan: all {len(wanted)} registers {pattern} are on traced chains")
    if left_off:
        faults.append(f"{len(left_off)} scan flops are on no chain, among them {', '.join(left_off[:3])}")
    plain = [instance.name for instance in top.instances if re.match(r"DFF", instance.cell)]
    if plain:
        print(f"scan: note: {len(plain)} flops of {top.name} are not scan flops, among them {', '.join(plain[:3])}")

    # Simulate the chains that trace
    results = {}
    if chains:
        if not args.simulator:
            fail("no simulator command given (--simulator)")
        chain_count = len([port for port in connectivity.port_bits if port.startswith("scan_in[")])
        cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS + 4
        bench = out / "scan_shift_tb.sv"
        write_bench(bench, top, chain_count, cycles, args.period)
        files = cell_files + args.model + args.block + [str(netlist), str(bench)]
        text = run_simulation(args.simulator, files, "scan_shift_tb", out, args.timeout)
        samples = read_samples(text, chain_count, cycles)
        for index, chain in chains.items():
            results[index] = compare_chain(index, chain, samples, cycles)

    # Report
    lines = [f"Scan shift of {top.name} from {netlist}", "",
             f"{'chain':>5} {'flops':>6} {'inverts':>8} result"]
    for index in sorted(chains):
        chain = chains[index]
        errors = results.get(index, [])
        if errors:
            cycle, expected, seen = errors[0]
            result = f"FAIL: {len(errors)} bits wrong, first at cycle {cycle} ({seen} for {expected})"
        else:
            result = "pass"
        lines.append(f"{index:>5} {chain['length']:>6} {'yes' if chain['inversion'] else 'no':>8} {result}")
    lines.append("")
    for fault in faults:
        lines.append(f"fault: {fault}")
    wrong = sum(1 for errors in results.values() if errors)
    count = len([p for p in connectivity.port_bits if p.startswith("scan_in[")])
    verdict = "PASS" if not faults and not wrong and len(chains) == count else "FAIL"
    lines.append(f"scan: {verdict}: {len(chains)} of {count} chains traced, {len(chains) - wrong} shifted correctly, "
                 f"{sum(c['length'] for c in chains.values())} flops, {len(faults)} faults")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
