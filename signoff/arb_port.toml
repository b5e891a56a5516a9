# Port partition arb_port

include = "signoff/arb_port.limits.toml"
design = "designs/arb_port.json"

[files]
synth = "build/arb_port/1_synth.v"
def = "build/arb_port/6_route.def"
gds = "build/arb_port/views/arb_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/arb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arb_port.shift.sdc"]

# Register files: the platform's LEF and typical Liberty, and the project's two-port models
# The platform has no layout of them, so the GDS leaves their cells empty.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["views/regfile/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["views/regfile/fakeregfile_32x46.v"]

# Port budgets from the top's figures, derived in the budget document
# Shift mode keeps the functional figures against its 10 ns clock.
[[timing.port]]
name = ["xb_*"]
input_ns = [0.020, 0.465]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["tx_*", "lp_*", "cfg_*", "sts_*", "core_rst_n"]
input_ns = [0.025, 0.210]
output_ns = [-0.045, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.0

# Scan ports, which take the spine figures in functional mode and a fifth of the period in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.025, 0.210]
output_ns = [-0.045, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.025, 2.0]
output_ns = [-0.045, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# The clock and the scan enable, which have no port delay
[[timing.port]]
name = ["core_clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched by location after the first global placement; until then scan_out is tied low and scan_in is open, as the RTL has them."

# Supply landings of the top's grid on the partition's M5 straps
# The drop is fed only where the top lands, so that the straps between landings count in the partition's share.
# Until the top's grid gives its points, every strap takes one every 10.8 um along it (VDD straps at
# x = 1.542 + 5.4 k um, VSS at 1.350 + 5.4 k, landings at y = 5.4 + 10.8 j). The top's grid must confirm them.
[power]
sources.VDD = [
  ["M5", 1.542, 5.4], ["M5", 1.542, 16.2], ["M5", 1.542, 27.0], ["M5", 1.542, 37.8], ["M5", 1.542, 48.6], ["M5", 1.542, 59.4], ["M5", 1.542, 70.2], ["M5", 1.542, 81.0], ["M5", 1.542, 91.8], ["M5", 1.542, 102.6],
  ["M5", 6.942, 5.4], ["M5", 6.942, 16.2], ["M5", 6.942, 27.0], ["M5", 6.942, 37.8], ["M5", 6.942, 48.6], ["M5", 6.942, 59.4], ["M5", 6.942, 70.2], ["M5", 6.942, 81.0], ["M5", 6.942, 91.8], ["M5", 6.942, 102.6],
  ["M5", 12.342, 5.4], ["M5", 12.342, 16.2], ["M5", 12.342, 27.0], ["M5", 12.342, 37.8], ["M5", 12.342, 48.6], ["M5", 12.342, 59.4], ["M5", 12.342, 70.2], ["M5", 12.342, 81.0], ["M5", 12.342, 91.8], ["M5", 12.342, 102.6],
  ["M5", 17.742, 5.4], ["M5", 17.742, 16.2], ["M5", 17.742, 27.0], ["M5", 17.742, 37.8], ["M5", 17.742, 48.6], ["M5", 17.742, 59.4], ["M5", 17.742, 70.2], ["M5", 17.742, 81.0], ["M5", 17.742, 91.8], ["M5", 17.742, 102.6],
  ["M5", 23.142, 5.4], ["M5", 23.142, 16.2], ["M5", 23.142, 27.0], ["M5", 23.142, 37.8], ["M5", 23.142, 48.6], ["M5", 23.142, 59.4], ["M5", 23.142, 70.2], ["M5", 23.142, 81.0], ["M5", 23.142, 91.8], ["M5", 23.142, 102.6],
  ["M5", 28.542, 5.4], ["M5", 28.542, 16.2], ["M5", 28.542, 27.0], ["M5", 28.542, 37.8], ["M5", 28.542, 48.6], ["M5", 28.542, 59.4], ["M5", 28.542, 70.2], ["M5", 28.542, 81.0], ["M5", 28.542, 91.8], ["M5", 28.542, 102.6],
  ["M5", 33.942, 5.4], ["M5", 33.942, 16.2], ["M5", 33.942, 27.0], ["M5", 33.942, 37.8], ["M5", 33.942, 48.6], ["M5", 33.942, 59.4], ["M5", 33.942, 70.2], ["M5", 33.942, 81.0], ["M5", 33.942, 91.8], ["M5", 33.942, 102.6],
  ["M5", 39.342, 5.4], ["M5", 39.342, 16.2], ["M5", 39.342, 27.0], ["M5", 39.342, 37.8], ["M5", 39.342, 48.6], ["M5", 39.342, 59.4], ["M5", 39.342, 70.2], ["M5", 39.342, 81.0], ["M5", 39.342, 91.8], ["M5", 39.342, 102.6],
  ["M5", 44.742, 5.4], ["M5", 44.742, 16.2], ["M5", 44.742, 27.0], ["M5", 44.742, 37.8], ["M5", 44.742, 48.6], ["M5", 44.742, 59.4], ["M5", 44.742, 70.2], ["M5", 44.742, 81.0], ["M5", 44.742, 91.8], ["M5", 44.742, 102.6],
  ["M5", 50.142, 5.4], ["M5", 50.142, 16.2], ["M5", 50.142, 27.0], ["M5", 50.142, 37.8], ["M5", 50.142, 48.6], ["M5", 50.142, 59.4], ["M5", 50.142, 70.2], ["M5", 50.142, 81.0], ["M5", 50.142, 91.8], ["M5", 50.142, 102.6],
  ["M5", 55.542, 5.4], ["M5", 55.542, 16.2], ["M5", 55.542, 27.0], ["M5", 55.542, 37.8], ["M5", 55.542, 48.6], ["M5", 55.542, 59.4], ["M5", 55.542, 70.2], ["M5", 55.542, 81.0], ["M5", 55.542, 91.8], ["M5", 55.542, 102.6],
  ["M5", 60.942, 5.4], ["M5", 60.942, 16.2], ["M5", 60.942, 27.0], ["M5", 60.942, 37.8], ["M5", 60.942, 48.6], ["M5", 60.942, 59.4], ["M5", 60.942, 70.2], ["M5", 60.942, 81.0], ["M5", 60.942, 91.8], ["M5", 60.942, 102.6],
  ["M5", 66.342, 5.4], ["M5", 66.342, 16.2], ["M5", 66.342, 27.0], ["M5", 66.342, 37.8], ["M5", 66.342, 48.6], ["M5", 66.342, 59.4], ["M5", 66.342, 70.2], ["M5", 66.342, 81.0], ["M5", 66.342, 91.8], ["M5", 66.342, 102.6],
  ["M5", 71.742, 5.4], ["M5", 71.742, 16.2], ["M5", 71.742, 27.0], ["M5", 71.742, 37.8], ["M5", 71.742, 48.6], ["M5", 71.742, 59.4], ["M5", 71.742, 70.2], ["M5", 71.742, 81.0], ["M5", 71.742, 91.8], ["M5", 71.742, 102.6],
  ["M5", 77.142, 5.4], ["M5", 77.142, 16.2], ["M5", 77.142, 27.0], ["M5", 77.142, 37.8], ["M5", 77.142, 48.6], ["M5", 77.142, 59.4], ["M5", 77.142, 70.2], ["M5", 77.142, 81.0], ["M5", 77.142, 91.8], ["M5", 77.142, 102.6],
  ["M5", 82.542, 5.4], ["M5", 82.542, 16.2], ["M5", 82.542, 27.0], ["M5", 82.542, 37.8], ["M5", 82.542, 48.6], ["M5", 82.542, 59.4], ["M5", 82.542, 70.2], ["M5", 82.542, 81.0], ["M5", 82.542, 91.8], ["M5", 82.542, 102.6],
  ["M5", 87.942, 5.4], ["M5", 87.942, 16.2], ["M5", 87.942, 27.0], ["M5", 87.942, 37.8], ["M5", 87.942, 48.6], ["M5", 87.942, 59.4], ["M5", 87.942, 70.2], ["M5", 87.942, 81.0], ["M5", 87.942, 91.8], ["M5", 87.942, 102.6],
  ["M5", 93.342, 5.4], ["M5", 93.342, 16.2], ["M5", 93.342, 27.0], ["M5", 93.342, 37.8], ["M5", 93.342, 48.6], ["M5", 93.342, 59.4], ["M5", 93.342, 70.2], ["M5", 93.342, 81.0], ["M5", 93.342, 91.8], ["M5", 93.342, 102.6],
  ["M5", 98.742, 5.4], ["M5", 98.742, 16.2], ["M5", 98.742, 27.0], ["M5", 98.742, 37.8], ["M5", 98.742, 48.6], ["M5", 98.742, 59.4], ["M5", 98.742, 70.2], ["M5", 98.742, 81.0], ["M5", 98.742, 91.8], ["M5", 98.742, 102.6],
  ["M5", 104.142, 5.4], ["M5", 104.142, 16.2], ["M5", 104.142, 27.0], ["M5", 104.142, 37.8], ["M5", 104.142, 48.6], ["M5", 104.142, 59.4], ["M5", 104.142, 70.2], ["M5", 104.142, 81.0], ["M5", 104.142, 91.8], ["M5", 104.142, 102.6],
  ["M5", 109.542, 5.4], ["M5", 109.542, 16.2], ["M5", 109.542, 27.0], ["M5", 109.542, 37.8], ["M5", 109.542, 48.6], ["M5", 109.542, 59.4], ["M5", 109.542, 70.2], ["M5", 109.542, 81.0], ["M5", 109.542, 91.8], ["M5", 109.542, 102.6],
  ["M5", 114.942, 5.4], ["M5", 114.942, 16.2], ["M5", 114.942, 27.0], ["M5", 114.942, 37.8], ["M5", 114.942, 48.6], ["M5", 114.942, 59.4], ["M5", 114.942, 70.2], ["M5", 114.942, 81.0], ["M5", 114.942, 91.8], ["M5", 114.942, 102.6],
  ["M5", 120.342, 5.4], ["M5", 120.342, 16.2], ["M5", 120.342, 27.0], ["M5", 120.342, 37.8], ["M5", 120.342, 48.6], ["M5", 120.342, 59.4], ["M5", 120.342, 70.2], ["M5", 120.342, 81.0], ["M5", 120.342, 91.8], ["M5", 120.342, 102.6],
]
sources.VSS = [
  ["M5", 1.35, 5.4], ["M5", 1.35, 16.2], ["M5", 1.35, 27.0], ["M5", 1.35, 37.8], ["M5", 1.35, 48.6], ["M5", 1.35, 59.4], ["M5", 1.35, 70.2], ["M5", 1.35, 81.0], ["M5", 1.35, 91.8], ["M5", 1.35, 102.6],
  ["M5", 6.75, 5.4], ["M5", 6.75, 16.2], ["M5", 6.75, 27.0], ["M5", 6.75, 37.8], ["M5", 6.75, 48.6], ["M5", 6.75, 59.4], ["M5", 6.75, 70.2], ["M5", 6.75, 81.0], ["M5", 6.75, 91.8], ["M5", 6.75, 102.6],
  ["M5", 12.15, 5.4], ["M5", 12.15, 16.2], ["M5", 12.15, 27.0], ["M5", 12.15, 37.8], ["M5", 12.15, 48.6], ["M5", 12.15, 59.4], ["M5", 12.15, 70.2], ["M5", 12.15, 81.0], ["M5", 12.15, 91.8], ["M5", 12.15, 102.6],
  ["M5", 17.55, 5.4], ["M5", 17.55, 16.2], ["M5", 17.55, 27.0], ["M5", 17.55, 37.8], ["M5", 17.55, 48.6], ["M5", 17.55, 59.4], ["M5", 17.55, 70.2], ["M5", 17.55, 81.0], ["M5", 17.55, 91.8], ["M5", 17.55, 102.6],
  ["M5", 22.95, 5.4], ["M5", 22.95, 16.2], ["M5", 22.95, 27.0], ["M5", 22.95, 37.8], ["M5", 22.95, 48.6], ["M5", 22.95, 59.4], ["M5", 22.95, 70.2], ["M5", 22.95, 81.0], ["M5", 22.95, 91.8], ["M5", 22.95, 102.6],
  ["M5", 28.35, 5.4], ["M5", 28.35, 16.2], ["M5", 28.35, 27.0], ["M5", 28.35, 37.8], ["M5", 28.35, 48.6], ["M5", 28.35, 59.4], ["M5", 28.35, 70.2], ["M5", 28.35, 81.0], ["M5", 28.35, 91.8], ["M5", 28.35, 102.6],
  ["M5", 33.75, 5.4], ["M5", 33.75, 16.2], ["M5", 33.75, 27.0], ["M5", 33.75, 37.8], ["M5", 33.75, 48.6], ["M5", 33.75, 59.4], ["M5", 33.75, 70.2], ["M5", 33.75, 81.0], ["M5", 33.75, 91.8], ["M5", 33.75, 102.6],
  ["M5", 39.15, 5.4], ["M5", 39.15, 16.2], ["M5", 39.15, 27.0], ["M5", 39.15, 37.8], ["M5", 39.15, 48.6], ["M5", 39.15, 59.4], ["M5", 39.15, 70.2], ["M5", 39.15, 81.0], ["M5", 39.15, 91.8], ["M5", 39.15, 102.6],
  ["M5", 44.55, 5.4], ["M5", 44.55, 16.2], ["M5", 44.55, 27.0], ["M5", 44.55, 37.8], ["M5", 44.55, 48.6], ["M5", 44.55, 59.4], ["M5", 44.55, 70.2], ["M5", 44.55, 81.0], ["M5", 44.55, 91.8], ["M5", 44.55, 102.6],
  ["M5", 49.95, 5.4], ["M5", 49.95, 16.2], ["M5", 49.95, 27.0], ["M5", 49.95, 37.8], ["M5", 49.95, 48.6], ["M5", 49.95, 59.4], ["M5", 49.95, 70.2], ["M5", 49.95, 81.0], ["M5", 49.95, 91.8], ["M5", 49.95, 102.6],
  ["M5", 55.35, 5.4], ["M5", 55.35, 16.2], ["M5", 55.35, 27.0], ["M5", 55.35, 37.8], ["M5", 55.35, 48.6], ["M5", 55.35, 59.4], ["M5", 55.35, 70.2], ["M5", 55.35, 81.0], ["M5", 55.35, 91.8], ["M5", 55.35, 102.6],
  ["M5", 60.75, 5.4], ["M5", 60.75, 16.2], ["M5", 60.75, 27.0], ["M5", 60.75, 37.8], ["M5", 60.75, 48.6], ["M5", 60.75, 59.4], ["M5", 60.75, 70.2], ["M5", 60.75, 81.0], ["M5", 60.75, 91.8], ["M5", 60.75, 102.6],
  ["M5", 66.15, 5.4], ["M5", 66.15, 16.2], ["M5", 66.15, 27.0], ["M5", 66.15, 37.8], ["M5", 66.15, 48.6], ["M5", 66.15, 59.4], ["M5", 66.15, 70.2], ["M5", 66.15, 81.0], ["M5", 66.15, 91.8], ["M5", 66.15, 102.6],
  ["M5", 71.55, 5.4], ["M5", 71.55, 16.2], ["M5", 71.55, 27.0], ["M5", 71.55, 37.8], ["M5", 71.55, 48.6], ["M5", 71.55, 59.4], ["M5", 71.55, 70.2], ["M5", 71.55, 81.0], ["M5", 71.55, 91.8], ["M5", 71.55, 102.6],
  ["M5", 76.95, 5.4], ["M5", 76.95, 16.2], ["M5", 76.95, 27.0], ["M5", 76.95, 37.8], ["M5", 76.95, 48.6], ["M5", 76.95, 59.4], ["M5", 76.95, 70.2], ["M5", 76.95, 81.0], ["M5", 76.95, 91.8], ["M5", 76.95, 102.6],
  ["M5", 82.35, 5.4], ["M5", 82.35, 16.2], ["M5", 82.35, 27.0], ["M5", 82.35, 37.8], ["M5", 82.35, 48.6], ["M5", 82.35, 59.4], ["M5", 82.35, 70.2], ["M5", 82.35, 81.0], ["M5", 82.35, 91.8], ["M5", 82.35, 102.6],
  ["M5", 87.75, 5.4], ["M5", 87.75, 16.2], ["M5", 87.75, 27.0], ["M5", 87.75, 37.8], ["M5", 87.75, 48.6], ["M5", 87.75, 59.4], ["M5", 87.75, 70.2], ["M5", 87.75, 81.0], ["M5", 87.75, 91.8], ["M5", 87.75, 102.6],
  ["M5", 93.15, 5.4], ["M5", 93.15, 16.2], ["M5", 93.15, 27.0], ["M5", 93.15, 37.8], ["M5", 93.15, 48.6], ["M5", 93.15, 59.4], ["M5", 93.15, 70.2], ["M5", 93.15, 81.0], ["M5", 93.15, 91.8], ["M5", 93.15, 102.6],
  ["M5", 98.55, 5.4], ["M5", 98.55, 16.2], ["M5", 98.55, 27.0], ["M5", 98.55, 37.8], ["M5", 98.55, 48.6], ["M5", 98.55, 59.4], ["M5", 98.55, 70.2], ["M5", 98.55, 81.0], ["M5", 98.55, 91.8], ["M5", 98.55, 102.6],
  ["M5", 103.95, 5.4], ["M5", 103.95, 16.2], ["M5", 103.95, 27.0], ["M5", 103.95, 37.8], ["M5", 103.95, 48.6], ["M5", 103.95, 59.4], ["M5", 103.95, 70.2], ["M5", 103.95, 81.0], ["M5", 103.95, 91.8], ["M5", 103.95, 102.6],
  ["M5", 109.35, 5.4], ["M5", 109.35, 16.2], ["M5", 109.35, 27.0], ["M5", 109.35, 37.8], ["M5", 109.35, 48.6], ["M5", 109.35, 59.4], ["M5", 109.35, 70.2], ["M5", 109.35, 81.0], ["M5", 109.35, 91.8], ["M5", 109.35, 102.6],
  ["M5", 114.75, 5.4], ["M5", 114.75, 16.2], ["M5", 114.75, 27.0], ["M5", 114.75, 37.8], ["M5", 114.75, 48.6], ["M5", 114.75, 59.4], ["M5", 114.75, 70.2], ["M5", 114.75, 81.0], ["M5", 114.75, 91.8], ["M5", 114.75, 102.6],
  ["M5", 120.15, 5.4], ["M5", 120.15, 16.2], ["M5", 120.15, 27.0], ["M5", 120.15, 37.8], ["M5", 120.15, 48.6], ["M5", 120.15, 59.4], ["M5", 120.15, 70.2], ["M5", 120.15, 81.0], ["M5", 120.15, 91.8], ["M5", 120.15, 102.6],
]
