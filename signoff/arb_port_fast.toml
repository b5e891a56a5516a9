# Port partition arb_port at 1.125 GHz

# The grade takes the feed points, budgets and macros of arb_port and the limits of its own period,
# and is built into build folders of its own (make signoff-fast passes their root as fast).
# The drop analysis is fed only where the top's grid lands on the M5 straps, so that the straps between
# landings count in the partition's share. The points are generated from the landings that the top's
# grid step records (make port-sources).
include = ["signoff/arb_port_fast.limits.toml", "signoff/arb_port.sources.toml"]
design = "designs/arb_port_fast.json"

[vars]
fast = "build/fast"

[files]
synth = "$fast/arb_port/1_synth.v"
def = "$fast/arb_port/6_route.def"
gds = "$fast/arb_port/views/arb_port.gds"

# The constraints take the period of core_clk from the configuration
[[mode]]
name = "func"
sdc = ["constraints/arb_port.func.sdc"]
vars = { CORE_PERIOD_NS = "0.888889" }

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
lib = { slow = "$fast/arb_port/macro_power/fakeregfile_64x64.lib", typical = "$fast/arb_port/macro_power/fakeregfile_64x64.lib", fast = "$fast/arb_port/macro_power/fakeregfile_64x64.lib" }
model = ["views/regfile/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$fast/arb_port/macro_power/fakeregfile_32x46.lib", typical = "$fast/arb_port/macro_power/fakeregfile_32x46.lib", fast = "$fast/arb_port/macro_power/fakeregfile_32x46.lib" }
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

# Bits 45:6 of the descriptor are the crossbar's own routing tag, which the
# interface specification (Message format) says the partition ignores
[[allow]]
what = "unread_input"
names = ["xb_desc[6]", "xb_desc[7]", "xb_desc[8]", "xb_desc[9]", "xb_desc[10]", "xb_desc[11]", "xb_desc[12]", "xb_desc[13]", "xb_desc[14]", "xb_desc[15]", "xb_desc[16]", "xb_desc[17]", "xb_desc[18]", "xb_desc[19]", "xb_desc[20]", "xb_desc[21]", "xb_desc[22]", "xb_desc[23]", "xb_desc[24]", "xb_desc[25]", "xb_desc[26]", "xb_desc[27]", "xb_desc[28]", "xb_desc[29]", "xb_desc[30]", "xb_desc[31]", "xb_desc[32]", "xb_desc[33]", "xb_desc[34]", "xb_desc[35]", "xb_desc[36]", "xb_desc[37]", "xb_desc[38]", "xb_desc[39]", "xb_desc[40]", "xb_desc[41]", "xb_desc[42]", "xb_desc[43]", "xb_desc[44]", "xb_desc[45]"]
reason = "the crossbar's routing tag in the descriptor is not used by the partition"
