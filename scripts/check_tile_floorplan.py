#!/usr/bin/env python3
"""Floorplan check of the placed or routed arb_tile."""

import argparse
import functools
import re
import sys

import check_spares

GRID = 0.432
HALO = 5.0
CHANNEL_LIMIT = 10.0
MACRO = "u_lphy"
MACRO_MASTER = "lphy_quad"
PARTITION_MASTER = "arb_port"
PARTITIONS = {"u_port0": "R0", "u_port1": "R0", "u_port2": "MY", "u_port3": "MY"}
DEF_ORIENTATION = {"R0": "N", "MY": "FN"}
BELOW_M7 = {"M1", "M2", "M3", "M4", "M5", "M6"}
OVER_PARTITION = {"M6", "M7"}
AHB_PINS = 86
CHECKS = ["halo", "over-macro", "partitions", "channels", "pins", "layers", "spares"]

# The routing blockages over the macro stop this far short of its north and south edges, to
# leave its pin bands open. A wire there is pin access only on a net of the macro's.
MACRO_PIN_BAND = 0.456

ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN",
               "ESTCAP", "XTALK", "FREQUENCY", "SHIELDNET", "VPIN", "SUBNET", "FIXEDBUMP", "GROUND"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def transform(rect, orientation, width, height):
    """Place a rectangle of a master's frame into the frame of its placed box."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (width - x, height - y)
        elif orientation == "FN":
            point = (width - x, y)
        elif orientation == "FS":
            point = (x, height - y)
        elif orientation == "W":
            point = (height - y, x)
        elif orientation == "E":
            point = (y, width - x)
        elif orientation == "FW":
            point = (y, x)
        elif orientation == "FE":
            point = (height - y, width - x)
        else:
            raise Failed(f"unknown orientation {orientation}")
        moved.append(point)
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# LEF: sizes, pins, layer widths and vias
class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as stream:
            lines = [line.split("#")[0].split() for line in stream]
        macro = layer = via = pin = None
        in_obs = False
        pin_layer = None
        for words in lines:
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, pin, in_obs = words[1], None, False
                self.pins.setdefault(macro, {})
            elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] != "ROUTING" and macro is None:
                layer = None
            elif key == "WIDTH" and layer and macro is None and via is None and len(words) == 3 and words[2] == ";":
                self.widths.setdefault(layer, float(words[1]))
            elif key == "END" and len(words) == 2 and words[1] == layer and macro is None:
                layer = None
            elif key == "VIA" and macro is None and len(words) >= 2:
                via, pin_layer, layer = words[1], None, None
                self.vias[via] = []
            elif via and key == "LAYER":
                pin_layer = words[1]
            elif via and key == "RECT":
                self.vias[via].append((pin_layer, tuple(float(value) for value in words[1:5])))
            elif via and key == "END" and len(words) == 2 and words[1] == via:
                via = None
            elif macro and key == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
                self.pins[macro][pin] = []
            elif macro and key == "OBS":
                in_obs, pin = True, None
            elif macro and key == "LAYER" and (pin or in_obs):
                pin_layer = words[1]
            elif macro and key == "RECT" and pin and not in_obs:
                self.pins[macro][pin].append((pin_layer, tuple(float(value) for value in words[1:5])))
            elif macro and key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif macro and key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif macro and key == "END" and len(words) == 2 and words[1] == macro:
                macro = None


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Failed(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    return [part.split() for part in body.split(";") if part.strip()]


def parenthesised(words, index, count, path):
    """Read '( a b ... )' at index and return the values and the index after it."""
    if words[index] != "(":
        raise Failed(f"{path}: expected '(' at '{' '.join(words[index:index + 6])}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in count:
        raise Failed(f"{path}: unparsed '{' '.join(words[index:end + 1])}'")
    return values, end + 1


# DEF: units, die, components, pins, vias and routed nets
class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            raise Failed(f"{path} has no UNITS or no rectangular DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.read_components(section(text, "COMPONENTS", path))
        self.read_pins(section(text, "PINS", path))
        self.read_vias(text)
        self.read_rules(text)
        self.nets_body = section(text, "NETS", path)
        self.wires = None

    def um(self, value):
        return value / self.dbu

    def read_components(self, body):
        self.components = {}
        for words in statements(body):
            if words[0] != "-" or len(words) < 3:
                raise Failed(f"{self.path}: unparsed component '{' '.join(words[:8])}'")
            entry = {"master": words[2], "status": None, "at": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    values, after = parenthesised(words, index + 1, {2}, self.path)
                    if after >= len(words) or words[after] not in ORIENTATIONS:
                        raise Failed(f"{self.path}: component {words[1]} has no orientation")
                    entry.update(status=word, at=tuple(int(value) for value in values), orient=words[after])
            self.components[unescape(words[1])] = entry

    def box(self, name):
        entry = self.components[name]
        if entry["at"] is None:
            raise Failed(f"{name} is not placed")
        if entry["master"] not in self.lef.sizes:
            raise Failed(f"no LEF size for {entry['master']}")
        width, height = (round(value * self.dbu) for value in self.lef.sizes[entry["master"]])
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["at"]
        return (x, y, x + width, y + height)

    def read_pins(self, body):
        self.pins = {}
        for words in statements(body):
            if words[0] != "-":
                raise Failed(f"{self.path}: unparsed pin '{' '.join(words[:8])}'")
            entry = {"use": None, "shapes": [], "at": None, "orient": None}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    low, after = parenthesised(words, index + 2, {2}, self.path)
                    high, after = parenthesised(words, after, {2}, self.path)
                    entry["shapes"].append((words[index + 1], tuple(int(value) for value in low + high)))
                    index = after
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    values, after = parenthesised(words, index + 1, {2}, self.path)
                    entry["at"] = tuple(int(value) for value in values)
                    entry["orient"] = words[after]
                    index = after + 1
                    continue
                index += 1
            self.pins[unescape(words[1])] = entry

    def pin_boxes(self, name):
        entry = self.pins[name]
        if entry["at"] is None or not entry["shapes"]:
            raise Failed(f"pin {name} is not placed")
        x, y = entry["at"]
        boxes = []
        for layer, rect in entry["shapes"]:
            low_x, low_y, high_x, high_y = transform(rect, entry["orient"], 0, 0)
            boxes.append((layer, (x + low_x, y + low_y, x + high_x, y + high_y)))
        return boxes

    def read_vias(self, text):
        self.vias = {}
        for name, shapes in self.lef.vias.items():
            self.vias[name] = [(layer, tuple(round(value * self.dbu) for value in rect)) for layer, rect in shapes]
        match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS\b", text, re.S | re.M)
        for words in statements(match.group(1) if match else ""):
            name = words[1]
            shapes = []
            if "VIARULE" in words:
                fields = {}
                for index, word in enumerate(words):
                    if word in ("CUTSIZE", "CUTSPACING", "ORIGIN", "OFFSET"):
                        fields[word] = [int(value) for value in words[index + 1:index + 5 if word == "OFFSET" else index + 3]]
                    elif word == "ENCLOSURE":
                        fields[word] = [int(value) for value in words[index + 1:index + 5]]
                    elif word == "LAYERS":
                        fields[word] = words[index + 1:index + 4]
                    elif word == "ROWCOL":
                        fields[word] = [int(value) for value in words[index + 1:index + 3]]
                missing = [key for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS") if key not in fields]
                if missing:
                    raise Failed(f"{self.path}: via {name} has no {', '.join(missing)}")
                rows, columns = fields.get("ROWCOL", [1, 1])
                cut_x, cut_y = fields["CUTSIZE"]
                space_x, space_y = fields["CUTSPACING"]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                origin_x, origin_y = fields.get("ORIGIN", [0, 0])
                offset = fields.get("OFFSET", [0, 0, 0, 0])
                bottom, cut, top = fields["LAYERS"]
                enclosure = fields["ENCLOSURE"]
                for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                        (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                    shapes.append((layer, (centre_x - half_x - grow_x, centre_y - half_y - grow_y,
                                           centre_x + half_x + grow_x, centre_y + half_y + grow_y)))
                shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
            else:
                for index, word in enumerate(words):
                    if word == "RECT":
                        low, after = parenthesised(words, index + 2, {2}, self.path)
                        high, _ = parenthesised(words, after, {2}, self.path)
                        shapes.append((words[index + 1], tuple(int(value) for value in low + high)))
                    elif word == "POLYGON":
                        raise Failed(f"{self.path}: via {name} has a polygon, which the check does not read")
            if not shapes:
                raise Failed(f"{self.path}: via {name} has no shapes")
            self.vias[name] = shapes

    def read_rules(self, text):
        self.rules = {}
        match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES\b", text, re.S | re.M)
        for words in statements(match.group(1) if match else ""):
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            self.rules[words[1]] = widths

    def default_width(self, layer):
        if layer not in self.lef.widths:
            raise Failed(f"the technology LEF gives no width for {layer}")
        return round(self.lef.widths[layer] * self.dbu)

    def routed_nets(self):
        """Routed regular nets, each as (name, its instance pins, its shapes as (layer, rectangle))."""
        if self.wires is not None:
            return self.wires
        self.wires = []
        self.routed = 0
        for words in statements(self.nets_body):
            if words[0] != "-":
                raise Failed(f"{self.path}: unparsed net '{' '.join(words[:8])}'")
            net = unescape(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                values, index = parenthesised(words, index, {2, 3}, self.path)
                members.append((unescape(values[0]), unescape(values[1])))
            options = []
            while index < len(words):
                if words[index] != "+":
                    raise Failed(f"{self.path}: net {net}: unparsed '{' '.join(words[index:index + 6])}'")
                end = index + 1
                while end < len(words) and words[end] != "+":
                    end += 1
                options.append(words[index + 1:end])
                index = end
            rule = None
            for option in options:
                if option and option[0] == "NONDEFAULTRULE":
                    rule = self.rules.get(option[1])
                    if rule is None:
                        raise Failed(f"{self.path}: net {net} names the unknown rule {option[1]}")
            shapes = []
            for option in options:
                if not option:
                    raise Failed(f"{self.path}: net {net} has an empty option")
                if option[0] in ROUTING_STARTS:
                    shapes.extend(self.route(net, option[1:], rule or {}))
                elif option[0] == "SHIELD":
                    shapes.extend(self.route(net, option[2:], rule or {}))
                elif option[0] not in NET_OPTIONS:
                    raise Failed(f"{self.path}: net {net} has the unknown option {option[0]}")
            if shapes:
                self.routed += 1
                self.wires.append((net, members, shapes))
        return self.wires

    def route(self, net, words, rule):
        shapes = []
        segments = [[]]
        for word in words:
            if word == "NEW":
                segments.append([])
            else:
                segments[-1].append(word)
        for segment in segments:
            if not segment:
                raise Failed(f"{self.path}: net {net} has an empty wire")
            layer = segment[0]
            width = rule.get(layer) or self.default_width(layer)
            index = 1
            last = None
            while index < len(segment):
                word = segment[index]
                if word == "TAPER":
                    width = self.default_width(layer)
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    if word == "TAPERRULE":
                        width = self.rules.get(segment[index + 1], {}).get(layer) or self.default_width(layer)
                    index += 2
                elif word == "(":
                    values, index = parenthesised(segment, index, {2, 3}, self.path)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else width // 2
                    point = (x, y, extension)
                    if last is not None:
                        shapes.append((layer, self.wire(last, point, width)))
                    last = point
                elif word == "RECT":
                    values, index = parenthesised(segment, index + 1, {4}, self.path)
                    if last is None:
                        raise Failed(f"{self.path}: net {net} has a patch with no point")
                    dx0, dy0, dx1, dy1 = (int(value) for value in values)
                    shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                elif word == "VIRTUAL":
                    values, index = parenthesised(segment, index + 1, {2}, self.path)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y, width // 2)
                elif word in self.vias:
                    if last is None:
                        raise Failed(f"{self.path}: net {net} has the via {word} with no point")
                    orientation = "N"
                    if index + 1 < len(segment) and segment[index + 1] in ORIENTATIONS:
                        orientation = segment[index + 1]
                        index += 1
                    layers = []
                    for via_layer, rect in self.vias[word]:
                        low_x, low_y, high_x, high_y = transform(rect, orientation, 0, 0)
                        shapes.append((via_layer, (last[0] + low_x, last[1] + low_y, last[0] + high_x, last[1] + high_y)))
                        layers.append(via_layer)
                    metals = [name for name in layers if name != layer and name in self.lef.widths]
                    if metals:
                        layer = metals[0]
                        width = rule.get(layer) or self.default_width(layer)
                    index += 1
                else:
                    raise Failed(f"{self.path}: net {net}: unparsed '{' '.join(segment[index:index + 6])}'")
        return shapes

    def wire(self, start, end, width):
        half = width // 2
        if start[1] == end[1]:
            first, second = sorted((start, end))
            return (first[0] - first[2], first[1] - half, second[0] + second[2], first[1] + half)
        if start[0] == end[0]:
            first, second = sorted((start, end), key=lambda point: point[1])
            return (first[0] - half, first[1] - first[2], first[0] + half, second[1] + second[2])
        raise Failed(f"{self.path}: a diagonal wire from {start[:2]} to {end[:2]}")


def place(layout, point):
    return f"({layout.um(point[0]):.3f}, {layout.um(point[1]):.3f})"


def macro_box(layout):
    if MACRO not in layout.components or layout.components[MACRO]["master"] != MACRO_MASTER:
        raise Failed(f"no instance {MACRO} of {MACRO_MASTER}")
    return layout.box(MACRO)


def partition_boxes(layout):
    missing = [name for name in PARTITIONS if name not in layout.components]
    if missing:
        raise Failed(f"no partition {', '.join(missing)}")
    return {name: layout.box(name) for name in PARTITIONS}


def check_halo(layout, report):
    macro = macro_box(layout)
    halo = round(HALO * layout.dbu)
    die = layout.die
    zone = clip((macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo), die)
    cells = inside = 0
    nearest = None
    for name, entry in layout.components.items():
        if entry["master"] in (PARTITION_MASTER, MACRO_MASTER):
            continue
        cells += 1
        box = layout.box(name)
        gap = max(macro[0] - box[2], box[0] - macro[2], macro[1] - box[3], box[1] - macro[3])
        if nearest is None or gap < nearest[0]:
            nearest = (gap, name)
        if overlap(box, zone):
            inside += 1
            if inside <= 5:
                report(f"{name} ({entry['master']}) at {place(layout, box)} overlaps the macro's {HALO} um halo")
    if inside > 5:
        report(f"{inside} cells in all overlap the macro's halo")
    zone_text = (f"halo {layout.um(zone[0]):.3f} to {layout.um(zone[2]):.3f} x {layout.um(zone[1]):.3f} "
                 f"to {layout.um(zone[3]):.3f} um")
    if nearest is None:
        return f"no standard cells, {zone_text}"
    return (f"{cells} standard cells, {inside} in the {zone_text}, nearest {nearest[1]} "
            f"{layout.um(nearest[0]):.3f} um from the macro")


def macro_nets(layout):
    return {net for net, members, _ in layout.routed_nets() if any(member[0] == MACRO for member in members)}


def check_over_macro(layout, report):
    macro = macro_box(layout)
    band = round(MACRO_PIN_BAND * layout.dbu)
    wires = layout.routed_nets()
    if not wires:
        return "n/a: the DEF has no routed regular nets, so there were no wires to read"
    read = over = stubs = 0
    deepest = 0
    for net, members, shapes in wires:
        own = any(member[0] == MACRO for member in members)
        for layer, rect in shapes:
            read += 1
            if layer not in BELOW_M7:
                continue
            if not overlap(rect, macro):
                continue
            part = clip(rect, macro)
            depth = min(part[3] - macro[1], macro[3] - part[1])
            if own and (part[3] <= macro[1] + band or part[1] >= macro[3] - band):
                stubs += 1
                deepest = max(deepest, depth)
                continue
            over += 1
            if over <= 5:
                report(f"net {net}: {layer} shape over the macro at {place(layout, rect)} to {place(layout, rect[2:])}")
    if over > 5:
        report(f"{over} shapes in all lie over the macro below M7")
    return (f"{read} shapes of {layout.routed} routed nets read, {over} below M7 over the macro, {stubs} pin-access "
            f"shapes of the macro's nets within its {MACRO_PIN_BAND} um pin bands (deepest {layout.um(deepest):.3f} um)")


def check_partitions(layout, report):
    boxes = partition_boxes(layout)
    grid = GRID * layout.dbu
    if abs(grid - round(grid)) > 1e-9:
        raise Failed(f"the {GRID} um grid is not a whole number of DEF units at {layout.dbu} a micron")
    grid = round(grid)
    others = sorted(name for name, entry in layout.components.items()
                    if entry["master"] == PARTITION_MASTER and name not in PARTITIONS)
    if others:
        report(f"partitions other than the floorplan's: {', '.join(others)}")
    placed = []
    for name, wanted in PARTITIONS.items():
        entry = layout.components[name]
        if entry["master"] != PARTITION_MASTER:
            report(f"{name} is a {entry['master']}, not {PARTITION_MASTER}")
        if entry["status"] not in ("FIXED", "PLACED"):
            report(f"{name} is {entry['status']}, not placed or fixed")
        if entry["orient"] != DEF_ORIENTATION[wanted]:
            report(f"{name} is {entry['orient']}, not {DEF_ORIENTATION[wanted]} ({wanted})")
        x, y = boxes[name][0] - layout.die[0], boxes[name][1] - layout.die[1]
        if x % grid or y % grid:
            report(f"{name} origin {place(layout, (x, y))} um is off the {GRID} um grid")
        placed.append(f"{name} {entry['orient']} at {layout.um(x):.3f}, {layout.um(y):.3f} ({x / grid:g}, {y / grid:g} steps)")
    return "; ".join(placed)


def check_channels(layout, report):
    boxes = partition_boxes(layout)
    macro = macro_box(layout)
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    channels = []
    widest = None
    for (west, west_box), (east, east_box) in zip(ordered, ordered[1:]):
        gap = east_box[0] - west_box[2]
        if gap < 0:
            report(f"{west} and {east} overlap by {layout.um(-gap):.3f} um")
            continue
        if macro[0] < east_box[0] and macro[2] > west_box[2]:
            halo = round(HALO * layout.dbu)
            channels.append(f"spine {west} to {east} {layout.um(gap):.3f} um (holds {MACRO}, halo "
                            f"{layout.um(macro[0] - halo - west_box[2]):.3f} and {layout.um(east_box[0] - macro[2] - halo):.3f} um "
                            f"from the partitions, no channel)")
            continue
        if widest is None or gap > widest:
            widest = gap
        if gap > round(CHANNEL_LIMIT * layout.dbu):
            report(f"channel from {west} to {east} is {layout.um(gap):.3f} um wide, over the {CHANNEL_LIMIT} um limit")
        channels.append(f"channel {west} to {east} {layout.um(gap):.3f} um")
    if widest is None:
        report("no plain channel between neighbouring partitions")
        return "no channels"
    return f"widest {layout.um(widest):.3f} um; " + "; ".join(channels)


def check_pins(layout, report):
    boxes = partition_boxes(layout)
    die = layout.die
    spine = (boxes["u_port1"][2], boxes["u_port2"][0])
    partition_pins = layout.lef.pins.get(PARTITION_MASTER)
    macro_pins = layout.lef.pins.get(MACRO_MASTER)
    if not partition_pins or not macro_pins:
        raise Failed(f"no LEF pins of {PARTITION_MASTER} or {MACRO_MASTER}")
    expected = {f"xb{index}": sum(1 for pin in partition_pins if pin.startswith("xb_")) for index in range(4)}
    expected["ahb"] = AHB_PINS
    expected["lane"] = sum(1 for pin in macro_pins if pin.startswith("lane_"))
    counts = dict.fromkeys(expected, 0)
    faults = 0

    def fault(text):
        nonlocal faults
        faults += 1
        if faults <= 8:
            report(text)

    for name, entry in sorted(layout.pins.items()):
        match = re.match(r"(xb[0-3]|ahb|lane)_", name)
        if entry["use"] in ("POWER", "GROUND") or not match:
            continue
        group = match.group(1)
        counts[group] += 1
        shapes = layout.pin_boxes(name)
        low_x = min(rect[0] for _, rect in shapes)
        high_x = max(rect[2] for _, rect in shapes)
        top = max(rect[3] for _, rect in shapes)
        bottom = min(rect[1] for _, rect in shapes)
        if group == "lane":
            if bottom != die[1]:
                fault(f"pin {name} is not on the south edge (lowest y {layout.um(bottom):.3f} um)")
            continue
        if top != die[3]:
            fault(f"pin {name} is not on the north edge (highest y {layout.um(top):.3f} um)")
        if group == "ahb":
            span, owner = spine, "the spine"
        else:
            partition = f"u_port{group[2]}"
            span, owner = (boxes[partition][0], boxes[partition][2]), partition
        if low_x < span[0] or high_x > span[1]:
            fault(f"pin {name} at x = {layout.um((low_x + high_x) / 2):.3f} um is outside {owner} "
                  f"({layout.um(span[0]):.3f} to {layout.um(span[1]):.3f} um)")
    if faults > 8:
        report(f"{faults} pins in all are off their edge or span")
    for group, count in expected.items():
        if counts[group] != count:
            report(f"{counts[group]} {group}_* pins, not {count}")
    return ", ".join(f"{counts[group]} {group}_*" for group in expected) + f", {faults} misplaced"


def partition_pin_shapes(layout, boxes):
    """Each partition's signal pin shapes in the tile, by instance and pin."""
    shapes = {}
    width_height = layout.lef.sizes[PARTITION_MASTER]
    width, height = (round(value * layout.dbu) for value in width_height)
    for name, box in boxes.items():
        orientation = layout.components[name]["orient"]
        for pin, rects in layout.lef.pins[PARTITION_MASTER].items():
            for layer, rect in rects:
                local = tuple(round(value * layout.dbu) for value in rect)
                low_x, low_y, high_x, high_y = transform(local, orientation, width, height)
                shapes.setdefault((name, pin), []).append((layer, (box[0] + low_x, box[1] + low_y,
                                                                   box[0] + high_x, box[1] + high_y)))
    return shapes


def edge_depth(part, box):
    """How far a shape inside a box reaches in from the nearest edge."""
    return min(part[3] - box[1], box[3] - part[1], part[2] - box[0], box[2] - part[0])


def check_layers(layout, report):
    boxes = partition_boxes(layout)
    wires = layout.routed_nets()
    if not wires:
        return "n/a: the DEF has no routed regular nets, so there were no wires to read"
    pins = partition_pin_shapes(layout, boxes)
    read = over = stubs = 0
    deepest = 0
    by_layer = {}
    for net, members, shapes in wires:
        for layer, rect in shapes:
            if not re.fullmatch(r"M\d+", layer) or layer in OVER_PARTITION:
                continue
            read += 1
            for name, box in boxes.items():
                if not overlap(rect, box):
                    continue
                part = clip(rect, box)
                depth = edge_depth(part, box)
                landing = any(pin_layer == layer and overlap(part, pin_rect) and depth <= edge_depth(pin_rect, box)
                              for member in members if member[0] == name
                              for pin_layer, pin_rect in pins.get(member, []))
                if landing:
                    stubs += 1
                    deepest = max(deepest, depth)
                    continue
                over += 1
                by_layer[layer] = by_layer.get(layer, 0) + 1
                if over <= 5:
                    report(f"net {net}: {layer} shape over {name} at {place(layout, rect)} to {place(layout, rect[2:])}")
    if over > 5:
        report(f"{over} shapes in all lie over the partitions off M6 and M7")
    layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items()))
    return (f"{read} shapes off M6 and M7 read, {over} over a partition{' (' + layers + ')' if layers else ''}, "
            f"{stubs} landing on the net's own partition pin (deepest {layout.um(deepest):.3f} um into the box)")


def check_spares_part(layout, report, lefs, groups, clocks, distance_max, used):
    if not distance_max:
        raise Failed("no --spare-distance-max given")
    return check_spares.check(layout.path, lefs, groups, check_spares.clock_counts(clocks), float(distance_max), report,
                              check_spares.used_spares(used))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the tile")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--spare-groups", type=int, help="spare groups expected (spares)")
    parser.add_argument("--spare-clock", action="append", metavar="NAME=COUNT",
                        help="spare flops expected on a clock port, once for each clock (spares)")
    parser.add_argument("--spare-distance-max", help="bound on the distance from a cell to a spare, in um (spares)")
    parser.add_argument("--spare-used", help="an ECO's change list (JSON), whose spares are checked as connected (spares)")
    arguments = parser.parse_args()
    chosen = arguments.only.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {', '.join(unknown)}")

    failed = []
    try:
        print(f"check_tile_floorplan: reading {len(arguments.lef)} LEFs", flush=True)
        lef = Lef(arguments.lef)
        print(f"check_tile_floorplan: reading {arguments.layout}", flush=True)
        layout = Def(arguments.layout, lef)
    except (Failed, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_tile_floorplan: cannot check: {error}")
        print("check_tile_floorplan: FAIL")
        return 1
    spares = functools.partial(check_spares_part, lefs=arguments.lef, groups=arguments.spare_groups,
                               clocks=arguments.spare_clock, distance_max=arguments.spare_distance_max,
                               used=arguments.spare_used)
    for name in chosen:
        found = []
        details = []
        part = spares if name == "spares" else globals()[f"check_{name.replace('-', '_')}"]
        try:
            summary = part(layout, found.append)
        except (Failed, check_spares.Failed, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            found.append(f"cannot check: {error}")
            summary = "did not run"
        if isinstance(summary, tuple):
            summary, details = summary
        status = "FAIL" if found else "N/A " if summary.startswith("n/a") else "PASS"
        print(f"check_tile_floorplan: {name:11s} {status} {summary}", flush=True)
        for fault in found:
            print(f"check_tile_floorplan:   {fault}")
        for line in details:
            print(f"check_tile_floorplan:     {line}")
        if found:
            failed.append(name)
    print(f"check_tile_floorplan: {'PASS' if not failed else 'FAIL in ' + ', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
