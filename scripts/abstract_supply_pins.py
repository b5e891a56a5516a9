#!/usr/bin/env python3
"""Supply pins of the partition's abstract at the landings of the top's grid"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
LAYER = "M5"
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")
LAYER_LINE = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def say(text):
    print(f"supply_pins: {text}", flush=True)


def fail(text):
    print(f"supply_pins: FAIL: {text}", flush=True)
    sys.exit(1)


def read_sources(path):
    """Feed points of the partition's own analysis, {net: [(x, y)]} in um."""
    if not path.is_file():
        fail(f"no sources file {path}")
    try:
        data = tomllib.loads(path.read_text())
        sources = data["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path} gives no [power] sources ({error})")
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            fail(f"{path} has no sources of {net}")
        for entry in entries:
            if len(entry) != 3 or entry[0] != LAYER:
                fail(f"{path}: source {entry} of {net} is not on {LAYER}")
        points[net] = [(float(x), float(y)) for _, x, y in entries]
    return points


def split_pins(lines):
    """Line spans of the VDD and VSS pins, {net: (first, last)}, last being the END line."""
    spans = {}
    for index, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match and match.group(1) in NETS:
            net = match.group(1)
            for end in range(index + 1, len(lines)):
                if re.match(rf"^\s*END\s+{net}\s*$", lines[end]):
                    spans[net] = (index, end)
                    break
            else:
                fail(f"pin {net} has no END line")
    for net in NETS:
        if net not in spans:
            fail(f"the abstract has no pin {net}")
    return spans


def strap_rects(lines, first, last):
    """M5 rectangles of one pin, in um."""
    rects = []
    layer = None
    for line in lines[first:last]:
        match = LAYER_LINE.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and layer == LAYER:
            rects.append(tuple(float(value) for value in match.groups()))
    return rects


def pin_shapes(points, straps, height, net):
    """One short M5 shape across the strap under each feed point."""
    shapes = []
    for x, y in points:
        under = [rect for rect in straps if rect[0] <= x <= rect[2] and rect[1] <= y - height / 2 and y + height / 2 <= rect[3]]
        if len(under) != 1:
            fail(f"the {net} feed point ({x:.3f}, {y:.3f}) lies on {len(under)} {LAYER} straps of the pin, not one")
        x0, _, x1, _ = under[0]
        shapes.append((x0, y - height / 2, x1, y + height / 2))
    return shapes


def pin_text(net, shapes, indent):
    text = [f"{indent}PIN {net}", f"{indent}  DIRECTION INOUT ;", f"{indent}  USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
            f"{indent}  PORT", f"{indent}    LAYER {LAYER} ;"]
    text += [f"{indent}      RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in shapes]
    text += [f"{indent}  END", f"{indent}END {net}"]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract with the supply straps as pins")
    parser.add_argument("--sources", type=Path, required=True, help="feed points of the partition's drop analysis")
    parser.add_argument("--height", type=float, default=0.288, help="length of each shape along the strap, um")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.lef.is_file():
        fail(f"no abstract {args.lef}")
    lines = args.lef.read_text().splitlines()
    points = read_sources(args.sources)
    spans = split_pins(lines)

    # Shapes of each net, checked against the straps they replace
    replaced = {}
    for net in NETS:
        first, last = spans[net]
        straps = strap_rects(lines, first, last)
        if not straps:
            fail(f"pin {net} has no {LAYER} straps")
        replaced[net] = pin_shapes(points[net], straps, args.height, net)
        say(f"{net}: {len(replaced[net])} shapes of {args.height:.3f} um on {len({s[0] for s in replaced[net]})} "
            f"of the {len(straps)} {LAYER} straps")

    # Write the pins in place of the old ones
    indent = re.match(r"^(\s*)", lines[spans["VDD"][0]]).group(1)
    out = []
    index = 0
    for net, (first, last) in sorted(spans.items(), key=lambda item: item[1][0]):
        out += lines[index:first]
        out += pin_text(net, replaced[net], indent)
        index = last + 1
    out += lines[index:]
    args.out.write_text("\n".join(out) + "\n")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
