#!/usr/bin/env python3
"""Run eqcheck on the placed arb_port netlist against the RTL reference, scan held off."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def strip_scan_outputs(text):
    # The scan outputs are wired by the layout alone, so the copy keeps them as inner nets.
    header = re.search(r"module\s+arb_port\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("eqcheck_arb_port: no module arb_port in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("eqcheck_arb_port: no scan_out output in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="real folder, no link, that holds in/ref.v and in/stages")
    parser.add_argument("--job", required=True)
    parser.add_argument("--threads", default="6")
    parser.add_argument("--lib", action="append", default=[])
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    netlist = Path(arguments.netlist).read_text()
    (folder / "in" / "netlist.v").write_text(strip_scan_outputs(netlist))
    print("eqcheck_arb_port: netlist copy without scan_out written", flush=True)

    libraries = "[" + ", ".join(f"'{library}'" for library in arguments.lib) + "]"
    job = Path(arguments.job).read_text().replace("@LIBRARIES@", libraries).replace("@THREADS@", arguments.threads)
    (folder / "job.yaml").write_text(job)
    print(f"eqcheck_arb_port: running in {folder}", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, f"refused or failed ({result.returncode})")
    print(f"eqcheck_arb_port: {verdict}, log in {folder / 'eqcheck.log'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
