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

# Register files: the platform's LEF, its typical Liberty without power, and the project's two-port models
# The platform has no layout of them, so the GDS leaves their cells empty.
# The Liberty files are copies that make port-macro-power writes with their internal_power groups and
# leakage taken out, timing untouched. Sign-off adds [power] macro_mw to the Liberty power of each
# instance, and the platform's files charge about 5.7 mW of clock-pin power to every register file,
# so the drop analysis would see 8.4 and 6.9 mW where the requirements give 2.5 and 1.0 mW.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/arb_port/macro_power/fakeregfile_64x64.lib", typical = "build/arb_port/macro_power/fakeregfile_64x64.lib", fast = "build/arb_port/macro_power/fakeregfile_64x64.lib" }
model = ["views/regfile/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "build/arb_port/macro_power/fakeregfile_32x46.lib", typical = "build/arb_port/macro_power/fakeregfile_32x46.lib", fast = "build/arb_port/macro_power/fakeregfile_32x46.lib" }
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
# The top's M6 straps land every 10.8 um along each M5 strap, VDD at y = 11.91 + 10.8 j um and VSS at
# y = 9.61 + 10.8 j (j = 0 to 8), as the top records them. The straps are pairs every 5.4 um (VDD at
# x = 1.542 + 5.4 k, VSS at 1.350 + 5.4 k), with a second set of pairs 2.7 um to the east of the first
# from x = 4.05 to 101.442 over the register-file columns. The top must land on the second set at the
# same rows and confirm these points.
# Bits 45:6 of the descriptor are the crossbar's own routing tag, which the
# interface specification (Message format) says the partition ignores
[[allow]]
what = "unread_input"
names = ["xb_desc[6]", "xb_desc[7]", "xb_desc[8]", "xb_desc[9]", "xb_desc[10]", "xb_desc[11]", "xb_desc[12]", "xb_desc[13]", "xb_desc[14]", "xb_desc[15]", "xb_desc[16]", "xb_desc[17]", "xb_desc[18]", "xb_desc[19]", "xb_desc[20]", "xb_desc[21]", "xb_desc[22]", "xb_desc[23]", "xb_desc[24]", "xb_desc[25]", "xb_desc[26]", "xb_desc[27]", "xb_desc[28]", "xb_desc[29]", "xb_desc[30]", "xb_desc[31]", "xb_desc[32]", "xb_desc[33]", "xb_desc[34]", "xb_desc[35]", "xb_desc[36]", "xb_desc[37]", "xb_desc[38]", "xb_desc[39]", "xb_desc[40]", "xb_desc[41]", "xb_desc[42]", "xb_desc[43]", "xb_desc[44]", "xb_desc[45]"]
reason = "the crossbar's routing tag in the descriptor is not used by the partition"

[power]
sources.VDD = [
  ["M5", 1.542, 11.91], ["M5", 1.542, 22.71], ["M5", 1.542, 33.51], ["M5", 1.542, 44.31], ["M5", 1.542, 55.11], ["M5", 1.542, 65.91], ["M5", 1.542, 76.71], ["M5", 1.542, 87.51], ["M5", 1.542, 98.31],
  ["M5", 4.242, 11.91], ["M5", 4.242, 22.71], ["M5", 4.242, 33.51], ["M5", 4.242, 44.31], ["M5", 4.242, 55.11], ["M5", 4.242, 65.91], ["M5", 4.242, 76.71], ["M5", 4.242, 87.51], ["M5", 4.242, 98.31],
  ["M5", 6.942, 11.91], ["M5", 6.942, 22.71], ["M5", 6.942, 33.51], ["M5", 6.942, 44.31], ["M5", 6.942, 55.11], ["M5", 6.942, 65.91], ["M5", 6.942, 76.71], ["M5", 6.942, 87.51], ["M5", 6.942, 98.31],
  ["M5", 9.642, 11.91], ["M5", 9.642, 22.71], ["M5", 9.642, 33.51], ["M5", 9.642, 44.31], ["M5", 9.642, 55.11], ["M5", 9.642, 65.91], ["M5", 9.642, 76.71], ["M5", 9.642, 87.51], ["M5", 9.642, 98.31],
  ["M5", 12.342, 11.91], ["M5", 12.342, 22.71], ["M5", 12.342, 33.51], ["M5", 12.342, 44.31], ["M5", 12.342, 55.11], ["M5", 12.342, 65.91], ["M5", 12.342, 76.71], ["M5", 12.342, 87.51], ["M5", 12.342, 98.31],
  ["M5", 15.042, 11.91], ["M5", 15.042, 22.71], ["M5", 15.042, 33.51], ["M5", 15.042, 44.31], ["M5", 15.042, 55.11], ["M5", 15.042, 65.91], ["M5", 15.042, 76.71], ["M5", 15.042, 87.51], ["M5", 15.042, 98.31],
  ["M5", 17.742, 11.91], ["M5", 17.742, 22.71], ["M5", 17.742, 33.51], ["M5", 17.742, 44.31], ["M5", 17.742, 55.11], ["M5", 17.742, 65.91], ["M5", 17.742, 76.71], ["M5", 17.742, 87.51], ["M5", 17.742, 98.31],
  ["M5", 20.442, 11.91], ["M5", 20.442, 22.71], ["M5", 20.442, 33.51], ["M5", 20.442, 44.31], ["M5", 20.442, 55.11], ["M5", 20.442, 65.91], ["M5", 20.442, 76.71], ["M5", 20.442, 87.51], ["M5", 20.442, 98.31],
  ["M5", 23.142, 11.91], ["M5", 23.142, 22.71], ["M5", 23.142, 33.51], ["M5", 23.142, 44.31], ["M5", 23.142, 55.11], ["M5", 23.142, 65.91], ["M5", 23.142, 76.71], ["M5", 23.142, 87.51], ["M5", 23.142, 98.31],
  ["M5", 25.842, 11.91], ["M5", 25.842, 22.71], ["M5", 25.842, 33.51], ["M5", 25.842, 44.31], ["M5", 25.842, 55.11], ["M5", 25.842, 65.91], ["M5", 25.842, 76.71], ["M5", 25.842, 87.51], ["M5", 25.842, 98.31],
  ["M5", 28.542, 11.91], ["M5", 28.542, 22.71], ["M5", 28.542, 33.51], ["M5", 28.542, 44.31], ["M5", 28.542, 55.11], ["M5", 28.542, 65.91], ["M5", 28.542, 76.71], ["M5", 28.542, 87.51], ["M5", 28.542, 98.31],
  ["M5", 31.242, 11.91], ["M5", 31.242, 22.71], ["M5", 31.242, 33.51], ["M5", 31.242, 44.31], ["M5", 31.242, 55.11], ["M5", 31.242, 65.91], ["M5", 31.242, 76.71], ["M5", 31.242, 87.51], ["M5", 31.242, 98.31],
  ["M5", 33.942, 11.91], ["M5", 33.942, 22.71], ["M5", 33.942, 33.51], ["M5", 33.942, 44.31], ["M5", 33.942, 55.11], ["M5", 33.942, 65.91], ["M5", 33.942, 76.71], ["M5", 33.942, 87.51], ["M5", 33.942, 98.31],
  ["M5", 36.642, 11.91], ["M5", 36.642, 22.71], ["M5", 36.642, 33.51], ["M5", 36.642, 44.31], ["M5", 36.642, 55.11], ["M5", 36.642, 65.91], ["M5", 36.642, 76.71], ["M5", 36.642, 87.51], ["M5", 36.642, 98.31],
  ["M5", 39.342, 11.91], ["M5", 39.342, 22.71], ["M5", 39.342, 33.51], ["M5", 39.342, 44.31], ["M5", 39.342, 55.11], ["M5", 39.342, 65.91], ["M5", 39.342, 76.71], ["M5", 39.342, 87.51], ["M5", 39.342, 98.31],
  ["M5", 42.042, 11.91], ["M5", 42.042, 22.71], ["M5", 42.042, 33.51], ["M5", 42.042, 44.31], ["M5", 42.042, 55.11], ["M5", 42.042, 65.91], ["M5", 42.042, 76.71], ["M5", 42.042, 87.51], ["M5", 42.042, 98.31],
  ["M5", 44.742, 11.91], ["M5", 44.742, 22.71], ["M5", 44.742, 33.51], ["M5", 44.742, 44.31], ["M5", 44.742, 55.11], ["M5", 44.742, 65.91], ["M5", 44.742, 76.71], ["M5", 44.742, 87.51], ["M5", 44.742, 98.31],
  ["M5", 47.442, 11.91], ["M5", 47.442, 22.71], ["M5", 47.442, 33.51], ["M5", 47.442, 44.31], ["M5", 47.442, 55.11], ["M5", 47.442, 65.91], ["M5", 47.442, 76.71], ["M5", 47.442, 87.51], ["M5", 47.442, 98.31],
  ["M5", 50.142, 11.91], ["M5", 50.142, 22.71], ["M5", 50.142, 33.51], ["M5", 50.142, 44.31], ["M5", 50.142, 55.11], ["M5", 50.142, 65.91], ["M5", 50.142, 76.71], ["M5", 50.142, 87.51], ["M5", 50.142, 98.31],
  ["M5", 52.842, 11.91], ["M5", 52.842, 22.71], ["M5", 52.842, 33.51], ["M5", 52.842, 44.31], ["M5", 52.842, 55.11], ["M5", 52.842, 65.91], ["M5", 52.842, 76.71], ["M5", 52.842, 87.51], ["M5", 52.842, 98.31],
  ["M5", 55.542, 11.91], ["M5", 55.542, 22.71], ["M5", 55.542, 33.51], ["M5", 55.542, 44.31], ["M5", 55.542, 55.11], ["M5", 55.542, 65.91], ["M5", 55.542, 76.71], ["M5", 55.542, 87.51], ["M5", 55.542, 98.31],
  ["M5", 58.242, 11.91], ["M5", 58.242, 22.71], ["M5", 58.242, 33.51], ["M5", 58.242, 44.31], ["M5", 58.242, 55.11], ["M5", 58.242, 65.91], ["M5", 58.242, 76.71], ["M5", 58.242, 87.51], ["M5", 58.242, 98.31],
  ["M5", 60.942, 11.91], ["M5", 60.942, 22.71], ["M5", 60.942, 33.51], ["M5", 60.942, 44.31], ["M5", 60.942, 55.11], ["M5", 60.942, 65.91], ["M5", 60.942, 76.71], ["M5", 60.942, 87.51], ["M5", 60.942, 98.31],
  ["M5", 63.642, 11.91], ["M5", 63.642, 22.71], ["M5", 63.642, 33.51], ["M5", 63.642, 44.31], ["M5", 63.642, 55.11], ["M5", 63.642, 65.91], ["M5", 63.642, 76.71], ["M5", 63.642, 87.51], ["M5", 63.642, 98.31],
  ["M5", 66.342, 11.91], ["M5", 66.342, 22.71], ["M5", 66.342, 33.51], ["M5", 66.342, 44.31], ["M5", 66.342, 55.11], ["M5", 66.342, 65.91], ["M5", 66.342, 76.71], ["M5", 66.342, 87.51], ["M5", 66.342, 98.31],
  ["M5", 69.042, 11.91], ["M5", 69.042, 22.71], ["M5", 69.042, 33.51], ["M5", 69.042, 44.31], ["M5", 69.042, 55.11], ["M5", 69.042, 65.91], ["M5", 69.042, 76.71], ["M5", 69.042, 87.51], ["M5", 69.042, 98.31],
  ["M5", 71.742, 11.91], ["M5", 71.742, 22.71], ["M5", 71.742, 33.51], ["M5", 71.742, 44.31], ["M5", 71.742, 55.11], ["M5", 71.742, 65.91], ["M5", 71.742, 76.71], ["M5", 71.742, 87.51], ["M5", 71.742, 98.31],
  ["M5", 74.442, 11.91], ["M5", 74.442, 22.71], ["M5", 74.442, 33.51], ["M5", 74.442, 44.31], ["M5", 74.442, 55.11], ["M5", 74.442, 65.91], ["M5", 74.442, 76.71], ["M5", 74.442, 87.51], ["M5", 74.442, 98.31],
  ["M5", 77.142, 11.91], ["M5", 77.142, 22.71], ["M5", 77.142, 33.51], ["M5", 77.142, 44.31], ["M5", 77.142, 55.11], ["M5", 77.142, 65.91], ["M5", 77.142, 76.71], ["M5", 77.142, 87.51], ["M5", 77.142, 98.31],
  ["M5", 79.842, 11.91], ["M5", 79.842, 22.71], ["M5", 79.842, 33.51], ["M5", 79.842, 44.31], ["M5", 79.842, 55.11], ["M5", 79.842, 65.91], ["M5", 79.842, 76.71], ["M5", 79.842, 87.51], ["M5", 79.842, 98.31],
  ["M5", 82.542, 11.91], ["M5", 82.542, 22.71], ["M5", 82.542, 33.51], ["M5", 82.542, 44.31], ["M5", 82.542, 55.11], ["M5", 82.542, 65.91], ["M5", 82.542, 76.71], ["M5", 82.542, 87.51], ["M5", 82.542, 98.31],
  ["M5", 85.242, 11.91], ["M5", 85.242, 22.71], ["M5", 85.242, 33.51], ["M5", 85.242, 44.31], ["M5", 85.242, 55.11], ["M5", 85.242, 65.91], ["M5", 85.242, 76.71], ["M5", 85.242, 87.51], ["M5", 85.242, 98.31],
  ["M5", 87.942, 11.91], ["M5", 87.942, 22.71], ["M5", 87.942, 33.51], ["M5", 87.942, 44.31], ["M5", 87.942, 55.11], ["M5", 87.942, 65.91], ["M5", 87.942, 76.71], ["M5", 87.942, 87.51], ["M5", 87.942, 98.31],
  ["M5", 90.642, 11.91], ["M5", 90.642, 22.71], ["M5", 90.642, 33.51], ["M5", 90.642, 44.31], ["M5", 90.642, 55.11], ["M5", 90.642, 65.91], ["M5", 90.642, 76.71], ["M5", 90.642, 87.51], ["M5", 90.642, 98.31],
  ["M5", 93.342, 11.91], ["M5", 93.342, 22.71], ["M5", 93.342, 33.51], ["M5", 93.342, 44.31], ["M5", 93.342, 55.11], ["M5", 93.342, 65.91], ["M5", 93.342, 76.71], ["M5", 93.342, 87.51], ["M5", 93.342, 98.31],
  ["M5", 96.042, 11.91], ["M5", 96.042, 22.71], ["M5", 96.042, 33.51], ["M5", 96.042, 44.31], ["M5", 96.042, 55.11], ["M5", 96.042, 65.91], ["M5", 96.042, 76.71], ["M5", 96.042, 87.51], ["M5", 96.042, 98.31],
  ["M5", 98.742, 11.91], ["M5", 98.742, 22.71], ["M5", 98.742, 33.51], ["M5", 98.742, 44.31], ["M5", 98.742, 55.11], ["M5", 98.742, 65.91], ["M5", 98.742, 76.71], ["M5", 98.742, 87.51], ["M5", 98.742, 98.31],
  ["M5", 101.442, 11.91], ["M5", 101.442, 22.71], ["M5", 101.442, 33.51], ["M5", 101.442, 44.31], ["M5", 101.442, 55.11], ["M5", 101.442, 65.91], ["M5", 101.442, 76.71], ["M5", 101.442, 87.51], ["M5", 101.442, 98.31],
  ["M5", 104.142, 11.91], ["M5", 104.142, 22.71], ["M5", 104.142, 33.51], ["M5", 104.142, 44.31], ["M5", 104.142, 55.11], ["M5", 104.142, 65.91], ["M5", 104.142, 76.71], ["M5", 104.142, 87.51], ["M5", 104.142, 98.31],
  ["M5", 109.542, 11.91], ["M5", 109.542, 22.71], ["M5", 109.542, 33.51], ["M5", 109.542, 44.31], ["M5", 109.542, 55.11], ["M5", 109.542, 65.91], ["M5", 109.542, 76.71], ["M5", 109.542, 87.51], ["M5", 109.542, 98.31],
  ["M5", 114.942, 11.91], ["M5", 114.942, 22.71], ["M5", 114.942, 33.51], ["M5", 114.942, 44.31], ["M5", 114.942, 55.11], ["M5", 114.942, 65.91], ["M5", 114.942, 76.71], ["M5", 114.942, 87.51], ["M5", 114.942, 98.31],
  ["M5", 120.342, 11.91], ["M5", 120.342, 22.71], ["M5", 120.342, 33.51], ["M5", 120.342, 44.31], ["M5", 120.342, 55.11], ["M5", 120.342, 65.91], ["M5", 120.342, 76.71], ["M5", 120.342, 87.51], ["M5", 120.342, 98.31],
]
sources.VSS = [
  ["M5", 1.35, 9.61], ["M5", 1.35, 20.41], ["M5", 1.35, 31.21], ["M5", 1.35, 42.01], ["M5", 1.35, 52.81], ["M5", 1.35, 63.61], ["M5", 1.35, 74.41], ["M5", 1.35, 85.21], ["M5", 1.35, 96.01],
  ["M5", 4.05, 9.61], ["M5", 4.05, 20.41], ["M5", 4.05, 31.21], ["M5", 4.05, 42.01], ["M5", 4.05, 52.81], ["M5", 4.05, 63.61], ["M5", 4.05, 74.41], ["M5", 4.05, 85.21], ["M5", 4.05, 96.01],
  ["M5", 6.75, 9.61], ["M5", 6.75, 20.41], ["M5", 6.75, 31.21], ["M5", 6.75, 42.01], ["M5", 6.75, 52.81], ["M5", 6.75, 63.61], ["M5", 6.75, 74.41], ["M5", 6.75, 85.21], ["M5", 6.75, 96.01],
  ["M5", 9.45, 9.61], ["M5", 9.45, 20.41], ["M5", 9.45, 31.21], ["M5", 9.45, 42.01], ["M5", 9.45, 52.81], ["M5", 9.45, 63.61], ["M5", 9.45, 74.41], ["M5", 9.45, 85.21], ["M5", 9.45, 96.01],
  ["M5", 12.15, 9.61], ["M5", 12.15, 20.41], ["M5", 12.15, 31.21], ["M5", 12.15, 42.01], ["M5", 12.15, 52.81], ["M5", 12.15, 63.61], ["M5", 12.15, 74.41], ["M5", 12.15, 85.21], ["M5", 12.15, 96.01],
  ["M5", 14.85, 9.61], ["M5", 14.85, 20.41], ["M5", 14.85, 31.21], ["M5", 14.85, 42.01], ["M5", 14.85, 52.81], ["M5", 14.85, 63.61], ["M5", 14.85, 74.41], ["M5", 14.85, 85.21], ["M5", 14.85, 96.01],
  ["M5", 17.55, 9.61], ["M5", 17.55, 20.41], ["M5", 17.55, 31.21], ["M5", 17.55, 42.01], ["M5", 17.55, 52.81], ["M5", 17.55, 63.61], ["M5", 17.55, 74.41], ["M5", 17.55, 85.21], ["M5", 17.55, 96.01],
  ["M5", 20.25, 9.61], ["M5", 20.25, 20.41], ["M5", 20.25, 31.21], ["M5", 20.25, 42.01], ["M5", 20.25, 52.81], ["M5", 20.25, 63.61], ["M5", 20.25, 74.41], ["M5", 20.25, 85.21], ["M5", 20.25, 96.01],
  ["M5", 22.95, 9.61], ["M5", 22.95, 20.41], ["M5", 22.95, 31.21], ["M5", 22.95, 42.01], ["M5", 22.95, 52.81], ["M5", 22.95, 63.61], ["M5", 22.95, 74.41], ["M5", 22.95, 85.21], ["M5", 22.95, 96.01],
  ["M5", 25.65, 9.61], ["M5", 25.65, 20.41], ["M5", 25.65, 31.21], ["M5", 25.65, 42.01], ["M5", 25.65, 52.81], ["M5", 25.65, 63.61], ["M5", 25.65, 74.41], ["M5", 25.65, 85.21], ["M5", 25.65, 96.01],
  ["M5", 28.35, 9.61], ["M5", 28.35, 20.41], ["M5", 28.35, 31.21], ["M5", 28.35, 42.01], ["M5", 28.35, 52.81], ["M5", 28.35, 63.61], ["M5", 28.35, 74.41], ["M5", 28.35, 85.21], ["M5", 28.35, 96.01],
  ["M5", 31.05, 9.61], ["M5", 31.05, 20.41], ["M5", 31.05, 31.21], ["M5", 31.05, 42.01], ["M5", 31.05, 52.81], ["M5", 31.05, 63.61], ["M5", 31.05, 74.41], ["M5", 31.05, 85.21], ["M5", 31.05, 96.01],
  ["M5", 33.75, 9.61], ["M5", 33.75, 20.41], ["M5", 33.75, 31.21], ["M5", 33.75, 42.01], ["M5", 33.75, 52.81], ["M5", 33.75, 63.61], ["M5", 33.75, 74.41], ["M5", 33.75, 85.21], ["M5", 33.75, 96.01],
  ["M5", 36.45, 9.61], ["M5", 36.45, 20.41], ["M5", 36.45, 31.21], ["M5", 36.45, 42.01], ["M5", 36.45, 52.81], ["M5", 36.45, 63.61], ["M5", 36.45, 74.41], ["M5", 36.45, 85.21], ["M5", 36.45, 96.01],
  ["M5", 39.15, 9.61], ["M5", 39.15, 20.41], ["M5", 39.15, 31.21], ["M5", 39.15, 42.01], ["M5", 39.15, 52.81], ["M5", 39.15, 63.61], ["M5", 39.15, 74.41], ["M5", 39.15, 85.21], ["M5", 39.15, 96.01],
  ["M5", 41.85, 9.61], ["M5", 41.85, 20.41], ["M5", 41.85, 31.21], ["M5", 41.85, 42.01], ["M5", 41.85, 52.81], ["M5", 41.85, 63.61], ["M5", 41.85, 74.41], ["M5", 41.85, 85.21], ["M5", 41.85, 96.01],
  ["M5", 44.55, 9.61], ["M5", 44.55, 20.41], ["M5", 44.55, 31.21], ["M5", 44.55, 42.01], ["M5", 44.55, 52.81], ["M5", 44.55, 63.61], ["M5", 44.55, 74.41], ["M5", 44.55, 85.21], ["M5", 44.55, 96.01],
  ["M5", 47.25, 9.61], ["M5", 47.25, 20.41], ["M5", 47.25, 31.21], ["M5", 47.25, 42.01], ["M5", 47.25, 52.81], ["M5", 47.25, 63.61], ["M5", 47.25, 74.41], ["M5", 47.25, 85.21], ["M5", 47.25, 96.01],
  ["M5", 49.95, 9.61], ["M5", 49.95, 20.41], ["M5", 49.95, 31.21], ["M5", 49.95, 42.01], ["M5", 49.95, 52.81], ["M5", 49.95, 63.61], ["M5", 49.95, 74.41], ["M5", 49.95, 85.21], ["M5", 49.95, 96.01],
  ["M5", 52.65, 9.61], ["M5", 52.65, 20.41], ["M5", 52.65, 31.21], ["M5", 52.65, 42.01], ["M5", 52.65, 52.81], ["M5", 52.65, 63.61], ["M5", 52.65, 74.41], ["M5", 52.65, 85.21], ["M5", 52.65, 96.01],
  ["M5", 55.35, 9.61], ["M5", 55.35, 20.41], ["M5", 55.35, 31.21], ["M5", 55.35, 42.01], ["M5", 55.35, 52.81], ["M5", 55.35, 63.61], ["M5", 55.35, 74.41], ["M5", 55.35, 85.21], ["M5", 55.35, 96.01],
  ["M5", 58.05, 9.61], ["M5", 58.05, 20.41], ["M5", 58.05, 31.21], ["M5", 58.05, 42.01], ["M5", 58.05, 52.81], ["M5", 58.05, 63.61], ["M5", 58.05, 74.41], ["M5", 58.05, 85.21], ["M5", 58.05, 96.01],
  ["M5", 60.75, 9.61], ["M5", 60.75, 20.41], ["M5", 60.75, 31.21], ["M5", 60.75, 42.01], ["M5", 60.75, 52.81], ["M5", 60.75, 63.61], ["M5", 60.75, 74.41], ["M5", 60.75, 85.21], ["M5", 60.75, 96.01],
  ["M5", 63.45, 9.61], ["M5", 63.45, 20.41], ["M5", 63.45, 31.21], ["M5", 63.45, 42.01], ["M5", 63.45, 52.81], ["M5", 63.45, 63.61], ["M5", 63.45, 74.41], ["M5", 63.45, 85.21], ["M5", 63.45, 96.01],
  ["M5", 66.15, 9.61], ["M5", 66.15, 20.41], ["M5", 66.15, 31.21], ["M5", 66.15, 42.01], ["M5", 66.15, 52.81], ["M5", 66.15, 63.61], ["M5", 66.15, 74.41], ["M5", 66.15, 85.21], ["M5", 66.15, 96.01],
  ["M5", 68.85, 9.61], ["M5", 68.85, 20.41], ["M5", 68.85, 31.21], ["M5", 68.85, 42.01], ["M5", 68.85, 52.81], ["M5", 68.85, 63.61], ["M5", 68.85, 74.41], ["M5", 68.85, 85.21], ["M5", 68.85, 96.01],
  ["M5", 71.55, 9.61], ["M5", 71.55, 20.41], ["M5", 71.55, 31.21], ["M5", 71.55, 42.01], ["M5", 71.55, 52.81], ["M5", 71.55, 63.61], ["M5", 71.55, 74.41], ["M5", 71.55, 85.21], ["M5", 71.55, 96.01],
  ["M5", 74.25, 9.61], ["M5", 74.25, 20.41], ["M5", 74.25, 31.21], ["M5", 74.25, 42.01], ["M5", 74.25, 52.81], ["M5", 74.25, 63.61], ["M5", 74.25, 74.41], ["M5", 74.25, 85.21], ["M5", 74.25, 96.01],
  ["M5", 76.95, 9.61], ["M5", 76.95, 20.41], ["M5", 76.95, 31.21], ["M5", 76.95, 42.01], ["M5", 76.95, 52.81], ["M5", 76.95, 63.61], ["M5", 76.95, 74.41], ["M5", 76.95, 85.21], ["M5", 76.95, 96.01],
  ["M5", 79.65, 9.61], ["M5", 79.65, 20.41], ["M5", 79.65, 31.21], ["M5", 79.65, 42.01], ["M5", 79.65, 52.81], ["M5", 79.65, 63.61], ["M5", 79.65, 74.41], ["M5", 79.65, 85.21], ["M5", 79.65, 96.01],
  ["M5", 82.35, 9.61], ["M5", 82.35, 20.41], ["M5", 82.35, 31.21], ["M5", 82.35, 42.01], ["M5", 82.35, 52.81], ["M5", 82.35, 63.61], ["M5", 82.35, 74.41], ["M5", 82.35, 85.21], ["M5", 82.35, 96.01],
  ["M5", 85.05, 9.61], ["M5", 85.05, 20.41], ["M5", 85.05, 31.21], ["M5", 85.05, 42.01], ["M5", 85.05, 52.81], ["M5", 85.05, 63.61], ["M5", 85.05, 74.41], ["M5", 85.05, 85.21], ["M5", 85.05, 96.01],
  ["M5", 87.75, 9.61], ["M5", 87.75, 20.41], ["M5", 87.75, 31.21], ["M5", 87.75, 42.01], ["M5", 87.75, 52.81], ["M5", 87.75, 63.61], ["M5", 87.75, 74.41], ["M5", 87.75, 85.21], ["M5", 87.75, 96.01],
  ["M5", 90.45, 9.61], ["M5", 90.45, 20.41], ["M5", 90.45, 31.21], ["M5", 90.45, 42.01], ["M5", 90.45, 52.81], ["M5", 90.45, 63.61], ["M5", 90.45, 74.41], ["M5", 90.45, 85.21], ["M5", 90.45, 96.01],
  ["M5", 93.15, 9.61], ["M5", 93.15, 20.41], ["M5", 93.15, 31.21], ["M5", 93.15, 42.01], ["M5", 93.15, 52.81], ["M5", 93.15, 63.61], ["M5", 93.15, 74.41], ["M5", 93.15, 85.21], ["M5", 93.15, 96.01],
  ["M5", 95.85, 9.61], ["M5", 95.85, 20.41], ["M5", 95.85, 31.21], ["M5", 95.85, 42.01], ["M5", 95.85, 52.81], ["M5", 95.85, 63.61], ["M5", 95.85, 74.41], ["M5", 95.85, 85.21], ["M5", 95.85, 96.01],
  ["M5", 98.55, 9.61], ["M5", 98.55, 20.41], ["M5", 98.55, 31.21], ["M5", 98.55, 42.01], ["M5", 98.55, 52.81], ["M5", 98.55, 63.61], ["M5", 98.55, 74.41], ["M5", 98.55, 85.21], ["M5", 98.55, 96.01],
  ["M5", 101.25, 9.61], ["M5", 101.25, 20.41], ["M5", 101.25, 31.21], ["M5", 101.25, 42.01], ["M5", 101.25, 52.81], ["M5", 101.25, 63.61], ["M5", 101.25, 74.41], ["M5", 101.25, 85.21], ["M5", 101.25, 96.01],
  ["M5", 103.95, 9.61], ["M5", 103.95, 20.41], ["M5", 103.95, 31.21], ["M5", 103.95, 42.01], ["M5", 103.95, 52.81], ["M5", 103.95, 63.61], ["M5", 103.95, 74.41], ["M5", 103.95, 85.21], ["M5", 103.95, 96.01],
  ["M5", 109.35, 9.61], ["M5", 109.35, 20.41], ["M5", 109.35, 31.21], ["M5", 109.35, 42.01], ["M5", 109.35, 52.81], ["M5", 109.35, 63.61], ["M5", 109.35, 74.41], ["M5", 109.35, 85.21], ["M5", 109.35, 96.01],
  ["M5", 114.75, 9.61], ["M5", 114.75, 20.41], ["M5", 114.75, 31.21], ["M5", 114.75, 42.01], ["M5", 114.75, 52.81], ["M5", 114.75, 63.61], ["M5", 114.75, 74.41], ["M5", 114.75, 85.21], ["M5", 114.75, 96.01],
  ["M5", 120.15, 9.61], ["M5", 120.15, 20.41], ["M5", 120.15, 31.21], ["M5", 120.15, 42.01], ["M5", 120.15, 52.81], ["M5", 120.15, 63.61], ["M5", 120.15, 74.41], ["M5", 120.15, 85.21], ["M5", 120.15, 96.01],
]
