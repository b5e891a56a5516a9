#!/usr/bin/env python3
"""Check of the unused spare cells of a placed or routed DEF."""

import argparse
import json
import re
import sys

import numpy

FUNCTIONS = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
SPARE_NAME = re.compile(r"spare_(\d{2,})_(\w+)$")
CLOCK_PIN = "CLK"
CHAIN_PINS = ("SI", "SE")
TIE_CLASSES = {"TIEHIGH", "TIELOW"}
CLOCK_CELLS = ("BUF", "INV", "CKINV", "ICG")
# Fillers and decaps are CLASS CORE SPACER in the kit's LEFs, taps CLASS CORE WELLTAP.
NOT_LOGIC = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
TRACE_LIMIT = 64
SHOWN = 5
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class Failed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Cell LEFs: class, size and signal pins
class Lef:
    def __init__(self, paths):
        self.classes = {}
        self.sizes = {}
        self.pins = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        try:
            with open(path) as stream:
                lines = [line.split("#")[0].split() for line in stream]
        except OSError as error:
            raise Failed(f"cannot read the LEF {path}: {error.strerror}")
        macro = pin = None
        properties = False
        for number, words in enumerate(lines, 1):
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO" and macro is None:
                if len(words) != 2:
                    raise Failed(f"{path}:{number}: unparsed '{' '.join(words)}'")
                macro = words[1]
                self.pins[macro] = {}
            elif macro is None:
                continue
            elif key == "END" and len(words) == 2 and words[1] == macro and pin is None:
                macro = None
            elif key == "CLASS" and pin is None:
                self.classes[macro] = [word for word in words[1:] if word != ";"]
            elif key == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Failed(f"{path}:{number}: unparsed '{' '.join(words)}'")
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "PIN" and pin is None:
                pin = words[1]
                self.pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and key == "DIRECTION":
                self.pins[macro][pin]["direction"] = words[1]
            elif pin and key == "USE":
                self.pins[macro][pin]["use"] = words[1]
            elif pin and key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
        if macro is not None:
            raise Failed(f"{path}: MACRO {macro} has no END")

    def signal_pins(self, master, direction):
        return [name for name, pin in self.pins[master].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_logic_cell(self, master):
        kind = self.classes.get(master, [])
        return bool(kind) and kind[0] == "CORE" and not NOT_LOGIC & set(kind[1:])


def statements(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Failed(f"{path} has no {name} section")
    return [part for part in match.group(1).split(";") if part.strip()]


# DEF: components, ports and the pins of each net
class Def:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise Failed(f"cannot read {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise Failed(f"{path} has no UNITS")
        self.dbu = int(units.group(1))
        self.components = {}
        for statement in statements(text, "COMPONENTS", path):
            self.read_component(statement.split())
        self.ports = {}
        for statement in statements(text, "PINS", path):
            words = statement.split()
            if words[0] != "-" or len(words) < 2:
                raise Failed(f"{path}: unparsed pin '{' '.join(words[:8])}'")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.ports[unescape(words[1])] = direction
        self.nets = {}
        self.terminals = {}
        for statement in statements(text, "NETS", path):
            self.read_net(statement)

    def unparsed(self, kind, words):
        raise Failed(f"{self.path}: unparsed {kind} '{' '.join(words[:10])}'")

    def read_component(self, words):
        if len(words) < 3 or words[0] != "-":
            self.unparsed("component", words)
        entry = {"master": words[2], "at": None, "orient": None}
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.unparsed("component", words)
            option = words[index + 1]
            index += 2
            if option in PLACEMENTS:
                if words[index:index + 4:3] != ["(", ")"] or index + 4 >= len(words):
                    self.unparsed("component", words)
                entry["at"] = (int(words[index + 1]) / self.dbu, int(words[index + 2]) / self.dbu)
                entry["orient"] = words[index + 4]
                index += 5
            while index < len(words) and words[index] != "+":
                index += 1
        self.components[unescape(words[1])] = entry

    def read_net(self, statement):
        # Only the pin list before the first option is read, so that the wires of a routed DEF are skipped
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
            self.unparsed("net", head)
        net = unescape(head[1])
        members = []
        for index in range(2, len(head), 4):
            if head[index] != "(" or head[index + 3] != ")":
                self.unparsed("net", head)
            member = (unescape(head[index + 1]), unescape(head[index + 2]))
            members.append(member)
            self.terminals[member] = net
        self.nets[net] = members

    def centre(self, name, lef):
        entry = self.components[name]
        width, height = lef.sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return entry["at"][0] + width / 2, entry["at"][1] + height / 2


class Spares:
    def __init__(self, layout, lef, groups, clocks, distance_max, report, used=()):
        self.layout = layout
        self.used = set(used)
        self.lef = lef
        self.groups = groups
        self.clocks = clocks
        self.distance_max = distance_max
        self.report = report
        self.faults = {}
        self.details = []

    def fault(self, kind, text):
        self.faults[kind] = self.faults.get(kind, 0) + 1
        if self.faults[kind] <= SHOWN:
            self.report(text)

    def drivers(self, net):
        found = []
        for component, pin in self.layout.nets.get(net, []):
            if component == "PIN":
                if self.layout.ports.get(pin) == "INPUT":
                    found.append(("port", pin))
            elif self.lef.pins[self.layout.components[component]["master"]].get(pin, {}).get("direction") == "OUTPUT":
                found.append((component, pin))
        return found

    def describe(self, net):
        drivers = self.drivers(net)
        if not drivers:
            return f"net {net}, which has no driver"
        return f"net {net}, driven by " + ", ".join(
            f"port {pin}" if kind == "port" else f"{kind} ({self.layout.components[kind]['master']})"
            for kind, pin in drivers)

    def tied(self, net):
        drivers = self.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "port":
            return False
        master = self.layout.components[drivers[0][0]]["master"]
        return bool(TIE_CLASSES & set(self.lef.classes.get(master, [])))

    def clock_of(self, flop):
        net = self.layout.terminals.get((flop, CLOCK_PIN))
        if net is None:
            self.fault("clock", f"{flop} pin {CLOCK_PIN} is open")
            return None
        for _ in range(TRACE_LIMIT):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                self.fault("clock", f"{flop} pin {CLOCK_PIN} leads to {self.describe(net)}, not to one clock source")
                return None
            cell, _ = drivers[0]
            if cell == "port":
                return drivers[0][1]
            master = self.layout.components[cell]["master"]
            if not master.startswith(CLOCK_CELLS):
                self.fault("clock", f"{flop} pin {CLOCK_PIN} leads to {cell} ({master}), "
                           "not to a clock buffer, inverter, gate or port")
                return None
            inputs = [CLOCK_PIN] if master.startswith("ICG") else self.lef.signal_pins(master, "INPUT")
            net = self.layout.terminals.get((cell, inputs[0])) if len(inputs) == 1 else None
            if net is None:
                self.fault("clock", f"{flop} pin {CLOCK_PIN} leads to {cell} ({master}), whose clock input is open")
                return None
        self.fault("clock", f"{flop} pin {CLOCK_PIN}: no port within {TRACE_LIMIT} cells")
        return None

    def check_counts(self, spares):
        found = dict.fromkeys(FUNCTIONS, 0)
        whole = 0
        for index in range(self.groups):
            faults = 0
            for function, master in FUNCTIONS.items():
                name = f"spare_{index:02d}_{function}"
                entry = self.layout.components.get(name)
                if entry is None:
                    self.fault("cell", f"{name} is missing")
                elif entry["master"] != master:
                    self.fault("cell", f"{name} is a {entry['master']}, not a {master}")
                elif entry["at"] is None:
                    self.fault("cell", f"{name} is not placed")
                else:
                    found[function] += 1
                    continue
                faults += 1
            whole += not faults
        beyond = set()
        for name in sorted(spares):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in FUNCTIONS:
                self.fault("name", f"{name} ({self.layout.components[name]['master']}) is no cell of a spare group")
            elif int(match.group(1)) >= self.groups:
                beyond.add(int(match.group(1)))
        for index in sorted(beyond):
            self.fault("group", f"group spare_{index:02d} lies beyond the {self.groups} groups")
        for function, count in found.items():
            if count != self.groups:
                self.fault("count", f"{function}: {count} spares, not {self.groups}")
        self.details.append("cells by function: " + ", ".join(f"{function} {count}" for function, count in found.items()))
        return whole

    def usable(self, spares, function):
        """The placed and unused spares of one function, each of its own master."""
        names = []
        for name in sorted(spares - self.used):
            match = SPARE_NAME.match(name)
            entry = self.layout.components[name]
            if match and match.group(2) == function and entry["master"] == FUNCTIONS[function] and entry["at"]:
                names.append(name)
        return names

    # An ECO's spare has every input driven by logic and its output loaded
    def check_used(self):
        connected = 0
        for name in sorted(self.used):
            entry = self.layout.components.get(name)
            if entry is None:
                self.fault("used", f"{name}, which the change list names, is no component")
                continue
            faults = 0
            for pin in self.lef.signal_pins(entry["master"], "INPUT"):
                net = self.layout.terminals.get((name, pin))
                if net is None or not self.drivers(net) or self.tied(net):
                    state = "open" if net is None else f"on {self.describe(net)}"
                    self.fault("used", f"{name} pin {pin} is {state}, though the change list uses it")
                    faults += 1
            for pin in self.lef.signal_pins(entry["master"], "OUTPUT"):
                net = self.layout.terminals.get((name, pin))
                others = [member for member in self.layout.nets.get(net, []) if member != (name, pin)]
                if not others:
                    self.fault("used", f"{name} pin {pin} drives nothing, though the change list uses it")
                    faults += 1
            connected += not faults
        return connected

    def check_pins(self, spares):
        tied = open_outputs = 0
        for name in sorted(spares - self.used):
            match = SPARE_NAME.match(name)
            function = match.group(2) if match else None
            master = self.layout.components[name]["master"]
            if function not in FUNCTIONS or master != FUNCTIONS[function]:
                continue
            # Report a flop's scan input or enable off its tie, or a load on its output, as a chain
            for pin in self.lef.signal_pins(master, "INPUT"):
                if function == "flop" and pin == CLOCK_PIN:
                    continue
                net = self.layout.terminals.get((name, pin))
                if net is not None and self.tied(net):
                    tied += 1
                    continue
                state = "open" if net is None else f"on {self.describe(net)}"
                if function == "flop" and pin in CHAIN_PINS:
                    self.fault("chain", f"chain: {name} pin {pin} is {state}, not tied, so the flop may be on a chain")
                else:
                    self.fault("input", f"{name} pin {pin} is {state}, not on a tie cell")
            if function == "tie":
                continue
            for pin in self.lef.signal_pins(master, "OUTPUT"):
                net = self.layout.terminals.get((name, pin))
                others = [member for member in self.layout.nets.get(net, []) if member != (name, pin)]
                if not others:
                    open_outputs += 1
                    continue
                loads = ", ".join(f"{component}/{load}" for component, load in others[:3])
                fault = f"{name} pin {pin} drives net {net} with {len(others)} other pins ({loads})"
                if function == "flop":
                    self.fault("chain", f"chain: {fault}")
                else:
                    self.fault("output", fault)
        return tied, open_outputs

    def check_clocks(self, spares):
        counts = {}
        for flop in self.usable(spares, "flop"):
            clock = self.clock_of(flop)
            if clock is not None:
                counts[clock] = counts.get(clock, 0) + 1
        for clock in sorted(set(counts) | set(self.clocks)):
            if counts.get(clock, 0) != self.clocks.get(clock, 0):
                self.fault("clock count", f"{counts.get(clock, 0)} spare flops on {clock}, not {self.clocks.get(clock, 0)}")
        return counts

    # Measure straight from the centre of each standard cell to the centre of the nearest spare
    def check_distances(self, spares):
        cells = []
        unplaced = []
        for name, entry in self.layout.components.items():
            if name in spares or not self.lef.is_logic_cell(entry["master"]):
                continue
            if entry["at"] is None:
                unplaced.append(name)
            else:
                cells.append(name)
        if unplaced:
            raise Failed(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
        if not cells:
            raise Failed("the DEF has no placed standard cell besides the spares")
        points = numpy.array([self.layout.centre(name, self.lef) for name in cells])
        farthest = {}
        for function in FUNCTIONS:
            names = self.usable(spares, function)
            if not names:
                self.fault("distance", f"{function}: no placed spare to measure from")
                continue
            targets = numpy.array([self.layout.centre(name, self.lef) for name in names])
            nearest = numpy.full(len(points), numpy.inf)
            which = numpy.zeros(len(points), dtype=int)
            for number, target in enumerate(targets):
                distance = numpy.hypot(points[:, 0] - target[0], points[:, 1] - target[1])
                closer = distance < nearest
                nearest[closer] = distance[closer]
                which[closer] = number
            worst = int(numpy.argmax(nearest))
            farthest[function] = float(nearest[worst])
            line = (f"{function}: farthest {nearest[worst]:.2f} um, from {cells[worst]} to "
                    f"{names[which[worst]]}")
            self.details.append(line)
            if nearest[worst] > self.distance_max:
                self.fault("distance", f"{line}, over the {self.distance_max:g} um bound")
        return len(cells), farthest

    def run(self):
        spares = {name for name in self.layout.components if name.startswith("spare_")}
        if not spares:
            raise Failed(f"{self.layout.path} has no spare cells")
        whole = self.check_counts(spares)
        connected = self.check_used()
        tied, open_outputs = self.check_pins(spares)
        counts = self.check_clocks(spares)
        cells, farthest = self.check_distances(spares)
        for kind, count in self.faults.items():
            if count > SHOWN:
                self.report(f"{count} {kind} faults in all, the first {SHOWN} shown")
        self.details.append("flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())))
        clocks = ", ".join(f"{count} flops on {clock}" for clock, count in sorted(counts.items())) or "no flop traced"
        worst = max(farthest, key=farthest.get, default=None)
        reach = f"farthest {farthest[worst]:.2f} um ({worst})" if worst else "no distance"
        used = f"{connected} of {len(self.used)} used spares connected, " if self.used else ""
        summary = (f"{whole} of {self.groups} groups whole, {used}{clocks}, {tied} inputs tied, {open_outputs} outputs open, "
                   f"{cells} cells, {reach}, bound {self.distance_max:g} um")
        return summary, self.details


def used_spares(path):
    """The spares that an ECO's change list (JSON) names as used."""
    if not path:
        return []
    try:
        with open(path) as stream:
            names = [entry["spare"] for entry in json.load(stream)["spares"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failed(f"cannot read the used spares of {path}: {error}")
    if not names:
        raise Failed(f"{path} names no used spare")
    return names


def check(layout_path, lef_paths, groups, clocks, distance_max, report, used=()):
    """Check the spares of a DEF, report each fault, and return a summary and detail lines."""
    if groups is None or groups < 1:
        raise Failed("no spare group count given")
    if not clocks:
        raise Failed("no spare flop count given for any clock")
    if distance_max is None or not distance_max > 0:
        raise Failed("no spare distance bound given")
    if sum(clocks.values()) != groups:
        raise Failed(f"the flops by clock ({sum(clocks.values())}) do not add up to the {groups} groups")
    if not lef_paths:
        raise Failed("no cell LEF given")
    lef = Lef(lef_paths)
    layout = Def(layout_path)
    unknown = sorted({entry["master"] for entry in layout.components.values()} - set(lef.pins))
    if unknown:
        raise Failed(f"no LEF macro for {len(unknown)} masters of the DEF, such as {unknown[0]}")
    masters = {entry["master"] for entry in layout.components.values()} | set(FUNCTIONS.values())
    missing = sorted(master for master in masters if master not in lef.sizes)
    if missing:
        raise Failed(f"the LEFs give no SIZE for {missing[0]}")
    strays = sorted({component for members in layout.nets.values() for component, _ in members
                     if component != "PIN" and component not in layout.components})
    if strays:
        raise Failed(f"{layout.path}: a net names {strays[0]}, which is no component")
    return Spares(layout, lef, groups, clocks, distance_max, report, used).run()


def clock_counts(values):
    counts = {}
    for value in values or []:
        name, _, count = value.partition("=")
        if not name or not count.isdigit():
            raise Failed(f"cannot read the clock count '{value}', which must be NAME=COUNT")
        counts[name] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEFs")
    parser.add_argument("--groups", type=int, help="spare groups expected")
    parser.add_argument("--clock", action="append", metavar="NAME=COUNT", help="spare flops expected on a clock port")
    parser.add_argument("--distance-max", type=float, help="bound on the distance from a cell to a spare, in um")
    parser.add_argument("--used", help="an ECO's change list (JSON), whose spares are checked as connected")
    arguments = parser.parse_args()

    faults = []
    try:
        print(f"check_spares: reading {arguments.layout}", flush=True)
        summary, details = check(arguments.layout, arguments.lef, arguments.groups, clock_counts(arguments.clock),
                                 arguments.distance_max, faults.append, used_spares(arguments.used))
    except (Failed, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_spares: cannot check: {error}")
        print("check_spares: FAIL")
        return 1
    print(f"check_spares: spares {'ok  ' if not faults else 'FAIL'} {summary}")
    for fault in faults:
        print(f"check_spares:   {fault}")
    for line in details:
        print(f"check_spares:     {line}")
    print(f"check_spares: {'PASS' if not faults else f'FAIL, {len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
