# Port partition arb_port after the credit-return ECO (release 1.2)

# The layout is release 1.1's routed partition at LOOKAHEAD 5 with the ECO's cells and wires added
# (tools/eco_crd_due.mk), and the design is the patched copy of the sources (make eco-crd-due-src).
# Equivalence compares the layout with the patched RTL, synthesized with the released script.
include = ["signoff/arb_port.limits.toml", "signoff/arb_port.sources.toml"]
design = "build/crd_due/src/designs/arb_port.json"

[files]
synth = "build/crd_due/arb_port/1_synth.v"
def = "build/crd_due/arb_port/7_eco.def"
gds = "build/crd_due/arb_port/views/arb_port.gds"

# The start is release 1.1's routed partition, read by OpenROAD from its DEF (make eco-crd-due-start).
# The fill and decap cells that stood in the sites that the new cells take are listed in
# build/crd_due/arb_port/eco_removed_fill.txt. The check counts no fill as a change, so they need no
# exception: listed, each was refused as matching no change.
[frozen]
start = "build/crd_due/start/arb_port.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The ECO places its new cells in free sites with every start cell locked, so no start cell moves, and the partition keeps the ports, pins, pin order and outline on which the frozen tile is built."

# Goals of the ECO, which the term search confirms before the layout edit (terms.rpt)
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# The plan's default of 100 rerouted nets does not hold once the request muxes are folded into the holds
# gates' inputs, which the pick's setup paths at SS need. The patch itself changes the pins of 106 nets
# (49 new, 48 start nets that its cells read, 9 that give up pick pins), of which 35 come from the folding
# (26 holds-gate inputs and 9 gated inputs). The layout edit joins 7 clock-leaf, scan-enable and chain nets,
# and the router releases 11 start nets whose M1 or M2 wires cross a new scan flop and 5 held next to a
# pin-access conflict between two patch nets. Sign-off counts 123 of those 129 routed nets as rerouted,
# so the goal is set from that count.
[[goal]]
figure = "nets_rerouted"
max = 125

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

# Bits 45:6 of the descriptor are the crossbar's own routing tag, which the
# interface specification (Message format) says the partition ignores
[[allow]]
what = "unread_input"
names = ["xb_desc[6]", "xb_desc[7]", "xb_desc[8]", "xb_desc[9]", "xb_desc[10]", "xb_desc[11]", "xb_desc[12]", "xb_desc[13]", "xb_desc[14]", "xb_desc[15]", "xb_desc[16]", "xb_desc[17]", "xb_desc[18]", "xb_desc[19]", "xb_desc[20]", "xb_desc[21]", "xb_desc[22]", "xb_desc[23]", "xb_desc[24]", "xb_desc[25]", "xb_desc[26]", "xb_desc[27]", "xb_desc[28]", "xb_desc[29]", "xb_desc[30]", "xb_desc[31]", "xb_desc[32]", "xb_desc[33]", "xb_desc[34]", "xb_desc[35]", "xb_desc[36]", "xb_desc[37]", "xb_desc[38]", "xb_desc[39]", "xb_desc[40]", "xb_desc[41]", "xb_desc[42]", "xb_desc[43]", "xb_desc[44]", "xb_desc[45]"]
reason = "the crossbar's routing tag in the descriptor is not used by the partition"
