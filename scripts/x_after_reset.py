#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_SUFFIX = "_ASAP7_75t_"

# Outputs left out, and outputs checked only in the cycles that give them meaning
UNCHECKED = {
    "lane_data": "lane words pass from the macro's pins to the ports with no register of the tile",
    "scan_out": "in functional mode a scan output shows the last register of its chain, which can be an unreset "
                "datapath register",
}
QUALIFIED = {
    "ahb_hrdata": "while a read is answered",
    "tx_data, tx_sof": "while tx_valid is high",
    "xb_crd_chan, xb_crd_class, xb_crd_images": "on a lane whose xb_crd_valid bit is set",
}


def qualified(name):
    """Conditions under which an output must be known, as (condition, bits) pairs."""
    if name == "ahb_hrdata":
        return [("read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0", name)]
    if name in ("tx_data", "tx_sof"):
        return [("tx_valid === 1'b1", name)]
    match = re.fullmatch(r"(xb\d?)_crd_(chan|class|images)", name)
    if match:
        size = 3 if match.group(2) == "images" else 2
        return [(f"{match.group(1)}_crd_valid[{lane}] === 1'b1", f"{name}[{size * lane + size - 1}:{size * lane}]")
                for lane in range(2)]
    return [("1'b1", name)]


def fail(message):
    print(f"xcheck: ERROR: {message}")
    sys.exit(1)


# Read the top's ports

def read_ports(files, top):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\b")
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?"
                             r"([A-Za-z_][A-Za-z0-9_]*(?:\s*,\s*(?!input|output|inout)[A-Za-z_][A-Za-z0-9_]*)*)")
    for path in files:
        text = Path(path).read_text()
        match = header.search(text)
        if not match:
            continue
        body = text[match.end():]
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body[:body.find("endmodule")], flags=re.S)
        ports = []
        for kind, msb, lsb, names in declaration.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in re.split(r"\s*,\s*", names.strip()):
                ports.append((name, kind, width))
        if not ports:
            fail(f"module {top} in {path} declares no ports that this reader understands")
        return ports
    fail(f"no file declares module {top}")


# Collect the cell models

def cell_model_files(cells, out):
    """The kit's RVT models in place, and run-time copies renamed for the LVT and SLVT cells."""
    sources = sorted(Path(cells).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(cells) / "empty.v"]
    for source in sources:
        if not source.exists():
            fail(f"missing cell model {source}")
    out.mkdir(parents=True, exist_ok=True)
    generated = []
    for flavour in ("L", "SL"):
        target = out / f"cells_{flavour}.v"
        parts = [f"// Generated at run time from the kit's RVT cell models, renamed for {flavour}\n"]
        for source in sources:
            text = source.read_text()
            text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
            parts.append(re.sub(CELL_SUFFIX + r"R\b", CELL_SUFFIX + flavour, text))
        content = "".join(parts)
        # Write a new copy aside and move it in, because the checks may run side by side.
        if not target.exists() or target.read_text() != content:
            scratch = target.with_suffix(f".{os.getpid()}")
            scratch.write_text(content)
            os.replace(scratch, target)
        generated.append(target)
    return [str(path) for path in sources] + [str(path) for path in generated]


# Write the checker of both benches

def checker(ports, domains):
    lines = ["  // Sample every output at each falling edge of its clock, which is what the next rising edge takes"]
    for clock in sorted(set(domains.values())):
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        lines.append(f"      samples_{clock}++;")
        for name, kind, width in ports:
            if kind != "output" or domains.get(name) != clock:
                continue
            for condition, value in qualified(name):
                if condition == "1'b1":
                    lines.append(f"      if ($isunknown({value})) report_unknown(\"{name}\", $sformatf(\"%b\", {value}));")
                else:
                    lines.append(f"      if ({condition}) begin")
                    lines.append(f"        meaningful[\"{name}\"]++;")
                    lines.append(f"        if ($isunknown({value})) report_unknown(\"{name}\", $sformatf(\"%b\", {value}));")
                    lines.append("      end")
                    lines.append(f"      else if ($isunknown({value})) note_unknown(\"{name}\");")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    return lines


def port_connections(ports):
    return ",\n".join(f"    .{name}({name})" for name, _, _ in ports)


def declarations(ports, driven):
    lines = []
    for name, kind, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if kind == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name not in driven:
            lines.append(f"  logic {vector}{name} = '0;")
    return lines


COMMON = """
  bit checking = 1'b0;
  int unknowns = 0;
  string seen [string];
  bit    noted [string];
  int    meaningful [string];

  // Show how often each qualified output was checked
  final begin
    foreach (meaningful[name]) begin
      $display("xcheck: %s checked at %0d samples where it counts", name, meaningful[name]);
    end
  end

  function automatic void note_unknown(string name);
    if (!noted.exists(name)) begin
      noted[name] = 1;
      $display("xcheck: note: %s is unknown outside the cycles that give it meaning, first at %0t ps", name, $time);
    end
  endfunction

  function automatic void report_unknown(string name, string value);
    unknowns++;
    if (!seen.exists(name)) begin
      seen[name] = value;
      $display("xcheck: unknown %s at %0t ps: %s", name, $time, value);
    end
  endfunction
"""


def tile_bench(ports, reset_ns, cycles):
    domains = {}
    for name, kind, _ in ports:
        if kind == "output" and name not in UNCHECKED:
            domains[name] = "fab_clk" if name.startswith("ahb_") else "core_clk"
    driven = {"core_clk", "fab_clk", "lane_clk", "core_rst_n", "fab_rst_n", "lane_rst_n", "ahb_hready"}
    lines = ["// Generated by scripts/x_after_reset.py", "`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    lines += [
        "  logic core_clk = 1'b0;",
        "  logic fab_clk = 1'b0;",
        "  logic lane_clk = 1'b0;",
        "  logic core_rst_n = 1'b0;",
        "  logic fab_rst_n = 1'b0;",
        "  logic lane_rst_n = 1'b0;",
        "  logic ahb_hready;",
        "  bit   read_phase = 1'b0;",
        "  int   samples_core_clk = 0;",
        "  int   samples_fab_clk = 0;",
    ]
    lines += declarations(ports, driven)
    lines.append(COMMON)
    lines += [
        "  // Clocks at their functional periods",
        "  always #0.471 core_clk = !core_clk;",
        "  always #1.25 fab_clk = !fab_clk;",
        "  always #0.5 lane_clk = !lane_clk;",
        "",
        "  // One slave on the bus, so HREADY follows the slave's own ready",
        "  assign ahb_hready = (ahb_hreadyout === 1'b1);",
        "",
        "  arb_tile u_dut (",
        port_connections(ports),
        "  );",
        "",
    ]
    lines += checker(ports, domains)
    lines += ["""
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    read_phase = !write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    read_phase = 1'b0;
  endtask

  task automatic registers();
    ahb_transfer(1'b0, 12'h000, '0);
    ahb_transfer(1'b0, 12'h004, '0);
    ahb_transfer(1'b1, 12'h008, 32'h1234_5678);
    ahb_transfer(1'b0, 12'h008, '0);
    for (int port = 0; port < 4; port++) begin
      ahb_transfer(1'b0, 12'h100 + 12'(64 * port), '0);
      ahb_transfer(1'b0, 12'h104 + 12'(64 * port), '0);
      ahb_transfer(1'b0, 12'h110 + 12'(64 * port), '0);
    end
    ahb_transfer(1'b0, 12'h0F0, '0);
  endtask

  // Send one two-image .io message and one receive credit on every port
  task automatic messages();
    @(negedge core_clk);
    {xb0_valid, xb1_valid, xb2_valid, xb3_valid} = 4'hF;
    {xb0_sop, xb1_sop, xb2_sop, xb3_sop} = 4'hF;
    {xb0_chan, xb1_chan, xb2_chan, xb3_chan} = '0;
    xb0_desc = 46'h2;
    xb1_desc = 46'h2;
    xb2_desc = 46'h2;
    xb3_desc = 46'h2;
    xb0_data = {8{32'h0302_0102}};
    xb1_data = {8{32'h1312_1102}};
    xb2_data = {8{32'h2322_2102}};
    xb3_data = {8{32'h3332_3102}};
    {xb0_rxcrd_valid, xb1_rxcrd_valid, xb2_rxcrd_valid, xb3_rxcrd_valid} = 4'hF;
    xb0_rxcrd_class = 4'd4;
    xb1_rxcrd_class = 4'd5;
    xb2_rxcrd_class = 4'd8;
    xb3_rxcrd_class = 4'd0;
    {xb0_rxcrd_count, xb1_rxcrd_count, xb2_rxcrd_count, xb3_rxcrd_count} = {4{4'd3}};
    @(negedge core_clk);
    {xb0_valid, xb1_valid, xb2_valid, xb3_valid} = 4'h0;
    {xb0_sop, xb1_sop, xb2_sop, xb3_sop} = 4'h0;
    {xb0_rxcrd_valid, xb1_rxcrd_valid, xb2_rxcrd_valid, xb3_rxcrd_valid} = 4'h0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask
"""]
    lines += [
        "  // Reset every domain together, then each alone, each for its minimum length",
        "  initial begin",
        "    ahb_htrans = 2'b00;",
        "    ahb_hsize = 3'b010;",
        f"    #{reset_ns};",
        "    core_rst_n = 1'b1;",
        "    fab_rst_n = 1'b1;",
        "    lane_rst_n = 1'b1;",
        "    checking = 1'b1;",
        "    $display(\"xcheck: resets released at %0t ps\", $time);",
        "    fork",
        "      registers();",
        "      begin",
        "        core_cycles(120);",
        "        messages();",
        "      end",
        "    join",
        f"    core_cycles({cycles});",
        "    registers();",
    ]
    for reset in ("core_rst_n", "fab_rst_n", "lane_rst_n"):
        lines += [
            f"    @(negedge core_clk) {reset} = 1'b0;",
            f"    $display(\"xcheck: {reset} asserted alone at %0t ps\", $time);",
            f"    #{reset_ns} {reset} = 1'b1;",
            "    core_cycles(20);",
            "    registers();",
            "    fork",
            "      registers();",
            "      begin",
            "        core_cycles(100);",
            "        messages();",
            "      end",
            "    join",
            f"    core_cycles({cycles});",
        ]
    lines += [
        "    $display(\"xcheck: %0d core_clk and %0d fab_clk samples, %0d unknown values\", samples_core_clk, samples_fab_clk, unknowns);",
        "    $display(\"xcheck done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def port_bench(ports, reset_ns, cycles):
    domains = {name: "core_clk" for name, kind, _ in ports if kind == "output" and name not in UNCHECKED}
    driven = {"core_clk", "core_rst_n", "cfg_enable", "cfg_io_weight", "cfg_crd_timeout", "cfg_crd_threshold",
              "tx_ready"}
    lines = ["// Generated by scripts/x_after_reset.py", "`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    lines += [
        "  logic       core_clk = 1'b0;",
        "  logic       core_rst_n = 1'b0;",
        "  logic       cfg_enable = 1'b1;",
        "  logic [3:0] cfg_io_weight = 4'd2;",
        "  logic [7:0] cfg_crd_timeout = 8'd32;",
        "  logic [7:0] cfg_crd_threshold = 8'd64;",
        "  logic       tx_ready = 1'b1;",
        "  int         samples_core_clk = 0;",
        "  logic [3:0] classes [9] = '{4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd8, 4'd9, 4'd10};",
    ]
    lines += declarations(ports, driven)
    lines.append(COMMON)
    lines += [
        "  always #0.471 core_clk = !core_clk;",
        "",
        "  arb_port u_dut (",
        port_connections(ports),
        "  );",
        "",
    ]
    lines += checker(ports, domains)
    lines += ["""
  // Bring the link up and grant four credits to every class
  task automatic link_up();
    @(negedge core_clk) lp_link_up = 1'b1;
    foreach (classes[index]) begin
      @(negedge core_clk);
      lp_crd_valid = 1'b1;
      lp_crd_class = classes[index];
      lp_crd_count = 4'd4;
    end
    @(negedge core_clk) lp_crd_valid = 1'b0;
  endtask

  // Send one two-image message on each channel and one receive credit
  task automatic messages();
    for (int channel = 0; channel < 3; channel++) begin
      @(negedge core_clk);
      xb_valid = 1'b1;
      xb_sop = 1'b1;
      xb_chan = 2'(channel);
      xb_desc = 46'h2;
      xb_data = {8{32'h0302_0102 + 32'(channel)}};
    end
    @(negedge core_clk);
    xb_valid = 1'b0;
    xb_sop = 1'b0;
    xb_rxcrd_valid = 1'b1;
    xb_rxcrd_class = 4'd5;
    xb_rxcrd_count = 4'd3;
    @(negedge core_clk) xb_rxcrd_valid = 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask
"""]
    lines += [
        "  // Reset for the minimum length, released at a falling edge as the tile's synchronizer does",
        "  initial begin",
        f"    #{reset_ns};",
        "    @(negedge core_clk) core_rst_n = 1'b1;",
        "    checking = 1'b1;",
        "    $display(\"xcheck: core_rst_n released at %0t ps\", $time);",
        "    core_cycles(20);",
        "    link_up();",
        "    messages();",
        f"    core_cycles({cycles});",
        "    @(negedge core_clk) core_rst_n = 1'b0;",
        "    $display(\"xcheck: core_rst_n asserted again at %0t ps\", $time);",
        f"    #{reset_ns};",
        "    @(negedge core_clk) core_rst_n = 1'b1;",
        "    lp_link_up = 1'b0;",
        "    core_cycles(20);",
        "    link_up();",
        "    messages();",
        f"    core_cycles({cycles});",
        "    $display(\"xcheck: %0d core_clk samples, %0d unknown values\", samples_core_clk, unknowns);",
        "    $display(\"xcheck done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# Model the macro for the tile bench

MACRO_MODEL = """// Generated by scripts/x_after_reset.py: a small logical-PHY macro with known outputs
`timescale 1ns/1ps

module lphy_quad (
  input  wire          clk,
  input  wire          lane_clk,
  input  wire          lane_rst_n,
  input  wire [3:0]    port_en,
  input  wire          tx0_valid,
  input  wire          tx1_valid,
  input  wire          tx2_valid,
  input  wire          tx3_valid,
  input  wire          tx0_sof,
  input  wire          tx1_sof,
  input  wire          tx2_sof,
  input  wire          tx3_sof,
  input  wire [255:0]  tx0_data,
  input  wire [255:0]  tx1_data,
  input  wire [255:0]  tx2_data,
  input  wire [255:0]  tx3_data,
  output logic         tx0_ready,
  output logic         tx1_ready,
  output logic         tx2_ready,
  output logic         tx3_ready,
  output logic         lp0_crd_valid,
  output logic         lp1_crd_valid,
  output logic         lp2_crd_valid,
  output logic         lp3_crd_valid,
  output logic [3:0]   lp0_crd_class,
  output logic [3:0]   lp1_crd_class,
  output logic [3:0]   lp2_crd_class,
  output logic [3:0]   lp3_crd_class,
  output logic [3:0]   lp0_crd_count,
  output logic [3:0]   lp1_crd_count,
  output logic [3:0]   lp2_crd_count,
  output logic [3:0]   lp3_crd_count,
  output logic [3:0]   link_up,
  output logic [1023:0] lane_data
);

  logic [5:0] rise_count [4];
  logic [3:0] link_core;
  logic [3:0] link_seen;
  logic [3:0] grant [4];
  logic [3:0] classes [9] = '{4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd8, 4'd9, 4'd10};

  // Raise a link 40 lane cycles after its enable, and drop it with the enable or the lane reset
  always @(posedge lane_clk or negedge lane_rst_n) begin
    for (int port = 0; port < 4; port++) begin
      if (!lane_rst_n || port_en[port] !== 1'b1) begin
        rise_count[port] <= '0;
        link_up[port] <= 1'b0;
      end else if (rise_count[port] < 6'd40) begin
        rise_count[port] <= rise_count[port] + 1'b1;
      end else begin
        link_up[port] <= 1'b1;
      end
    end
  end

  // Capture the flit beats for the lanes
  always @(posedge lane_clk) begin
    if (tx0_valid === 1'b1) lane_data[255:0] <= tx0_data;
    if (tx1_valid === 1'b1) lane_data[511:256] <= tx1_data;
    if (tx2_valid === 1'b1) lane_data[767:512] <= tx2_data;
    if (tx3_valid === 1'b1) lane_data[1023:768] <= tx3_data;
  end

  // Grant eight credits to every class once a link is up, one class a cycle
  always @(posedge clk) begin
    link_core <= link_up;
    for (int port = 0; port < 4; port++) begin
      if (!link_core[port]) begin
        grant[port] <= '0;
      end else if (grant[port] < 4'd10) begin
        grant[port] <= grant[port] + 1'b1;
      end
    end
  end

  assign {tx3_ready, tx2_ready, tx1_ready, tx0_ready} = link_core;
  assign lp0_crd_valid = link_core[0] && grant[0] != 4'd0 && grant[0] < 4'd10;
  assign lp1_crd_valid = link_core[1] && grant[1] != 4'd0 && grant[1] < 4'd10;
  assign lp2_crd_valid = link_core[2] && grant[2] != 4'd0 && grant[2] < 4'd10;
  assign lp3_crd_valid = link_core[3] && grant[3] != 4'd0 && grant[3] < 4'd10;
  assign lp0_crd_class = lp0_crd_valid ? classes[grant[0] - 1] : 4'd0;
  assign lp1_crd_class = lp1_crd_valid ? classes[grant[1] - 1] : 4'd0;
  assign lp2_crd_class = lp2_crd_valid ? classes[grant[2] - 1] : 4'd0;
  assign lp3_crd_class = lp3_crd_valid ? classes[grant[3] - 1] : 4'd0;
  assign {lp3_crd_count, lp2_crd_count, lp1_crd_count, lp0_crd_count} = {4{4'd8}};

  initial begin
    link_up = '0;
    link_core = '0;
    for (int port = 0; port < 4; port++) begin
      rise_count[port] = '0;
      grant[port] = '0;
    end
  end

endmodule
"""


# Run the simulation

def run_simulation(template, files, out, timeout):
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    command = shlex.split(template.format(files=file_list.resolve(), top="xcheck_tb"))
    log = out / "simulation.log"
    print(f"xcheck: simulating {len(files)} files, log in {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s")
    except FileNotFoundError as error:
        fail(f"cannot start the simulator: {error}")
    text = log.read_text(errors="replace")
    if status != 0:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the simulator exited with {status}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--top", required=True, choices=("arb_port", "arb_tile"))
    parser.add_argument("--rtl", help="design description (JSON) whose file list is the RTL")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that the file list is relative to")
    parser.add_argument("--netlist", help="synthesized netlist of the top, simulated with the cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--cell-copies", default=str(ROOT / "build/own/cells"),
                        help="folder for the run-time copies of the cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--reset-ns", type=float, default=40.0, help="reset length")
    parser.add_argument("--cycles", type=int, default=300, help="core cycles after each reset")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Collect the design files
    cells = cell_model_files(args.cells, Path(args.cell_copies))
    if args.netlist:
        if not Path(args.netlist).exists():
            fail(f"missing netlist {args.netlist}")
        design = [args.netlist]
        files = cells + args.model + design
        source = args.netlist
    elif args.rtl:
        description = json.loads(Path(args.rtl).read_text())
        design = [str(Path(args.rtl_root) / name) for name in description["files"]]
        for name in design:
            if not Path(name).exists():
                fail(f"missing RTL file {name}")
        files = cells + args.model + design
        source = f"the RTL under {args.rtl_root}"
    else:
        fail("give --rtl or --netlist")
    for model in args.model:
        if not Path(model).exists():
            fail(f"missing model {model}")

    # Write the bench
    ports = read_ports(design, args.top)
    print(f"xcheck: {args.top} from {source}, {len(ports)} ports")
    bench = out / "xcheck_tb.sv"
    if args.top == "arb_tile":
        macro = out / "lphy_quad_model.sv"
        macro.write_text(MACRO_MODEL)
        files.append(str(macro))
        bench.write_text(tile_bench(ports, args.reset_ns, args.cycles))
    else:
        bench.write_text(port_bench(ports, args.reset_ns, args.cycles))
    files.append(str(bench))
    outputs = [name for name, kind, _ in ports if kind == "output"]
    for name, reason in UNCHECKED.items():
        if name in outputs:
            print(f"xcheck: {name} is left out, because {reason}")
    for names, reason in QUALIFIED.items():
        names = [name for name in outputs if re.sub(r"^xb\d_", "xb_", name) in names.split(", ")]
        if names:
            print(f"xcheck: {', '.join(names)} checked only {reason}")

    # Run it and read the verdict
    text = run_simulation(args.simulator, files, out, args.timeout)
    if "xcheck done" not in text:
        print("\n".join(text.splitlines()[-20:]))
        fail("the simulation did not reach its end")
    for line in text.splitlines():
        if line.startswith("xcheck:"):
            print(line)
    unknown = sorted(set(re.findall(r"^xcheck: unknown (\S+) at", text, re.M)))
    summary = re.search(r"^xcheck: (.*) samples?, (\d+) unknown values", text, re.M)
    if not summary:
        fail("the simulation printed no summary")
    qualified_outputs = {name for name in outputs if name not in UNCHECKED and qualified(name)[0][0] != "1'b1"}
    exercised = dict((name, int(count)) for name, count in
                     re.findall(r"^xcheck: (\S+) checked at (\d+) samples where it counts", text, re.M))
    idle = sorted(name for name in qualified_outputs if exercised.get(name, 0) == 0)
    checked = [name for name in outputs if name not in UNCHECKED]
    if unknown:
        print(f"xcheck: FAIL: {len(unknown)} of {len(checked)} checked outputs of {args.top} were unknown after reset: "
              f"{', '.join(unknown)}")
    if idle:
        print(f"xcheck: FAIL: the bench never gave meaning to {', '.join(idle)}, so they went unchecked")
    if unknown or idle:
        return 1
    print(f"xcheck: PASS: {len(checked)} outputs of {args.top} known at every sample after reset "
          f"({summary.group(1)} samples)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
