#!/usr/bin/env python3
"""Static IR drop of both levels summed, at the partition's worst cell and at the macro's pins"""

import argparse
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
    parser.add_argument("--instances", default="u_port0 u_port1 u_port2 u_port3")
    parser.add_argument("--macro", default="u_lphy")
    parser.add_argument("--limit-pct", type=float, default=2.5, help="summed drop allowed, percent of the supply")
    parser.add_argument("--port-budget-pct", type=float, default=0.8)
    parser.add_argument("--tile-budget-pct", type=float, default=1.7)
    return parser.parse_args()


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
    print(f"irsum: tile results from {tile_ir.resolve()}")
    failed = False
    table = []
    port_report = Path(args.port_run) / "report.json"
    tile_report = Path(args.tile_run) / "report.json"
    if port_report.is_file() and tile_report.is_file() and port_report.stat().st_mtime > tile_report.stat().st_mtime:
        print("irsum: note: the partition's run is newer than the tile's, whose analysis took the partition's power "
              "from the run before")
    try:
        # Supply of both runs
        supply, _ = read_log(port_ir / "VDD.log")
        tile_supply, _ = read_log(tile_ir / "VDD.log")
        if abs(supply - tile_supply) > 1e-9:
            raise Fault(f"the partition was analysed at {supply} V and the tile at {tile_supply} V")
        limit = supply * args.limit_pct / 100
        print(f"irsum: supply {supply * 1000:.0f} mV, so {args.limit_pct}% is {limit * 1000:.1f} mV per rail")

        for rail in RAILS:
            _, port_log_worst = read_log(port_ir / f"{rail}.log")
            _, tile_log_worst = read_log(tile_ir / f"{rail}.log")
            port_rows = read_drops(port_ir / f"{rail}.voltage.csv", rail, supply)
            tile_rows = read_drops(tile_ir / f"{rail}.voltage.csv", rail, supply)
            print(f"irsum: {rail}: {len(port_rows)} partition rows, worst drop in the log {port_log_worst * 1000:.2f} mV; "
                  f"{len(tile_rows)} tile rows, worst in the log {tile_log_worst * 1000:.2f} mV")

            # Partition's worst cell, against the top's grid as ideal
            cell = max(port_rows, key=lambda name: port_rows[name][2])
            cell_drop = port_rows[cell][2]

            # Top's drop at each placement's supply pin
            # The tile's results hold one node for each partition's supply pin, into which the solver sinks the
            # partition's whole current, and no voltage at the single landing points. So that node stands for
            # the landing point nearest the worst cell.
            missing = [name for name in instances + [args.macro] if name not in tile_rows]
            if missing:
                raise Fault(f"{tile_ir / f'{rail}.voltage.csv'} has no row for {' '.join(missing)}")
            pin_drops = {name: tile_rows[name][2] for name in instances}
            worst_instance = max(pin_drops, key=pin_drops.get)
            macro_drop = tile_rows[args.macro][2]

            table.append((rail, "partition cell", f"{worst_instance}/{cell}", cell_drop, pin_drops[worst_instance]))
            table.append((rail, "macro pins", args.macro, 0.0, macro_drop))
            for name in instances:
                print(f"irsum: {rail}: top's drop at {name} {pin_drops[name] * 1000:.2f} mV"
                      f" ({pin_drops[name] / supply * 100:.2f}%)")
            print(f"irsum: {rail}: partition's worst cell {cell} at ({port_rows[cell][0]}, {port_rows[cell][1]}),"
                  f" {cell_drop * 1000:.2f} mV ({cell_drop / supply * 100:.3f}%, budget {args.port_budget_pct}%)")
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
        if top > supply * args.tile_budget_pct / 100:
            print(f"irsum: note: {rail} at the {place}: the top's share {top / supply * 100:.2f}% is above its "
                  f"{args.tile_budget_pct}% budget")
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
