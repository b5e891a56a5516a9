#!/usr/bin/env python3
"""Sort the worst paths of a timing report by cause."""

import argparse
import re
import sys



def paths(text):
    """Yield the lines of each full path in a report_checks report."""
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    for block in blocks:
        yield "Startpoint: " + block


def summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
    if not slack:
        raise ValueError(f"no slack in the path from {start} to {end}")
    cells = {"R": 0, "L": 0, "SL": 0}
    cell_delay = wire_delay = block_delay = 0.0
    hold_buffers = 0
    arrival = block.split("data arrival time")[0]
    for line in arrival.splitlines():
        match = re.match(r"^\s+(?:\d+\s+[0-9.]+\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            continue
        delay, pin, master = float(match.group(2)), match.group(4), match.group(5)
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if master in ("arb_port", "lphy_quad"):
            block_delay += delay
        elif re.search(r"/(Y|QN|Q|CON|SN)$", pin):
            cell_delay += delay
            if vt:
                cells[vt.group(1)] += 1
            if pin.startswith("hold"):
                hold_buffers += 1
        else:
            wire_delay += delay
    names = start + " " + end + " " + arrival
    if "u_lphy" in start or "u_lphy/" in end:
        cause = "macro pins"
    elif "data_gate" in end:
        cause = "clock gate lead"
    elif "rst" in start or start == "core_rst_n":
        cause = "reset masks"
    elif re.fullmatch(r"u_port\d", end):
        cause = "partition input"
    elif "fakeregfile" in names or "u_macro" in names:
        cause = "register files"
    elif wire_delay > 0.3 * (cell_delay + wire_delay):
        cause = "wire"
    else:
        cause = "VT"
    return {"start": start, "end": end, "slack": float(slack.group(1)), "cells": cells,
            "cell_ps": cell_delay, "wire_ps": wire_delay, "block_ps": block_delay, "hold_buffers": hold_buffers, "cause": cause}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    text = open(args.report).read()
    rows = [summary(block) for block in paths(text)]
    if not rows:
        print(f"causes: FAIL no path in {args.report}")
        return 1
    rows = sorted(rows, key=lambda row: row["slack"])[: args.count]
    print(f"{'slack':>7}  {'cause':<15} {'RVT':>3} {'LVT':>3} {'SLVT':>4} {'hold':>4} {'cells':>6} {'wires':>6} {'block':>6}  path")
    for row in rows:
        print(f"{row['slack']:7.1f}  {row['cause']:<15} {row['cells']['R']:3d} {row['cells']['L']:3d} "
              f"{row['cells']['SL']:4d} {row['hold_buffers']:4d} {row['cell_ps']:6.1f} {row['wire_ps']:6.1f} {row['block_ps']:6.1f}  "
              f"{row['start']} to {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
