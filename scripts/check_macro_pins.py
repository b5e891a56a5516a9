#!/usr/bin/env python3
# Setup and hold at the logical-PHY macro's pins

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Data sheet figures, all referred to the macro's clock pins
SETUP = 110.0
HOLD = 25.0
OUTPUT_VALID = 230.0
INSERTION = 160.0
# The data sheet gives no earliest change, so at FF an output on clk may change at its pin.
# The lane_clk outputs keep the latest figure, as the macro's views do.
OUTPUT_EARLIEST = {"ss": OUTPUT_VALID, "ff": 0.0}
LANE_PINS = ("link_up", "lane_data")
LEFT_OUT = {
    "clk": "clock pin",
    "lane_clk": "clock pin",
    "lane_rst_n": "asynchronous reset with no figure in the data sheet, bounded by a maximum delay in the constraints",
}
# A group may have no path of one kind when the constraints take it off on purpose
UNTIMED = {
    ("link_up", "min"): "the synchronizer's first stage takes link_up asynchronously, and the constraints false-path its hold",
}
CORNERS = ("ss", "ff")


def fail(message):
    print(f"macro pins: ERROR: {message}")
    sys.exit(1)


# Write the STA session

def session_script(args, out):
    platform = Path(args.platform)
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [Path(args.macro_views) / "lphy_quad.lef", Path(args.block_views) / "arb_port.lef"]
    lines = ["# Macro pin timing, written by scripts/check_macro_pins.py", ""]
    lines.append("# Read the technology, the cells and the abstracts")
    lines += [f"read_lef {lef}" for lef in lefs]
    lines += ["", "# Read the timing views of both corners", "define_corners ss ff"]
    dates = {"SEQ": "220123", "INVBUF": "220122", "AO": "211120", "OA": "211120", "SIMPLE": "211120"}
    for corner in CORNERS:
        for vt in ("RVT", "LVT", "SLVT"):
            for group, date in dates.items():
                matches = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{date}.lib*"))
                if not matches:
                    fail(f"no {group} {vt} library for corner {corner}")
                lines.append(f"read_liberty -corner {corner} {matches[0]}")
        lines.append(f"read_liberty -corner {corner} {Path(args.macro_views) / f'lphy_quad_{corner}.lib'}")
        lines.append(f"read_liberty -corner {corner} {Path(args.block_views) / f'arb_port_{corner}.lib'}")
    lines += ["", "# Read the layout and its constraints", f"read_def {Path(args.def_file).resolve()}",
              f"read_sdc {Path(args.sdc).resolve()}", f"source {platform / 'setRC.tcl'}", "set_wire_rc -clock -layer M5"]
    if args.clocks == "propagated":
        lines.append("set_propagated_clock [all_clocks]")
    if args.spef:
        for corner in CORNERS:
            lines.append(f"read_spef -corner {corner} {Path(args.spef).resolve()}")
    else:
        lines.append("estimate_parasitics -placement")
    lines += [
        "",
        f"set out {out.resolve()}",
        "",
        "# Write the clock periods",
        "set file [open $out/clocks.txt w]",
        "foreach clock [all_clocks] {",
        "  puts $file \"[get_name $clock] [get_property $clock period]\"",
        "}",
        "close $file",
        "",
        "# Find the macro and group its signal pins by name",
        "set macros [get_cells -filter \"ref_name == lphy_quad\" *]",
        "if {[llength $macros] != 1} { error \"found [llength $macros] lphy_quad instances\" }",
        "set macro [get_full_name [lindex $macros 0]]",
        "set groups [dict create]",
        "foreach pin [get_pins -of_objects [lindex $macros 0]] {",
        "  set name [get_property $pin lib_pin_name]",
        "  regsub {\\[\\d+\\]$} $name {} group",
        "  dict lappend groups $group $pin",
        "}",
        "set file [open $out/groups.txt w]",
        "puts $file \"macro $macro\"",
        "dict for {group pins} $groups {",
        "  set direction [get_property [lindex $pins 0] direction]",
        "  set timed_max 0",
        "  set timed_min 0",
        "  foreach pin $pins {",
        "    if {[get_property $pin slack_max] < 1e20} { incr timed_max }",
        "    if {[get_property $pin slack_min] < 1e20} { incr timed_min }",
        "  }",
        "  puts $file \"group $group $direction [llength $pins] $timed_max $timed_min\"",
        "}",
        "close $file",
        "",
        "# Report the worst paths of each group at both corners",
        "dict for {group pins} $groups {",
    ]
    skipped = " ".join(sorted(LEFT_OUT))
    lines += [
        f"  if {{$group in {{{skipped}}}}} continue",
        "  set direction [get_property [lindex $pins 0] direction]",
        "  set select [expr {$direction eq \"input\" ? \"-to\" : \"-through\"}]",
        "  foreach corner {ss ff} {",
        "    foreach delay {max min} {",
        "      report_checks -corner $corner -path_delay $delay $select $pins -group_path_count 5 -endpoint_path_count 1 \\",
        "        -format json > $out/path_${group}_${corner}_${delay}.json",
        "    }",
        "  }",
        "}",
        "puts \"macro pins: session done\"",
        "",
    ]
    return "\n".join(lines)


def clock_uncertainty(sdc):
    text = Path(sdc).read_text()
    values = {}
    for kind in ("setup", "hold"):
        match = re.search(r"^\s*set_clock_uncertainty\s+-" + kind + r"\s+([\d.]+)", text, re.M)
        if not match:
            fail(f"{sdc} sets no {kind} uncertainty")
        values[kind] = float(match.group(1))
    return values


# Work out the slack by the data sheet

def picoseconds(seconds):
    return seconds * 1e12


def input_slack(path, delay, periods, uncertainty, propagated):
    """Slack of a path that ends at an input pin, with the pin's figures and its clock counted once."""
    arrival = picoseconds(path["data_arrival_time"])
    crpr = picoseconds(path.get("crpr", 0.0))
    edge = periods[path["target_clock"]] if delay == "max" else 0.0
    if propagated:
        capture = edge + picoseconds(path["target_clock_path"][-1]["arrival"])
    else:
        capture = edge - INSERTION
    if delay == "max":
        return capture - uncertainty["setup"] + crpr - SETUP - arrival
    # The timer gives the reconvergence credit with the sign that it adds to the required time, negative for hold.
    return arrival - (capture + uncertainty["hold"] + crpr + HOLD)


def output_change(delay, clock_pin, corner):
    """When an output changes after its clock pin: the latest for setup, the earliest for hold."""
    if delay == "max" or clock_pin != "clk":
        return OUTPUT_VALID
    return OUTPUT_EARLIEST[corner]


def output_slack(path, delay, clock_pin, propagated, corner):
    """Slack of a path that leaves an output pin, changing when output_change says."""
    # The constraints bound the crossings with set_max_delay -ignore_clock_latency, so such a path starts at the edge.
    crossing = path["type"] == "path_delay"
    if propagated and not crossing:
        launch = picoseconds(path["source_clock_path"][-1]["arrival"])
    else:
        launch = -INSERTION if clock_pin == "clk" and not crossing else 0.0
    timer_pin = picoseconds(path["source_path"][0]["arrival"])
    arrival = picoseconds(path["data_arrival_time"]) - timer_pin + launch + output_change(delay, clock_pin, corner)
    required = picoseconds(path["required_time"])
    return required - arrival if delay == "max" else arrival - required


# Damage the layout for the failure test

def move_driver(source, pin, target):
    """Copy a DEF with the cell that drives a macro pin moved to the die's far corner."""
    text = Path(source).read_text()
    match = re.search(r"^\s*- \S+ ([^;]*?\( \S+ " + re.escape(pin) + r" \)[^;]*);", text, re.M)
    if not match:
        fail(f"no net of {source} reaches a macro pin {pin}")
    members = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
    drivers = [name for name, member_pin in members if member_pin in ("Y", "QN", "Q") and name != "PIN"]
    if len(drivers) != 1:
        fail(f"the net of {pin} has {len(drivers)} drivers")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    component = re.compile(r"^(\s*- " + re.escape(drivers[0]) + r" \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \).*)$", re.M)
    placed = component.search(text)
    if not die or not placed:
        fail(f"cannot find the die or the placement of {drivers[0]}")
    corner = (int(die.group(1)) + 2000, int(die.group(4)) - 4480)
    text = component.sub(lambda found: f"{found.group(1)}{corner[0]} {corner[1]}{found.group(4)}", text, count=1)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"macro pins: wrote {target} with {drivers[0]}, the driver of {pin}, moved from "
          f"({placed.group(2)}, {placed.group(3)}) to ({corner[0]}, {corner[1]})")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold at the macro's pins against its data sheet.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the tile")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/arb_tile.func.sdc"))
    parser.add_argument("--spef", help="parasitics of a routed tile; without it they are estimated from placement")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--macro-views", default=str(ROOT / "views/lphy_quad"))
    parser.add_argument("--block-views", default=str(ROOT / "build/arb_port/views"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--move-driver", metavar="PIN", help="write a copy of the DEF with the driver of this macro pin "
                        "moved far away, and stop")
    parser.add_argument("--moved", help="where that copy goes")
    args = parser.parse_args()

    if args.move_driver:
        if not args.moved:
            fail("--move-driver needs --moved")
        move_driver(args.def_file, args.move_driver, args.moved)
        return 0

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for required in [args.def_file, args.sdc] + ([args.spef] if args.spef else []):
        if not Path(required).exists():
            fail(f"missing {required}")
    for corner in CORNERS:
        for view in (Path(args.macro_views) / f"lphy_quad_{corner}.lib", Path(args.block_views) / f"arb_port_{corner}.lib"):
            if not view.exists():
                fail(f"missing {view}")
    for stale in list(out.glob("path_*.json")) + [out / "groups.txt", out / "clocks.txt"]:
        stale.unlink(missing_ok=True)

    # Run the session
    script = out / "macro_pins.tcl"
    script.write_text(session_script(args, out))
    log = out / "macro_pins.log"
    print(f"macro pins: timing {args.def_file} with {args.clocks} clocks, log in {log}")
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the STA session ran past {args.timeout} s")
    text = log.read_text(errors="replace")
    if status != 0 or "macro pins: session done" not in text:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the STA session failed (exit {status})")

    # Read what the session wrote
    periods = {}
    for line in (out / "clocks.txt").read_text().splitlines():
        name, period = line.split()
        periods[name] = float(period)
    uncertainty = clock_uncertainty(args.sdc)
    groups = []
    macro = None
    for line in (out / "groups.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "macro":
            macro = fields[1]
        else:
            groups.append((fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])))
    if macro is None or not groups:
        fail("the session found no macro pins")

    # Work out each group's worst slack by the data sheet, beside the timer's own
    propagated = args.clocks == "propagated"
    rows = []
    problems = []
    for group, direction, pins, timed_max, timed_min in groups:
        if group in LEFT_OUT:
            continue
        clock_pin = "lane_clk" if group in LANE_PINS else "clk"
        row = {"group": group, "direction": direction, "pins": pins, "clock": clock_pin}
        for delay, timed in (("max", timed_max), ("min", timed_min)):
            if timed < pins and (group, delay) not in UNTIMED:
                problems.append(f"{group}: {pins - timed} of {pins} pins have no {'setup' if delay == 'max' else 'hold'} path")
            for corner in CORNERS:
                report = out / f"path_{group}_{corner}_{delay}.json"
                if not report.exists():
                    fail(f"the session wrote no {report.name}")
                try:
                    paths = json.loads(report.read_text())["checks"]
                except (json.JSONDecodeError, KeyError) as error:
                    fail(f"cannot read {report}: {error}")
                key = f"{corner}_{delay}"
                if not paths:
                    if (group, delay) in UNTIMED:
                        row[key] = None
                        continue
                    problems.append(f"{group}: no {'setup' if delay == 'max' else 'hold'} path at {corner.upper()}")
                    row[key] = None
                    continue
                if direction == "input":
                    ours = [input_slack(path, delay, periods, uncertainty, propagated) for path in paths]
                else:
                    ours = [output_slack(path, delay, clock_pin, propagated, corner) for path in paths]
                timer = min(picoseconds(path["slack"]) for path in paths)
                row[key] = (min(ours), timer)
                # The timer writes its paths with four digits, so a picosecond or two is rounding.
                if direction == "input" and abs(min(ours) - timer) > 2.0 + 0.001 * abs(timer):
                    problems.append(f"{group}: the timer's {corner.upper()} {'setup' if delay == 'max' else 'hold'} slack "
                                    f"{timer:.1f} ps differs from the data sheet's {min(ours):.1f} ps at the clock pin")
        rows.append(row)

    # Report
    lines = [f"Macro {macro} (lphy_quad) in {args.def_file}, {args.clocks} clocks", ""]
    if propagated:
        clock_note = "clock pins at their propagated arrival, which holds the insertion that the tree gave clk"
    else:
        clock_note = f"clk pin {INSERTION:.0f} ps ahead of the ideal edge, lane_clk pin at the edge"
    lines.append(f"Figures: setup {SETUP:.0f} ps, hold {HOLD:.0f} ps, outputs valid {OUTPUT_VALID:.0f} ps "
                 f"after the pin; {clock_note}")
    lines.append("Earliest output change after clk: " + ", ".join(f"{OUTPUT_EARLIEST[corner]:.0f} ps at {corner.upper()}"
                                                              for corner in CORNERS) + f"; lane_clk outputs {OUTPUT_VALID:.0f} ps")
    lines.append(f"Uncertainty {uncertainty['setup']:.0f} ps setup and {uncertainty['hold']:.0f} ps hold, from {args.sdc}")
    lines.append("Timer: the slack of the same paths with the macro's Liberty and the constraints' derates")
    lines.append("")
    header = f"{'group':<15} {'dir':<6} {'pins':>5} {'clock':<8}"
    for corner in CORNERS:
        header += f" {corner.upper() + ' setup':>14} {corner.upper() + ' hold':>14}"
    lines.append(header + "   (data sheet / timer, ps)")
    worst = None
    for row in rows:
        text = f"{row['group']:<15} {row['direction'][:6]:<6} {row['pins']:>5} {row['clock']:<8}"
        for corner in CORNERS:
            for delay in ("max", "min"):
                value = row.get(f"{corner}_{delay}")
                if value is None:
                    text += f" {'untimed':>14}"
                    continue
                ours, timer = value
                text += f" {ours:>7.1f}/{timer:<6.1f}"
                worst = ours if worst is None else min(worst, ours)
                if ours < 0:
                    problems.append(f"{row['group']}: {'setup' if delay == 'max' else 'hold'} slack {ours:.1f} ps at "
                                    f"{corner.upper()}")
        lines.append(text)
    lines.append("")
    for group, reason in LEFT_OUT.items():
        lines.append(f"left out: {group}, {reason}")
    for (group, delay), reason in UNTIMED.items():
        lines.append(f"untimed: {group} {'hold' if delay == 'min' else 'setup'}, because {reason}")
    for problem in problems:
        lines.append(f"fault: {problem}")
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"macro pins: {verdict}: {len(rows)} pin groups, worst slack {worst:.1f} ps by the data sheet")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
