#!/usr/bin/env python3
"""Copy of the tile's layout with one row of landings of a partition weakened"""

import argparse
import csv
import re
import sys
from pathlib import Path

WIRE = re.compile(r"(?:ROUTED|NEW)\s+M6\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
VIA = re.compile(r"^(\s*NEW\s+M6\s+0\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via6_7\S*))")


def fail(text):
    print(f"weaken_landing: FAIL: {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in", type=Path)
    parser.add_argument("--blocks", type=Path, required=True, help="blocks.csv of the grid analysis")
    parser.add_argument("--instance", default="u_port3")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Box of the partition copy, in database units
    if not args.def_in.is_file() or not args.blocks.is_file():
        fail(f"missing {args.def_in} or {args.blocks}")
    text = args.def_in.read_text().splitlines()
    units = next((int(line.split()[3]) for line in text if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"{args.def_in} gives no units")
    rows = {row["instance"]: row for row in csv.DictReader(args.blocks.open())}
    if args.instance not in rows:
        fail(f"{args.blocks} has no {args.instance}")
    x0, y0, x1, y1 = (round(float(rows[args.instance][key]) * units) for key in ("x0", "y0", "x1", "y1"))

    # The net's lowest M6 strap over the copy
    start = next((index for index, line in enumerate(text) if re.match(rf"^\s*-\s+{args.net}\b", line)
                  and any(l.startswith("SPECIALNETS") for l in text[:index])), None)
    if start is None:
        fail(f"{args.def_in} has no special net {args.net}")
    end = next(index for index in range(start + 1, len(text)) if text[index].rstrip().endswith(";"))
    heights = sorted({int(m.group(3)) for line in text[start:end + 1] for m in [WIRE.search(line)]
                      if m and m.group(5) == m.group(3) and y0 < int(m.group(3)) < y1})
    if not heights:
        fail(f"no M6 strap of {args.net} over {args.instance}")
    strap_y = heights[0]

    # Drop the M6 to M7 vias along that strap inside the copy
    removed = 0
    kept = []
    for index, line in enumerate(text):
        match = VIA.match(line) if start <= index <= end else None
        if match and x0 < int(match.group(2)) < x1 and abs(int(match.group(3)) - strap_y) < units // 5:
            removed += 1
            if line.rstrip().endswith(";"):
                kept.append("    ;")
            continue
        kept.append(line)
    if not removed:
        fail(f"no M6 to M7 via on the {args.net} strap at y = {strap_y / units:.3f} um over {args.instance}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(kept) + "\n")
    print(f"weaken_landing: removed {removed} M6 to M7 vias of {args.net} at y = {strap_y / units:.3f} um "
          f"over {args.instance}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
