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

# Register files with the project's two-port models
[[macro]]
name = "fakeregfile_64x64"
model = ["views/regfile/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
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
