# Rate run summary

import argparse
import csv
import os
import re
import sys

VERDICT = re.compile(r"^RATE (PASS|MISS) lookahead (\d+) chan (\d+) seed (\d+) bytes_per_kcycle (\d+) "
                     r"late_starts (\d+) missed_boundaries (\d+) held_min (\d+)$")
ERROR = re.compile(r"^RATE ERROR (\w+): ")
EXIT_STATUS = {"PASS": 0, "MISS": 3, "ERROR": 1}
FULL_RATE = 32000


def read_run(runs, lookahead, seed):
    """Return the run's row and, for an error, the reason."""
    row = {"lookahead": lookahead, "chan": seed % 3, "seed": seed, "verdict": "ERROR",
           "bytes_per_kcycle": "", "late_starts": "", "missed_boundaries": "", "held_min": ""}
    log = os.path.join(runs, f"la{lookahead}_seed{seed}.log")
    status_file = os.path.join(runs, f"la{lookahead}_seed{seed}.rc")
    if not os.path.exists(log) or not os.path.exists(status_file):
        return row, f"no log or exit status at {log}"

    with open(status_file) as handle:
        status_text = handle.read().strip()
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    last = lines[-1] if lines else ""
    if not status_text.isdigit():
        return row, f"unreadable exit status '{status_text}' in {status_file}"
    status = int(status_text)

    # Take the verdict from the last line only
    match = VERDICT.match(last)
    if match:
        verdict, run_lookahead, run_chan, run_seed = match.group(1), *map(int, match.group(2, 3, 4))
        if (run_lookahead, run_chan, run_seed) != (lookahead, seed % 3, seed):
            return row, f"{log} reports lookahead {run_lookahead} chan {run_chan} seed {run_seed}"
        if status != EXIT_STATUS[verdict]:
            return row, f"{log} says {verdict} but the run exited with {status}"
        rate, late, missed, held = map(int, match.group(5, 6, 7, 8))
        if (verdict == "PASS") != (rate == FULL_RATE):
            return row, f"{log} says {verdict} at {rate} bytes per kcycle"
        row.update(verdict=verdict, bytes_per_kcycle=rate, late_starts=late, missed_boundaries=missed,
                   held_min=held)
        return row, None
    if ERROR.match(last):
        if status != EXIT_STATUS["ERROR"]:
            return row, f"{log} ends in an error but the run exited with {status}"
        return row, last
    return row, f"{log} ends without a verdict (exit status {status}): {last[:120]}"


def describe(rows):
    valid = [row for row in rows if row["verdict"] != "ERROR"]
    misses = sum(1 for row in valid if row["verdict"] == "MISS")
    errors = len(rows) - len(valid)
    text = f"{len(rows)} runs"
    if valid:
        rates = [row["bytes_per_kcycle"] for row in valid]
        missed = [row["missed_boundaries"] for row in valid]
        held = [row["held_min"] for row in valid]
        text += (f", {min(rates)} to {max(rates)} bytes per kcycle, {misses} miss, "
                 f"{sum(1 for count in missed if count)} with a missed boundary (up to {max(missed)}), "
                 f"fewest held {min(held)}")
    if errors:
        text += f", {errors} error"
    return text


def main():
    parser = argparse.ArgumentParser(description="Collect the verdicts of the rate runs.")
    parser.add_argument("--runs", required=True, help="folder of the run logs and exit statuses")
    parser.add_argument("--lookaheads", required=True, nargs="+", type=int)
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--csv", required=True, help="summary to write")
    parser.add_argument("--all-miss", type=int, action="append", default=[],
                        help="a LOOKAHEAD at which every run must miss, for a failing input")
    parser.add_argument("--all-pass", action="store_true",
                        help="every run must carry the full rate")
    arguments = parser.parse_args()

    rows = []
    problems = []
    for lookahead in arguments.lookaheads:
        for seed in arguments.seeds:
            row, problem = read_run(arguments.runs, lookahead, seed)
            rows.append(row)
            if problem:
                problems.append(f"lookahead {lookahead} seed {seed}: {problem}")

    # Write the table
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["lookahead", "chan", "seed", "verdict", "bytes_per_kcycle",
                                                    "late_starts", "missed_boundaries", "held_min"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"rate: {len(rows)} runs in {arguments.csv}")

    # Print the figures by LOOKAHEAD and channel
    for lookahead in arguments.lookaheads:
        rows_here = [row for row in rows if row["lookahead"] == lookahead]
        print(f"rate: LOOKAHEAD {lookahead}: {describe(rows_here)}")
        for chan in range(3):
            rows_chan = [row for row in rows_here if row["chan"] == chan]
            if rows_chan:
                print(f"rate:   chan {chan}: {describe(rows_chan)}")

    failed = False
    if problems:
        for problem in problems[:10]:
            print(f"rate: ERROR {problem}")
        if len(problems) > 10:
            print(f"rate: {len(problems) - 10} more not listed")
        print(f"rate: {len(problems)} of {len(rows)} runs did not give a valid verdict")
        failed = True

    # Check that every run misses at the LOOKAHEADs named, for a failing input
    for lookahead in arguments.all_miss:
        reached = [row for row in rows if row["lookahead"] == lookahead and row["verdict"] == "PASS"]
        if reached:
            print(f"rate: seed {reached[0]['seed']} reaches {FULL_RATE} at LOOKAHEAD {lookahead}, where every run "
                  f"must miss")
            failed = True
        elif all(row["verdict"] == "MISS" for row in rows if row["lookahead"] == lookahead):
            print(f"rate: every run at LOOKAHEAD {lookahead} misses {FULL_RATE}")
        else:
            print(f"rate: the runs at LOOKAHEAD {lookahead} cannot show a miss")
            failed = True

    # Check that every run carries the full rate
    if arguments.all_pass:
        short = [row for row in rows if row["verdict"] != "PASS"]
        if short:
            first = short[0]
            print(f"rate: {len(short)} of {len(rows)} runs do not carry {FULL_RATE}, the first at LOOKAHEAD "
                  f"{first['lookahead']} seed {first['seed']} ({first['verdict']}"
                  + (f", {first['bytes_per_kcycle']} bytes per kcycle)" if first["bytes_per_kcycle"] != "" else ")"))
            failed = True
        else:
            print(f"rate: every one of {len(rows)} runs carries {FULL_RATE}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
