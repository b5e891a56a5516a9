#!/usr/bin/env python3
"""Static IR drop of both levels summed, at the partition's worst cell and at the macro's pins"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V\s*$")
WORST = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V\s*$")
RAILS = ("VDD", "VSS")


class Fault(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-run", required=True, help="sign-off run of arb_port")
    parser.add_argument("--tile-run", required=True, help="sign-off run of arb_tile")
    parser.add_argument("--grid", required=True, help="worst nodes of the tile's grid, from the flow's analysis")
    parser.add_argument("--grid-power-mw", type=float, required=True, help="partition power that the grid analysis drew")
    parser.add_argument("--instances", default="u_port0 u_port1 u_port2 u_port3")
    parser.add_argument("--macro", default="u_lphy")
    parser.add_argument("--limit-pct", type=float, default=2.5, help="summed drop allowed, percent of the supply")
    parser.add_argument("--port-budget-pct", type=float, default=0.8)
    parser.add_argument("--tile-budget-pct", type=float, default=1.7)
    return parser.parse_args()


def read_grid(path, instances, macro):
    """Top's worst drop at each block and at its own cells, {rail: {block: (kind, volts)}}."""
    if not path.is_file():
        raise Fault(f"missing {path}")
    columns = ["rail", "block", "kind", "layer", "x_um", "y_um", "drop_mV", "drop_pct"]
    grid = {rail: {} for rail in RAILS}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != columns:
            raise Fault(f"{path} does not begin with the header {','.join(columns)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(columns) or row[0] not in RAILS:
                    raise ValueError
                grid[row[0]][row[1]] = (row[2], float(row[6]) / 1000, row[4], row[5])
            except ValueError:
                raise Fault(f"{path} line {number} is not understood: {','.join(row)[:100]}")
    for rail in RAILS:
        missing = [name for name in instances + [macro] if name not in grid[rail]]
        if missing:
            raise Fault(f"{path} has no {rail} row for {' '.join(missing)}")
    return grid


# The solver's report: supply and worst drop of one rail
def read_log(path):
    if not path.is_file():
        raise Fault(f"missing {path}")
    supply = worst = None
    for line in path.read_text(errors="replace").splitlines():
        if SUPPLY.match(line.strip()):
            supply = float(SUPPLY.match(line.strip()).group(1))
        elif WORST.match(line.strip()):
            worst = float(WORST.match(line.strip()).group(1))
    if supply is None or worst is None:
        raise Fault(f"{path} gives no supply voltage or no worst drop")
    return supply, worst


def drop_of(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


# Worst drop at the supply pins of every instance
def read_drops(path, rail, supply):
    if not path.is_file():
        raise Fault(f"missing {path}")
    rows = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n") != HEADER:
            raise Fault(f"{path} does not begin with the header {HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise Fault(f"{path} line {number} is not understood: {line.strip()[:100]}")
            drop = drop_of(rail, volts, supply)
            if fields[0] not in rows or drop > rows[fields[0]][2]:
                rows[fields[0]] = (x, y, drop)
    if not rows:
        raise Fault(f"{path} has no rows")
    return rows


def main():
    args = parse_args()
    port_ir = Path(args.port_run) / "ir"
    tile_ir = Path(args.tile_run) / "ir"
    instances = args.instances.split()
    print(f"irsum: partition results from {port_ir.resolve()}")
    print(f"irsum: tile results from {tile_ir.resolve()}, grid from {Path(args.grid).resolve()}")
    failed = False
    table = []
    try:
        # Supply of both runs, and the partition's power as the grid drew it
        supply, _ = read_log(port_ir / "VDD.log")
        tile_supply, _ = read_log(tile_ir / "VDD.log")
        if abs(supply - tile_supply) > 1e-9:
            raise Fault(f"the partition was analysed at {supply} V and the tile at {tile_supply} V")
        limit = supply * args.limit_pct / 100
        print(f"irsum: supply {supply * 1000:.0f} mV, so {args.limit_pct}% is {limit * 1000:.1f} mV per rail")
        report = Path(args.port_run) / "report.json"
        if not report.is_file():
            raise Fault(f"missing {report}")
        port_mw = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if port_mw is None:
            raise Fault(f"{report} gives no power_mw")
        if abs(port_mw - args.grid_power_mw) > 0.01 * port_mw:
            raise Fault(f"the grid analysis drew {args.grid_power_mw:.2f} mW for each partition, and the partition's "
                        f"run reads {port_mw:.2f} mW")
        grid = read_grid(Path(args.grid), instances, args.macro)

        for rail in RAILS:
            port_rows = read_drops(port_ir / f"{rail}.voltage.csv", rail, supply)
            tile_rows = read_drops(tile_ir / f"{rail}.voltage.csv", rail, supply)

            # Partition's worst cell, fed at its landings as at the ideal supply
            cell = max(port_rows, key=lambda name: port_rows[name][2])
            cell_drop = port_rows[cell][2]
            print(f"irsum: {rail}: partition's worst cell {cell} at ({port_rows[cell][0]}, {port_rows[cell][1]}),"
                  f" {cell_drop * 1000:.2f} mV ({cell_drop / supply * 100:.3f}%, budget {args.port_budget_pct}%)")

            # Top's drop at the worst landing of each copy
            # Sign-off's tile results join each block's supply shapes into one node, which can read below
            # the worst landing, so the top's share is the grid analysis's worst landing.
            missing = [name for name in instances + [args.macro] if name not in tile_rows]
            if missing:
                raise Fault(f"{tile_ir / f'{rail}.voltage.csv'} has no row for {' '.join(missing)}")
            for name in instances:
                kind, volts, x, y = grid[rail][name]
                if kind != "landing":
                    raise Fault(f"the grid's worst {rail} node of {name} is a {kind}, not a landing")
                print(f"irsum: {rail}: top's drop at {name}: worst landing {volts * 1000:.2f} mV"
                      f" ({volts / supply * 100:.2f}%) at ({x}, {y}); sign-off's joined node {tile_rows[name][2] * 1000:.2f} mV")
            worst = max(instances, key=lambda name: grid[rail][name][1])
            table.append((rail, "partition cell", f"{worst}/{cell}", cell_drop, grid[rail][worst][1]))

            # Macro's pins, the worse of the grid's worst pin and sign-off's node
            macro_drop = max(grid[rail][args.macro][1], tile_rows[args.macro][2])
            print(f"irsum: {rail}: top's drop at {args.macro}: worst pin {grid[rail][args.macro][1] * 1000:.2f} mV,"
                  f" sign-off's node {tile_rows[args.macro][2] * 1000:.2f} mV")
            table.append((rail, "macro pins", args.macro, 0.0, macro_drop))
            if "top cells" in grid[rail]:
                top = grid[rail]["top cells"][1]
                print(f"irsum: {rail}: top's own worst cell {top * 1000:.2f} mV ({top / supply * 100:.2f}%)")
    except Fault as fault:
        print(f"irsum: fault: {fault}")
        return 1

    # Sums
    print()
    print(f"{'rail':4s}  {'at':15s} {'where':44s} {'partition':>10s} {'top':>10s} {'sum':>10s} {'sum %':>7s}")
    for rail, place, where, own, top in table:
        total = own + top
        print(f"{rail:4s}  {place:15s} {where[:44]:44s} {own * 1000:8.2f}mV {top * 1000:8.2f}mV "
              f"{total * 1000:8.2f}mV {total / supply * 100:6.2f}%  {'ok' if total <= limit else 'FAIL'}")
    print()
    for rail, place, where, own, top in table:
        # Sign-off reads the top's share at a node that joins the landings, so the worst landing is judged here.
        if top > supply * args.tile_budget_pct / 100:
            print(f"irsum: FAIL: {rail} at the {place}: the top's share {top / supply * 100:.2f}% is above its "
                  f"{args.tile_budget_pct}% budget")
            failed = True
        if own > supply * args.port_budget_pct / 100:
            print(f"irsum: note: {rail} at the {place}: the partition's share {own / supply * 100:.2f}% is above its "
                  f"{args.port_budget_pct}% budget")
    for rail, place, where, own, top in table:
        if own + top > limit:
            print(f"irsum: FAIL: {rail} at the {place} ({where}): {(own + top) / supply * 100:.2f}% above {args.limit_pct}%")
            failed = True
    print(f"irsum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
