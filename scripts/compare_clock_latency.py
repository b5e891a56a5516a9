#!/usr/bin/env python3
# Clock latency of two timing views

import argparse
import re
import sys
from pathlib import Path

KINDS = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    print(f"latency: ERROR: {message}")
    sys.exit(1)


def pin_group(text, pin, path):
    """The text of one pin group, found by counting braces."""
    match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        fail(f"{path}: no pin {pin}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    fail(f"{path}: the group of pin {pin} does not end")


def tables(text, pin, path):
    """Clock-tree path tables of a clock pin, as {(kind, edge): [values]}."""
    start, end = pin_group(text, pin, path)
    group = text[start:end]
    found = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*(?=timing|\}|$)", group, re.S):
        body = timing.group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in KINDS:
            continue
        for edge in ("cell_rise", "cell_fall"):
            values = re.search(edge + r"\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", body, re.S)
            if not values:
                fail(f"{path}: {kind.group(1)} of {pin} has no {edge} table")
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]
            found[(kind.group(1), edge)] = numbers
    for kind in KINDS:
        for edge in ("cell_rise", "cell_fall"):
            if (kind, edge) not in found:
                fail(f"{path}: no {kind} {edge} table on {pin}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a block's clock latency in two sets of timing views.")
    parser.add_argument("--old", required=True, help="folder of the released views")
    parser.add_argument("--new", required=True, help="folder of the new views")
    parser.add_argument("--design", default="arb_port")
    parser.add_argument("--views", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--bound-ps", type=float, required=True, help="largest allowed change of any table entry")
    parser.add_argument("--shift-ps", type=float, help="write a copy of the first new view with the tables shifted, and stop")
    parser.add_argument("--shifted", help="where the shifted copy goes")
    args = parser.parse_args()

    if args.shift_ps is not None:
        source = Path(args.new) / f"{args.design}_{args.views[0]}.lib"
        text = source.read_text()
        start, end = pin_group(text, args.clock, source)
        group = text[start:end]

        def shift(match):
            values = ",".join(f"{float(value) + args.shift_ps:.2f}" for value in match.group(1).split(","))
            return f'values("{values}")'

        pieces = re.split(r"(?=timing\s*\(\s*\)\s*\{)", group)
        count = 0
        for index, piece in enumerate(pieces):
            if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", piece):
                pieces[index], found = re.subn(r'values\("([^"]*)"\)', shift, piece)
                count += found
        changed = "".join(pieces)
        if not count:
            fail(f"{source}: no clock-tree table to shift")
        Path(args.shifted).parent.mkdir(parents=True, exist_ok=True)
        Path(args.shifted).write_text(text[:start] + changed + text[end:])
        print(f"latency: wrote {args.shifted}, the clock-tree tables of {source} shifted by {args.shift_ps:+.1f} ps")
        return 0

    worst = 0.0
    failed = []
    for view in args.views:
        old_path = Path(args.old) / f"{args.design}_{view}.lib"
        new_path = Path(args.new) / f"{args.design}_{view}.lib"
        for path in (old_path, new_path):
            if not path.exists():
                fail(f"missing view {path}")
        old = tables(old_path.read_text(), args.clock, old_path)
        new = tables(new_path.read_text(), args.clock, new_path)
        for key in sorted(old):
            if len(old[key]) != len(new[key]):
                fail(f"{view}: {key[0]} {key[1]} has {len(old[key])} entries in the old view, {len(new[key])} in the new")
            change = max((b - a for a, b in zip(old[key], new[key])), key=abs)
            worst = max(worst, abs(change))
            print(f"latency: {view} {key[0]:<19} {key[1]:<9} {old[key][0]:8.2f} to {new[key][0]:8.2f} ps at the first "
                  f"slew, largest change {change:+.2f} ps")
            if abs(change) > args.bound_ps:
                failed.append(f"{view} {key[0]} {key[1]} changed by {change:+.2f} ps")
    for item in failed:
        print(f"latency: FAIL: {item}, bound {args.bound_ps} ps")
    verdict = "FAIL" if failed else "PASS"
    print(f"latency: {verdict}: largest change {worst:.2f} ps over {len(args.views)} views, bound {args.bound_ps} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
