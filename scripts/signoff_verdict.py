#!/usr/bin/env python3
"""Read the verdict of a sign-off run from its log"""

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL) (\S+?)(?: \(not signed off\))?:")
ERROR = re.compile(r"^SIGNOFF ERROR:")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="everything that the run printed")
    parser.add_argument("level", help="name of the level that the run must judge")
    return parser.parse_args()


# The verdict is the run's last line, so a line that follows it means the run did not end there.
def read_verdict(log, level):
    if not log.is_file():
        return "no log", f"no log at {log}"
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        return "no verdict", f"{log} is empty"
    last = lines[-1]
    if ERROR.match(last):
        return "SIGNOFF ERROR", f"{level} is SIGNOFF ERROR in {log}"
    match = VERDICT.match(last)
    if not match:
        if any(VERDICT.match(line) or ERROR.match(line) for line in lines):
            return "no verdict", f"{log} goes on after its verdict line"
        return "no verdict", f"{log} ends without a verdict line"
    verdict, name = match.groups()
    if name != level:
        return f"SIGNOFF {verdict} of {name}", f"the verdict in {log} names {name} and not {level}"
    if verdict != "PASS":
        return f"SIGNOFF {verdict}", f"{level} is SIGNOFF {verdict} in {log}"
    return "SIGNOFF PASS", None


def main():
    args = parse_args()
    verdict, fault = read_verdict(args.log, args.level)
    print(f"{args.level} {verdict}")
    if fault:
        print(f"signoff: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
