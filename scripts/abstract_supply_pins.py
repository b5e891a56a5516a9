#!/usr/bin/env python3
"""Supply pins of an abstract cut down to the feed points of the level's drop analysis"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")
LAYER_LINE = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def say(text):
    print(f"supply_pins: {text}", flush=True)


def fail(text):
    print(f"supply_pins: FAIL: {text}", flush=True)
    sys.exit(1)


def read_sources(path, layer):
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
            if len(entry) != 3 or entry[0] != layer:
                fail(f"{path}: source {entry} of {net} is not on {layer}")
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


def strap_rects(lines, first, last, layer_name):
    """Rectangles of one pin on the feed layer, in um."""
    rects = []
    layer = None
    for line in lines[first:last]:
        match = LAYER_LINE.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and layer == layer_name:
            rects.append(tuple(float(value) for value in match.groups()))
    return rects


def runs(points, join):
    """Feed points in runs along each strap, [(x, first y, last y)]; points closer than join run together."""
    by_strap = {}
    for x, y in points:
        by_strap.setdefault(x, []).append(y)
    result = []
    for x, heights in sorted(by_strap.items()):
        heights.sort()
        first = last = heights[0]
        for y in heights[1:]:
            if join and y - last <= join + 1e-6:
                last = y
                continue
            result.append((x, first, last))
            first = last = y
        result.append((x, first, last))
    return result


def pin_shapes(points, straps, height, join, net, layer):
    """One shape across the strap under each run of feed points, reaching height / 2 beyond its ends."""
    shapes = []
    for x, first, last in runs(points, join):
        y0, y1 = first - height / 2, last + height / 2
        under = [rect for rect in straps if rect[0] <= x <= rect[2] and rect[1] <= first and last <= rect[3]]
        if len(under) != 1:
            fail(f"the {net} feed points at x = {x:.3f} um from y = {first:.3f} to {last:.3f} um lie on "
                 f"{len(under)} {layer} straps of the pin, not one")
        x0, strap_y0, x1, strap_y1 = under[0]
        shapes.append((x0, max(y0, strap_y0), x1, min(y1, strap_y1)))
    return shapes


def pin_text(net, shapes, indent, layer):
    text = [f"{indent}PIN {net}", f"{indent}  DIRECTION INOUT ;", f"{indent}  USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
            f"{indent}  PORT", f"{indent}    LAYER {layer} ;"]
    text += [f"{indent}      RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in shapes]
    text += [f"{indent}  END", f"{indent}END {net}"]
    return text


def pin_blocks(lines):
    """Spans of every pin of the macro, [(name, first, last)], last being the END line."""
    blocks = []
    index = 0
    while index < len(lines):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", lines[index])
        if match:
            name = match.group(1)
            for end in range(index + 1, len(lines)):
                if lines[end].strip() == f"END {name}":
                    blocks.append((name, index, end))
                    index = end
                    break
            else:
                fail(f"pin {name} has no END line")
        index += 1
    return blocks


def order_like(lines, reference):
    """The pins of lines in the order of the reference abstract, which must have the same pins."""
    if not reference.is_file():
        fail(f"no reference abstract {reference}")
    wanted = [name for name, _, _ in pin_blocks(reference.read_text().splitlines())]
    blocks = pin_blocks(lines)
    have = [name for name, _, _ in blocks]
    if sorted(wanted) != sorted(have):
        extra = sorted(set(have) - set(wanted))[:3]
        missing = sorted(set(wanted) - set(have))[:3]
        fail(f"the pins differ from {reference}: extra {extra}, missing {missing}")
    text = {name: lines[first:last + 1] for name, first, last in blocks}
    head = lines[:blocks[0][1]]
    tail = lines[blocks[-1][2] + 1:]
    between = [line for (_, _, last), (_, first, _) in zip(blocks, blocks[1:]) for line in lines[last + 1:first]]
    if any(line.strip() for line in between):
        fail("the abstract holds other statements between its pins")
    say(f"pins written in the order of {reference}")
    return head + [line for name in wanted for line in text[name]] + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract with the supply straps as pins")
    parser.add_argument("--sources", type=Path, required=True, help="feed points of the partition's drop analysis")
    parser.add_argument("--layer", default="M5", help="layer of the feed points and straps")
    parser.add_argument("--height", type=float, default=0.288, help="length of a shape beyond its points, um")
    parser.add_argument("--join", type=float, default=0.0, help="join points on one strap this close, um")
    parser.add_argument("--order-of", type=Path, help="abstract whose pin order the output takes")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.lef.is_file():
        fail(f"no abstract {args.lef}")
    lines = args.lef.read_text().splitlines()
    points = read_sources(args.sources, args.layer)
    spans = split_pins(lines)

    # Shapes of each net, checked against the straps they replace
    replaced = {}
    for net in NETS:
        first, last = spans[net]
        straps = strap_rects(lines, first, last, args.layer)
        if not straps:
            fail(f"pin {net} has no {args.layer} straps")
        replaced[net] = pin_shapes(points[net], straps, args.height, args.join, net, args.layer)
        say(f"{net}: {len(replaced[net])} shapes for {len(points[net])} feed points on "
            f"{len({s[0] for s in replaced[net]})} of the {len(straps)} {args.layer} straps")

    # Write the pins in place of the old ones
    indent = re.match(r"^(\s*)", lines[spans["VDD"][0]]).group(1)
    out = []
    index = 0
    for net, (first, last) in sorted(spans.items(), key=lambda item: item[1][0]):
        out += lines[index:first]
        out += pin_text(net, replaced[net], indent, args.layer)
        index = last + 1
    out += lines[index:]
    if args.order_of:
        out = order_like(out, args.order_of)
    args.out.write_text("\n".join(out) + "\n")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
