#!/usr/bin/env python3
# Splice the changed nets' wiring into the edited DEF

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"splice: ERROR: {message}")
    sys.exit(1)


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a NETS or VIAS section by unescaped name, as (first line, last line) pairs."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} does not start an entry: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"the entry of {match.group(1)} does not end")
        found[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Put the routed nets of a scratch DEF into the edited DEF.")
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", action="append", required=True, help="file of net names to take, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Path(args.edited).read_text().splitlines()
    routed = Path(args.routed).read_text().splitlines()
    names = []
    for file in args.nets:
        if Path(file).exists():
            names += [line.strip() for line in Path(file).read_text().splitlines() if line.strip()]
    names = sorted(set(names))

    # Vias that the new wiring uses and the edited DEF lacks
    via_start, via_end = section(edited, "VIAS")
    routed_vias = entries(routed, *section(routed, "VIAS"))
    edited_vias = entries(edited, via_start, via_end)
    extra_vias = [name for name in routed_vias if name not in edited_vias]

    # Take each changed net's entry from the routed DEF
    net_start, net_end = section(edited, "NETS")
    ours = entries(edited, net_start, net_end)
    theirs = entries(routed, *section(routed, "NETS"))
    replace = {}
    for name in names:
        if name not in ours or name not in theirs:
            fail(f"net {name} is missing from the {'edited' if name not in ours else 'routed'} DEF")
        first, last = theirs[name]
        text = routed[first:last + 1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(line for line in text if "ROUTED" not in line)))
        if pins > 1 and not any("+ ROUTED" in line for line in text):
            fail(f"net {name} has no wiring in the routed DEF")
        replace[ours[name][0]] = (ours[name][1], text)

    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, text = replace[index]
            out += text
            index = last + 1
            continue
        if index == via_end and extra_vias:
            for name in extra_vias:
                first, last = routed_vias[name]
                out += routed[first:last + 1]
        line = edited[index]
        if index == via_start and extra_vias:
            line = re.sub(r"\d+", str(len(edited_vias) + len(extra_vias)), line, count=1)
        out.append(line)
        index += 1
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"splice: {len(replace)} nets and {len(extra_vias)} vias taken from {args.routed} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
