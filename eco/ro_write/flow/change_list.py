#!/usr/bin/env python3
# Change list of the read-only write ECO

import argparse
import json
import re
import sys
from pathlib import Path


class Failed(Exception):
    pass


def nets_section(path):
    text = Path(path).read_text()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS\b", text, re.S | re.M)
    if not match:
        raise Failed(f"{path} has no NETS section")
    nets = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failed(f"{path}: unparsed net '{' '.join(words[:8])}'")
        nets[words[1].replace("\\", "")] = statement
    return nets


# Shapes of a net's wiring, by layer
# A segment starts with its layer, and a via at its end sits on the cut above that layer.
def shapes_by_layer(statement, path, name):
    layers = {}
    parts = re.split(r"\+ ROUTED|\bNEW\b", statement)
    for part in parts[1:]:
        part = re.split(r"\s\+\s", part)[0]
        words = part.split()
        if not words:
            continue
        layer = words[0]
        if not re.fullmatch(r"M\d", layer):
            raise Failed(f"{path}: net {name} has a segment on '{layer}'")
        points = [word for word in words[1:] if not re.fullmatch(r"VIA\d\d\w*", word)]
        vias = [word for word in words[1:] if re.fullmatch(r"VIA\d\d\w*", word)]
        if points:
            layers.setdefault(layer, []).append(" ".join(points))
        for via in vias:
            cut = f"V{via[3]}"
            layers.setdefault(cut, []).append(f"{via} at {' '.join(points[-4:])}")
    return {layer: sorted(shapes) for layer, shapes in layers.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's change list from its edit record and layouts.")
    parser.add_argument("--edit", required=True, help="record of the edit stage")
    parser.add_argument("--nets", required=True, help="nets that the stage routed")
    parser.add_argument("--start", required=True, help="DEF of the routed tile before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="change list, written as .txt and .json")
    args = parser.parse_args()

    spares, moved, ties = [], [], []
    for number, line in enumerate(Path(args.edit).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "spare" and len(words) >= 5:
            spares.append({"spare": words[1], "cell": words[2], "net": words[3],
                           "inputs": dict(word.split("=", 1) for word in words[4:])})
        elif words[0] == "moved" and len(words) == 5:
            moved.append({"pin": words[1], "from": words[2], "source": words[3], "net": words[4]})
        elif words[0] == "tie" and len(words) == 2:
            ties.append(words[1])
        else:
            raise Failed(f"{args.edit}:{number}: unparsed '{line}'")
    if not spares:
        raise Failed(f"{args.edit} names no spare")
    routed = Path(args.nets).read_text().split()

    start = nets_section(args.start)
    final = nets_section(args.final)
    made = sorted(name for name in routed if name not in start)
    missing = [name for name in routed if name not in final]
    if missing:
        raise Failed(f"{args.final} lacks the routed nets {missing[:5]}")

    # Layers whose shapes changed, over the routed nets
    changed = {}
    for name in routed:
        before = shapes_by_layer(start[name], args.start, name) if name in start else {}
        after = shapes_by_layer(final[name], args.final, name)
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                changed.setdefault(layer, []).append(name)
    order = sorted(changed, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    broken = sorted({f"{entry['source']} ({entry['from']})" for entry in moved} | set(ties))

    record = {"level": args.level, "spares": spares, "nets_made": made, "loads_moved": moved,
              "tie_nets": ties, "nets_routed": sorted(routed), "layers_changed": order}
    Path(args.out + ".json").write_text(json.dumps(record, indent=2) + "\n")

    lines = [f"Change list of the read-only write ECO on {args.level}", ""]
    lines.append(f"Spares used ({len(spares)}):")
    for entry in spares:
        inputs = ", ".join(f"{pin} {net}" for pin, net in entry["inputs"].items())
        lines.append(f"  {entry['spare']} ({entry['cell']}) drives {entry['net']} from {inputs}")
    lines.append(f"Nets made ({len(made)}): {' '.join(made)}")
    lines.append(f"Loads moved ({len(moved)}):")
    for entry in moved:
        lines.append(f"  {entry['pin']} from {entry['source']} ({entry['from']}) to {entry['net']}")
    lines.append(f"Tie nets released and kept again ({len(ties)}): {' '.join(ties)}")
    lines.append(f"Nets broken ({len(broken)}): {', '.join(broken)}")
    lines.append(f"Nets routed ({len(routed)}): {' '.join(sorted(routed))}")
    lines.append(f"Layers whose shapes changed: {' '.join(order)}")
    Path(args.out + ".txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"change list: {line}" for line in lines if line))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, ValueError) as error:
        print(f"change list: FAIL: {error}")
        sys.exit(1)
