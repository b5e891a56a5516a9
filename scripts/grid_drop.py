#!/usr/bin/env python3
"""Static drop of the tile's grid at every landing, macro pin and cell, from the grid's netlist"""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np
from scipy import sparse
from scipy.sparse import linalg

NODE = re.compile(r"^(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
RAILS = ("VDD", "VSS")


class Fault(Exception):
    pass


def say(text):
    print(f"grid_drop: {text}", flush=True)


def read_netlist(path):
    """Resistors, fixed nodes and sinks of one rail's netlist."""
    if not path.is_file():
        raise Fault(f"missing {path}")
    names = {}
    ends_a, ends_b, conductance = [], [], []
    fixed = {}
    sinks = {}

    def node(name):
        if name not in names:
            names[name] = len(names)
        return names[name]

    for number, line in enumerate(path.open(), 1):
        words = line.split()
        if not words or words[0][0] in "*.":
            continue
        try:
            kind = words[0][0]
            if kind == "R":
                ohms = float(words[3].split("=")[1])
                if ohms <= 0:
                    raise ValueError
                ends_a.append(node(words[1]))
                ends_b.append(node(words[2]))
                conductance.append(1.0 / ohms)
            elif kind == "V":
                fixed[node(words[1])] = float(words[4])
            elif kind == "I":
                if (words[1] == "0") == (words[2] == "0"):
                    raise ValueError
                index = node(words[2] if words[1] == "0" else words[1])
                sinks[index] = sinks.get(index, 0.0) + float(words[4])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Fault(f"{path} line {number} is not understood: {line.strip()[:100]}")
    if not conductance or not fixed or not sinks:
        raise Fault(f"{path} has {len(conductance)} resistors, {len(fixed)} sources and {len(sinks)} sinks")
    supplies = set(fixed.values())
    if len(supplies) != 1:
        raise Fault(f"{path} has sources at {sorted(supplies)} V")
    return names, np.array(ends_a), np.array(ends_b), np.array(conductance), fixed, sinks, supplies.pop()


def solve(count, ends_a, ends_b, conductance, fixed, sinks):
    """Drop at every node, from the conductance matrix of the free nodes."""
    is_fixed = np.zeros(count, bool)
    is_fixed[list(fixed)] = True
    load = np.zeros(count)
    for index, amps in sinks.items():
        load[index] += amps
    matrix = sparse.coo_matrix(
        (np.concatenate([conductance, conductance, -conductance, -conductance]),
         (np.concatenate([ends_a, ends_b, ends_a, ends_b]), np.concatenate([ends_a, ends_b, ends_b, ends_a]))),
        shape=(count, count)).tocsr()
    free = np.flatnonzero(~is_fixed)
    reduced = matrix[free][:, free].tocsc()
    drop = np.zeros(count)
    drop[free] = linalg.spsolve(reduced, load[free])
    if not np.all(np.isfinite(drop)):
        raise Fault("the grid has a part that no feed point reaches")
    residual = matrix[free] @ drop - load[free]
    if np.abs(residual).max() > 1e-9 * max(load.sum(), 1e-12):
        raise Fault(f"the solution leaves {np.abs(residual).max():.3g} A unbalanced")
    return drop


def read_boxes(path):
    """Blocks of the tile, {name: (master, x0, y0, x1, y1)} in um."""
    if not path.is_file():
        raise Fault(f"missing {path}")
    boxes = {}
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            try:
                boxes[row["instance"]] = (row["master"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
            except (KeyError, ValueError):
                raise Fault(f"{path} row {row} is not understood")
    if not boxes:
        raise Fault(f"{path} lists no blocks")
    return boxes


def where(name, boxes, dbu):
    match = NODE.match(name)
    if not match:
        raise Fault(f"node {name} is not understood")
    layer, x, y = match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu
    for instance, (master, x0, y0, x1, y1) in boxes.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return instance, master, layer, x, y
    return None, None, layer, x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with grid_VDD.sp, grid_VSS.sp and blocks.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the budget, V")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", type=Path, help="CSV of the worst node of each block and rail")
    args = parser.parse_args()

    rows = []
    try:
        boxes = read_boxes(args.folder / "blocks.csv")
        for rail in RAILS:
            names, ends_a, ends_b, conductance, fixed, sinks, volts = read_netlist(args.folder / f"grid_{rail}.sp")

            # Currents at the budget's supply
            # The flow's netlist draws each block's power at the supply of its own corner, which
            # the VDD netlist's sources give, so the currents scale with the ratio of the supplies.
            if rail == "VDD":
                if volts <= 0:
                    raise Fault(f"grid_VDD.sp has its sources at {volts} V")
                corner_supply = volts
            ratio = corner_supply / args.supply
            sinks = {index: abs(amps) * ratio for index, amps in sinks.items()}
            drop = solve(len(names), ends_a, ends_b, conductance, fixed, sinks)
            total = sum(sinks.values())
            say(f"{rail}: {len(names)} nodes, {len(conductance)} resistors, {len(fixed)} feed points, {len(sinks)} sinks "
                f"drawing {total * 1000:.1f} mA at {args.supply:.2f} V")

            # Largest current in a strap segment or via stack of each layer
            flows = np.abs((drop[ends_a] - drop[ends_b]) * conductance)
            layers = {index: NODE.match(name).group(1) if NODE.match(name) else "?" for name, index in names.items()}
            classes = {}
            for a_end, b_end, amps in zip(ends_a, ends_b, flows):
                pair = "-".join(sorted({layers[a_end], layers[b_end]}))
                classes[pair] = max(classes.get(pair, 0.0), amps)
            say(f"{rail}: largest currents: " + ", ".join(
                f"{pair} {amps * 1000:.2f} mA" for pair, amps in sorted(classes.items()) if pair >= "M5"))

            # Worst sink of each block and of the top's own cells
            inverse = {index: name for name, index in names.items()}
            worst = {}
            for index in sinks:
                instance, master, layer, x, y = where(inverse[index], boxes, args.dbu)
                key = instance if master in ("arb_port", "lphy_quad") else "top cells"
                kind = {"arb_port": "landing", "lphy_quad": "macro pin"}.get(master, "cell")
                if key not in worst or drop[index] > worst[key][0]:
                    worst[key] = (drop[index], kind, layer, x, y)
            for key in sorted(worst):
                value, kind, layer, x, y = worst[key]
                rows.append((rail, key, kind, layer, x, y, value))
                say(f"{rail}: {key:10s} worst {kind} {value * 1000:6.2f} mV ({value / args.supply * 100:.2f}%) "
                    f"at {layer} ({x:.3f}, {y:.3f})")
    except Fault as fault:
        say(f"fault: {fault}")
        return 1

    if args.out:
        with args.out.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["rail", "block", "kind", "layer", "x_um", "y_um", "drop_mV", "drop_pct"])
            for rail, key, kind, layer, x, y, value in rows:
                writer.writerow([rail, key, kind, layer, f"{x:.3f}", f"{y:.3f}", f"{value * 1000:.3f}",
                                 f"{value / args.supply * 100:.3f}"])
        say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
