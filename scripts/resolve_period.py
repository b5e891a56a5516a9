#!/usr/bin/env python3
"""Constraints with the core period written in, for the hand-off."""

import argparse
import sys

EXPRESSION = "[format %.3f [expr {$::env(CORE_PERIOD_NS) * 1000.0}]]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.source).read()
    period = f"{args.period_ns * 1000.0:.3f}"
    resolved = text.replace(EXPRESSION, period)

    # Refuse a file that still needs the flow's environment
    unresolved = [(number, line.strip()) for number, line in enumerate(resolved.splitlines(), 1)
                  if "::env(" in line and not line.lstrip().startswith("#")]
    for number, line in unresolved:
        print(f"resolve_period: {args.source} line {number} still reads the environment: {line}")
    if unresolved:
        sys.exit(1)

    with open(args.out, "w") as stream:
        stream.write(resolved)
    count = text.count(EXPRESSION)
    print(f"resolve_period: {args.out} with the core period {period} ps written in {count} places")


if __name__ == "__main__":
    main()
