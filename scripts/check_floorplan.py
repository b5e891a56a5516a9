#!/usr/bin/env python3
"""Floorplan and scan check of the placed arb_port partition."""

import argparse
import fnmatch
import math
import os
import re
import sys

import check_spares

GRID = 0.432
SITE = 0.054
MIRROR_OFFSET = 0.216
EDGE_PIN_LAYER = "M5"
EDGE = 0.5
LAYERS = ["M1", "M2", "M3", "M4", "M5"]
CHECKS = ["grid", "utilization", "keepouts", "pins", "macros", "chains", "layers", "spares"]
DATA_SRAM = "fakeregfile_64x64"
DESCRIPTOR_SRAM = "fakeregfile_32x46"
FACING_EAST = {"FN", "S"}
FACING_WEST = {"N", "FS"}
SIDES = [
    ("xb_*", "north"),
    ("tx_*", "east"),
    ("lp_*", "east"),
    ("cfg_*", "east"),
    ("sts_*", "east"),
    ("core_rst_n", "east"),
    ("scan_en", "north"),
    ("scan_in*", "south"),
    ("scan_out*", "south"),
    ("core_clk", "north"),
]
SETTINGS = [
    "die_width", "die_height", "macro_halo", "sram_channel", "scan_chains",
    "scan_excluded_patterns", "signal_layers", "clock_layers",
    "pin_layer_horizontal", "pin_layer_vertical", "utilization_target",
]


class Failed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Failed(f"{path} does not set {', '.join(missing)}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [part.split() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise Failed(f"{path} has no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.tracks = {}
        for match in re.finditer(r"^TRACKS\s+X\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            self.tracks.setdefault(match.group(3), (int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu))
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu, count_y, step_y))
        self.components = {}
        body = section(text, "COMPONENTS")
        for words in statements(body or ""):
            if words[0] != "-":
                continue
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    entry.update(status=word, x=int(words[index + 2]) / self.dbu,
                                 y=int(words[index + 3]) / self.dbu, orient=words[index + 5])
            self.components[unescape(words[1])] = entry
        self.pins = {}
        body = section(text, "PINS")
        for words in statements(body or ""):
            if words[0] != "-":
                continue
            entry = {"net": None, "layers": [], "rect": None, "at": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = unescape(words[index + 1])
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                    if entry["rect"] is None:
                        numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                        entry["rect"] = [value / self.dbu for value in numbers[:4]]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    entry["at"] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu, words[index + 5])
            self.pins[unescape(words[1])] = entry
        self.nets = {}
        self.wire_layers = set()
        body = section(text, "NETS")
        for words in statements(body or ""):
            if words[0] != "-":
                continue
            members = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            self.nets[unescape(words[1])] = members
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    self.wire_layers.add(words[position + 1])
        body = section(text, "SPECIALNETS")
        for words in statements(body or ""):
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and position + 1 < len(words) and re.fullmatch(r"M\d+", words[position + 1]):
                    self.wire_layers.add(words[position + 1])
                if word == "+" and position + 3 < len(words) and words[position + 1] in ("ROUTED", "FIXED", "NEW"):
                    self.wire_layers.add(words[position + 2])
        self.terminals = {}
        for net, members in self.nets.items():
            for member in members:
                self.terminals[member] = net

    def box(self, name, sizes):
        entry = self.components[name]
        width, height = sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def pin_box(self, name):
        entry = self.pins[name]
        x, y, _ = entry["at"]
        low_x, low_y, high_x, high_y = entry["rect"]
        return (x + low_x, y + low_y, x + high_x, y + high_y)


def near(value, target, tolerance=0.002):
    return abs(value - target) <= tolerance


def on_grid(value):
    steps = value / GRID
    return abs(steps - round(steps)) < 1e-6


def macros_of(layout, master):
    return sorted(name for name, entry in layout.components.items() if entry["master"] == master)


def check_grid(layout, settings, sizes, report):
    low_x, low_y, high_x, high_y = layout.die
    width, height = high_x - low_x, high_y - low_y
    if not (on_grid(low_x) and on_grid(low_y)):
        report(f"die origin ({low_x}, {low_y}) is off the {GRID} um grid")
    if not on_grid(height):
        report(f"die height {height:.3f} um is off the {GRID} um grid")
    if not on_grid(width - MIRROR_OFFSET):
        report(f"die width {width:.3f} um is not {GRID} n + {MIRROR_OFFSET} um, so the MY copies put their "
               f"north and south pins off the top's {EDGE_PIN_LAYER} tracks")
    if not near(width / SITE, round(width / SITE), 1e-6):
        report(f"die width {width:.3f} um is not a whole number of {SITE} um sites")
    if not (near(width, float(settings["die_width"])) and near(height, float(settings["die_height"]))):
        report(f"die {width:.3f} x {height:.3f} um differs from the flow's {settings['die_width']} x {settings['die_height']}")
    return f"die {width:.3f} x {height:.3f} um, {width / SITE:.0f} sites x {height / GRID:.0f} grid steps"


def check_utilization(layout, settings, sizes, report):
    if not layout.rows:
        report("the DEF has no rows")
        return "no rows"
    core_x0 = min(row[0] for row in layout.rows)
    core_y0 = min(row[1] for row in layout.rows)
    core_x1 = max(row[0] + row[2] for row in layout.rows)
    core_y1 = max(row[1] + 0.27 for row in layout.rows)
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = {"cells": 0.0, "taps": 0.0, "SRAMs": 0.0}
    for name, entry in layout.components.items():
        if entry["master"] not in sizes:
            report(f"no LEF size for {entry['master']}")
            continue
        width, height = sizes[entry["master"]]
        kind = "SRAMs" if entry["master"].startswith("fakeregfile") else "taps" if entry["master"].startswith("TAPCELL") else "cells"
        if entry["master"].startswith(("FILLER", "DECAP")):
            continue
        used[kind] += width * height
    share = sum(used.values()) / core
    target = float(settings["utilization_target"])
    if share > target:
        report(f"utilization {100 * share:.1f}% is above the {100 * target:.0f}% target before clock tree and repair")
    details = ", ".join(f"{kind} {area:.0f} um2" for kind, area in used.items())
    return f"{100 * share:.1f}% of a {core:.0f} um2 core ({details}), target {100 * target:.0f}% routed"


def check_keepouts(layout, settings, sizes, report):
    halo = float(settings["macro_halo"])
    macros = [layout.box(name, sizes) for name, entry in layout.components.items() if entry["master"].startswith("fakeregfile")]
    inside = 0
    for name, entry in layout.components.items():
        if entry["master"].startswith("fakeregfile") or entry["x"] is None:
            continue
        low_x, low_y, high_x, high_y = layout.box(name, sizes)
        for box in macros:
            if low_x < box[2] + halo - 1e-6 and high_x > box[0] - halo + 1e-6 and low_y < box[3] + halo - 1e-6 and high_y > box[1] - halo + 1e-6:
                inside += 1
                if inside <= 5:
                    report(f"{name} lies within {halo} um of a register file")
                break
    if inside > 5:
        report(f"{inside} cells in all lie within the keep-outs")
    return f"{len(macros)} register files with {halo} um keep-outs"


def check_pins(layout, settings, sizes, report):
    low_x, low_y, high_x, high_y = layout.die
    counts = {}
    edge_faults = []
    for name, entry in layout.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if entry["at"] is None or entry["rect"] is None:
            report(f"pin {name} is not placed")
            continue
        box = layout.pin_box(name)
        sides = []
        if near(box[3], high_y):
            sides.append("north")
        if near(box[1], low_y):
            sides.append("south")
        if near(box[2], high_x):
            sides.append("east")
        if near(box[0], low_x):
            sides.append("west")
        wanted = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            report(f"pin {name} has no side in the floorplan")
        elif wanted not in sides:
            report(f"pin {name} is on the {'/'.join(sides) or 'inside'} side, not {wanted}")
        counts[wanted] = counts.get(wanted, 0) + 1
        if {"north", "south"} & set(sides):
            check_edge_pin(layout, name, entry, box, edge_faults.append)
        if name == "core_clk":
            centre = (low_x + high_x) / 2
            middle = (box[0] + box[2]) / 2
            if abs(middle - centre) > 1.0:
                report(f"core_clk is {middle - centre:+.3f} um from the north edge centre")
    for fault in edge_faults[:5]:
        report(fault)
    if len(edge_faults) > 5:
        report(f"{len(edge_faults)} north and south pins in all are off the {EDGE_PIN_LAYER} tracks or layer")
    return ", ".join(f"{count} {side}" for side, count in sorted(counts.items(), key=lambda item: str(item[0])))


def on_track(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


def check_edge_pin(layout, name, entry, box, report):
    if entry["layers"] != [EDGE_PIN_LAYER]:
        report(f"pin {name} on the north or south edge is on {'/'.join(entry['layers'])}, not {EDGE_PIN_LAYER} alone")
        return
    if EDGE_PIN_LAYER not in layout.tracks:
        report(f"the DEF has no {EDGE_PIN_LAYER} tracks for pin {name}")
        return
    offset, pitch = layout.tracks[EDGE_PIN_LAYER]
    low_x, _, high_x, _ = layout.die
    middle = (box[0] + box[2]) / 2 - low_x
    if not on_track(middle, offset, pitch):
        report(f"pin {name} at x = {middle:.3f} um is off the {EDGE_PIN_LAYER} tracks")
    elif not on_track(high_x - low_x - middle, offset, pitch):
        report(f"pin {name} at x = {middle:.3f} um lands off the {EDGE_PIN_LAYER} tracks in an MY copy")


def check_macros(layout, settings, sizes, report):
    low_x, low_y, high_x, high_y = layout.die
    channel = float(settings["sram_channel"])
    data = macros_of(layout, DATA_SRAM)
    descriptors = macros_of(layout, DESCRIPTOR_SRAM)
    if len(data) != 12 or len(descriptors) != 3:
        report(f"{len(data)} data and {len(descriptors)} descriptor SRAMs, not 12 and 3")
        return "register files missing"
    rows = {"north": [], "south": []}
    for name in data:
        entry = layout.components[name]
        box = layout.box(name, sizes)
        if entry["status"] not in ("FIXED", "PLACED", "COVER") or entry["x"] is None:
            report(f"{name} is not placed")
            continue
        if box[3] > high_y - EDGE:
            rows["north"].append((box, entry["orient"], name))
            if entry["orient"] not in ("N", "FN"):
                report(f"{name} in the north row has orientation {entry['orient']}")
        elif box[1] < low_y + EDGE:
            rows["south"].append((box, entry["orient"], name))
            if entry["orient"] not in ("FS", "S"):
                report(f"{name} in the south row has orientation {entry['orient']}")
        else:
            report(f"{name} stands in neither the north nor the south row")
    for row, members in rows.items():
        if len(members) != 6:
            report(f"the {row} row holds {len(members)} data SRAMs, not 6")
        members.sort()
        for index in range(0, len(members) - 1, 2):
            west, east = members[index], members[index + 1]
            if west[1] not in FACING_EAST or east[1] not in FACING_WEST:
                report(f"{west[2]} and {east[2]} do not face each other")
            gap = east[0][0] - west[0][2]
            if not near(gap, channel, 0.06):
                report(f"the channel between {west[2]} and {east[2]} is {gap:.3f} um, not {channel}")
    band_low = max((box[3] for box, _, _ in rows["south"]), default=low_y)
    band_high = min((box[1] for box, _, _ in rows["north"]), default=high_y)
    east_end = max((box[2] for members in rows.values() for box, _, _ in members), default=low_x)
    for name in data + descriptors:
        box = layout.box(name, sizes)
        if box[1] < band_high and box[3] > band_low:
            report(f"{name} stands in the datapath band between the rows")
    for name in descriptors:
        if layout.box(name, sizes)[0] < east_end:
            report(f"descriptor SRAM {name} is not at the east end")
    return f"12 data SRAMs in facing pairs, band {band_low:.2f} to {band_high:.2f} um clear, descriptors east of {east_end:.2f} um"


def check_chains(layout, settings, sizes, report):
    chains = int(settings["scan_chains"])
    excluded = settings["scan_excluded_patterns"].split()
    passing = ("BUF", "INV", "HB", "CKINV")
    scan_flops = {name for name, entry in layout.components.items() if entry["master"].startswith("SDFH")}
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, "spare_*")}
    scan_flops -= spares
    seen = set()
    lengths = []

    def next_steps(net):
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in layout.nets.get(current, []):
                if component == "PIN":
                    found.append(("port", pin))
                    continue
                master = layout.components.get(component, {}).get("master", "")
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", component))
                elif master.startswith(passing) and pin == "A" and (component, "Y") in layout.terminals:
                    frontier.append(layout.terminals[(component, "Y")])
        return found

    for chain in range(chains):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in layout.pins or end not in layout.pins:
            report(f"chain {chain} has no pin {start} or {end}")
            continue
        net = layout.pins[start]["net"]
        length = 0
        while True:
            steps = [step for step in next_steps(net) if step != ("port", start)]
            flops = [name for kind, name in steps if kind == "flop"]
            ports = [name for kind, name in steps if kind == "port" and name.startswith("scan_out")]
            if len(flops) + len(ports) != 1:
                report(f"chain {chain} branches or stops after {length} flops at net {net}")
                break
            if ports:
                if ports[0] != end:
                    report(f"chain {chain} ends at {ports[0]}, not {end}")
                break
            flop = flops[0]
            if flop in seen:
                report(f"chain {chain} meets {flop} a second time")
                break
            if any(fnmatch.fnmatchcase(flop, pattern) for pattern in excluded):
                report(f"chain {chain} holds the synchronizer stage {flop}")
            seen.add(flop)
            length += 1
            net = layout.terminals.get((flop, "QN"))
            if net is None:
                report(f"{flop} drives nothing")
                break
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        report(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return f"{len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops, {len(spares)} spare flops left out"


def check_layers(layout, settings, sizes, report):
    for name, entry in layout.pins.items():
        for layer in entry["layers"]:
            if layer not in LAYERS:
                report(f"pin {name} is on {layer}")
    for layer in sorted(layout.wire_layers):
        if re.fullmatch(r"M\d+", layer) and layer not in LAYERS:
            report(f"wires on {layer}")
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if top not in LAYERS:
            report(f"the flow routes {key.split('_')[0]} nets up to {top}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        if settings[key] not in LAYERS:
            report(f"the flow puts pins on {settings[key]}")
    used = sorted(layer for layer in layout.wire_layers if re.fullmatch(r"M\d+", layer))
    return f"pins and wires on {', '.join(used)}"


def check_spares_part(layout, settings, sizes, report):
    missing = [name for name in ("spare_groups", "spare_distance_max") if name not in settings]
    if missing:
        raise Failed(f"the flow's settings give no {', '.join(missing)}")
    groups = int(settings["spare_groups"])
    return check_spares.check(layout.path, cell_lefs(), groups, {"core_clk": groups},
                              float(settings["spare_distance_max"]), report)


def cell_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_32x46.lef")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        raise Failed(f"no LEF at {missing[0]}; set PLATFORM_DIR or FLOW_HOME")
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/arb_port/setup.tcl", help="the flow's settings")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--spare-distance-max", type=float, help="bound in um in place of the flow's spare_distance_max")
    arguments = parser.parse_args()
    chosen = arguments.only.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {', '.join(unknown)}")

    faults = []
    try:
        settings = read_settings(arguments.settings)
        if arguments.spare_distance_max is not None:
            settings["spare_distance_max"] = str(arguments.spare_distance_max)
        sizes = read_lef_sizes(cell_lefs())
        print(f"check_floorplan: reading {arguments.layout}", flush=True)
        layout = Def(arguments.layout)
        for name in chosen:
            found = []
            part = check_spares_part if name == "spares" else globals()[f"check_{name}"]
            summary = part(layout, settings, sizes, found.append)
            summary, details = summary if isinstance(summary, tuple) else (summary, [])
            print(f"check_floorplan: {name:12s} {'ok  ' if not found else 'FAIL'} {summary}", flush=True)
            for fault in found:
                print(f"check_floorplan:   {fault}")
            for line in details:
                print(f"check_floorplan:     {line}")
            faults.extend(found)
    except (Failed, check_spares.Failed, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_floorplan: cannot check: {error}")
        print("check_floorplan: FAIL")
        return 1
    print(f"check_floorplan: {'PASS' if not faults else f'FAIL, {len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
