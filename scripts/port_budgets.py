#!/usr/bin/env python3
"""Port budgets from a partition's constraints"""

import argparse
import csv
import re
import shlex
import sys

BUDGET_COMMANDS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_max_transition")
COLUMNS = ["mode", "ports", "direction", "reference", "min delay (ps)", "max delay (ps)", "load (fF)", "driver",
           "max transition (ps)"]


def words(text):
    """Split a Tcl command into words, keeping bracketed and braced groups whole."""
    result = []
    depth = 0
    current = ""
    for char in text.strip():
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if current:
        result.append(current)
    return result


def patterns(target, sets):
    """Port patterns of a command's target: a set's name, a get_ports call or all_outputs."""
    if target.startswith("$") and target[1:] in sets:
        return sets[target[1:]]
    match = re.fullmatch(r"\[get_ports\s+\{?([^{}\[\]]+?)\}?\]", target)
    if match:
        return shlex.split(match.group(1))
    if target == "[all_outputs]":
        return ["*outputs*"]
    return None


def read_mode(path, mode):
    sets = {}
    references = {}
    rows = {}
    failures = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = words(line)

        # Collect the named port sets and clock references
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
        if match:
            references[match.group(1)] = f"mean arrival of {match.group(2)}"
            continue
        if parts[0] == "set" and len(parts) == 3 and parts[2].startswith("[get_ports"):
            found = patterns(parts[2], sets)
            if found is None:
                failures.append(f"{path} line {number}: port set not understood: {line}")
            else:
                sets[parts[1]] = found
            continue
        if parts[0] not in BUDGET_COMMANDS:
            continue

        # Take the value and the target of a budget command
        found = patterns(parts[-1], sets)
        options = parts[1:-1]
        if found is None:
            failures.append(f"{path} line {number}: target not understood: {line}")
            continue
        command = parts[0]
        values = {}
        try:
            if command in ("set_input_delay", "set_output_delay"):
                if "-clock" in options:
                    values["reference"] = options[options.index("-clock") + 1]
                else:
                    values["reference"] = next(references[word[4:]] for word in options if word.startswith("{*}$"))
                bound = "min delay (ps)" if "-min" in options else "max delay (ps)"
                values[bound] = float(options[-1])
                values["direction"] = "in" if command == "set_input_delay" else "out"
            elif command == "set_load":
                values["load (fF)"] = float(options[-1])
                values["direction"] = "out"
            elif command == "set_driving_cell":
                values["driver"] = options[options.index("-lib_cell") + 1]
                values["direction"] = "in"
            else:
                values["max transition (ps)"] = float(options[-1])
        except (ValueError, IndexError, KeyError, StopIteration):
            failures.append(f"{path} line {number}: values not understood: {line}")
            continue
        for pattern in found:
            row = rows.setdefault(pattern, {"mode": mode, "ports": pattern})
            row.update(values)

    # Give the output limit to every output row
    limit = rows.pop("*outputs*", {}).get("max transition (ps)")
    for row in rows.values():
        if row.get("direction") == "out" and limit is not None:
            row["max transition (ps)"] = limit
    return list(rows.values()), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc", nargs="+", help="MODE=FILE")
    arguments = parser.parse_args()
    table = []
    failures = []
    for item in arguments.sdc:
        mode, path = item.split("=", 1)
        rows, problems = read_mode(path, mode)
        table += rows
        failures += problems
        print(f"budgets: {mode}: {len(rows)} port groups from {path}")
    for problem in failures:
        print(f"budgets: FAIL {problem}")
    if failures:
        return 1
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        for row in table:
            writer.writerow({column: format_value(row.get(column, "")) for column in COLUMNS})
    print(f"budgets: wrote {arguments.out}")
    return 0


def format_value(value):
    if isinstance(value, float):
        return f"{value:g}"
    return value


if __name__ == "__main__":
    sys.exit(main())
