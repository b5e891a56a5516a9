#!/usr/bin/env python3
# SLVT share of the cells of each level

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.28
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"vt: ERROR: {message}")
    sys.exit(1)


# Read the instances of a netlist or a DEF

def def_instances(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components but {len(found)} were read")
    return [(name.replace("\\", ""), cell) for name, cell in found]


def verilog_instances(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)
    if not modules:
        fail(f"{path} holds no module")
    defined = {name for name, _ in modules}
    used = set()
    per_module = {}
    for name, body in modules:
        found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
        found = [(instance.lstrip("\\"), cell) for cell, instance in found
                 if cell not in ("module", "input", "output", "inout", "wire", "assign", "reg")]
        per_module[name] = found
        used.update(cell for _, cell in found)
    tops = [name for name in defined if name not in used]
    if len(tops) != 1:
        fail(f"{path} holds {len(tops)} top modules")
    return per_module[tops[0]]


def instances_of(path):
    if not Path(path).exists():
        fail(f"missing {path}")
    return def_instances(path) if str(path).endswith(".def") else verilog_instances(path)


def design_name(path):
    text = Path(path).read_text(errors="replace")[:200000]
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M) if str(path).endswith(".def") else None
    if match:
        return match.group(1)
    match = re.findall(r"\bmodule\s+(\w+)", text)
    return match[-1] if match else Path(path).stem


# Count the cells

def count(instances, blocks):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    physical = 0
    macros = {}
    unknown = set()
    for name, cell in instances:
        match = CELL.search(cell)
        if match:
            if PHYSICAL.match(cell):
                physical += 1
            else:
                counts[FLAVOURS[match.group(1)]] += 1
        elif cell in blocks or cell.startswith("fakeregfile") or cell == "lphy_quad":
            macros[cell] = macros.get(cell, 0) + 1
        else:
            unknown.add(cell)
    if unknown:
        fail(f"cells of no known kind: {', '.join(sorted(unknown)[:5])}")
    return counts, physical, macros


def share(counts):
    total = sum(counts.values())
    return counts["SLVT"] / total if total else 0.0


def row(level, counts, note=""):
    total = sum(counts.values())
    fraction = share(counts)
    verdict = "over" if fraction > LIMIT else "within"
    return (f"{level:<26} {total:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} "
            f"{100 * fraction:>7.1f}%  {verdict:<7}{note}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the tile.")
    parser.add_argument("--top", required=True, help="netlist or DEF of the level to judge")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="netlist or DEF of a hardened block that the level instantiates")
    args = parser.parse_args()

    # Count every block on its own
    blocks = {}
    lines = [f"{'level':<26} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>8}  limit {100 * LIMIT:.0f}%"]
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"--block wants NAME=FILE, not {entry}")
        counts, physical, _ = count(instances_of(path), set())
        if not sum(counts.values()):
            fail(f"{path} holds no logic cells")
        blocks[name] = counts
        lines.append(row(f"{name}", counts, f"  {path}, {physical} tap and filler cells left out"))

    # Count the level's own cells, then add a copy of each block for each instance
    counts, physical, macros = count(instances_of(args.top), set(blocks))
    if not sum(counts.values()):
        fail(f"{args.top} holds no logic cells")
    top_name = design_name(args.top)
    own = f"{top_name} own cells" if blocks else top_name
    lines.append(row(own, counts, f"  {args.top}, {physical} tap and filler cells left out"))
    over = [level for level, level_counts in [(own, counts)] + list(blocks.items()) if share(level_counts) > LIMIT]
    instanced = {cell: number for cell, number in macros.items() if cell in blocks}
    missing = [cell for cell in macros if not cell.startswith("fakeregfile") and cell != "lphy_quad" and cell not in blocks]
    if missing:
        fail(f"{args.top} instantiates {', '.join(missing)} with no --block to count it")
    if blocks:
        whole = dict(counts)
        for cell, number in instanced.items():
            for flavour in whole:
                whole[flavour] += number * blocks[cell][flavour]
        parts = " + ".join(f"{number} x {cell}" for cell, number in instanced.items())
        lines.append(row(f"{top_name} whole", whole, f"  own cells + {parts}"))
        if share(whole) > LIMIT:
            over.append(f"{top_name} whole")
    print("\n".join(lines))
    if over:
        print(f"vt: FAIL: SLVT share above {100 * LIMIT:.0f}% in {', '.join(over)}")
        return 1
    print(f"vt: PASS: every level within {100 * LIMIT:.0f}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
