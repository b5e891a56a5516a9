# Tile top arb_tile with the read-only write ECO

# The ECO refuses writes to ID and STATUS on the routed arb_tile (make eco-ro-write-tile).
# Its design and synthesized netlist are the patched copy's, its partition the trunk's.
# The feed points of the drop analysis are generated from the grid's M9 straps (make tile-sources).
include = ["signoff/arb_tile.limits.toml", "signoff/arb_tile.sources.toml"]
design = "build/ro_write/src/design.json"

# The partition's views and GDS come from its own build
[vars]
port_views = "build/arb_port/views"
tile_build = "build/arb_tile"
eco_build = "build/arb_tile_ro_write"

[files]
synth = "$eco_build/synth/synth.v"
def = "$eco_build/8_ro_write.def"
gds = "$eco_build/views/arb_tile.gds"

# The ECO's start is the configuration's routed tile, and only the metal of the changed nets may differ
# The ECO routes up to M5. The nets that it taps are routed anew, and their old wiring goes with
# them: in this tile net3, net7 and net8 reached M6 and net8 M7, so every layer above M7 is kept with
# the cells, their places, the clock tree and the pins. M1 and M2 cannot be kept, because every spare
# pin is on M1 and is reached over V1 and M2.
[frozen]
start = "$tile_build/7_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "A metal-only ECO connects unused spare gates of the routed tile and routes the changed nets with every other net held, so no cell is added, removed, resized or moved, the clock tree and the pins stay, and the layers above the highest that the changed nets' wiring reaches keep every shape."

# No cell may change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change file's 10 new nets and the 11 buffered port nets that it reads, and the tie nets
# of the two groups that it uses
[[goal]]
figure = "nets_rerouted"
max = 23

# The constraints take the period of core_clk from the configuration
[[mode]]
name = "func"
sdc = ["constraints/arb_tile.func.sdc"]
vars = { CORE_PERIOD_NS = "0.941176" }

[[mode]]
name = "shift"
sdc = ["constraints/arb_tile.shift.sdc"]
vars = { CORE_PERIOD_NS = "0.941176" }

# Port partition, hardened at its own level
[[macro]]
name = "arb_port"
lef = "$port_views/arb_port.lef"
gds = "$port_views/arb_port.gds"
lib = { slow = "$port_views/arb_port_ss.lib", typical = "$port_views/arb_port_tt.lib", fast = "$port_views/arb_port_ff.lib" }

# Logical-PHY macro, a black box with the project's views
[[macro]]
name = "lphy_quad"
lef = "views/lphy_quad/lphy_quad.lef"
lib = { slow = "views/lphy_quad/lphy_quad_ss.lib", typical = "views/lphy_quad/lphy_quad_tt.lib", fast = "views/lphy_quad/lphy_quad_ff.lib" }
model = ["tb/lphy_quad_model.sv"]

# Register files of the partition, with the project's two-port models
[[macro]]
name = "fakeregfile_64x64"
model = ["views/regfile/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["views/regfile/fakeregfile_32x46.v"]

# Ports that the specification gives no budget
# Scan ports take the crossbar's budgets in both modes, and in shift mode every port keeps its
# functional delays against the 10 ns clocks.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["xb*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and the scan enable, which have no port delay
[[timing.port]]
name = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# Ports that meet only the macro
[[timing.analog_port]]
name = ["lane_*"]
reason = "The lane words, lane_clk and lane_rst_n run straight between the ports and the macro's pins, a stub of 0.27 um inside the macro's halo at the die's south edge, so there is no room for a buffer (the design review, DR-13). The PHY team times them from the macro's pins."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lphy.link_up"]
reason = "The macro's link state on lane_clk, into the two-flop synchronizer of lphy_if."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q"]
reason = "The register request flag from fab_clk into core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q", "u_core_reset.rst_sync_n"]
reason = "The register ack and the synchronized core reset from core_clk into fab_clk."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
reason = "The held access, stable from the request's rise to the ack and sampled after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
reason = "The read data, held from the access to the next request and taken after the synchronized ack."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "Asserted asynchronously and released through each domain's reset synchronizer."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched by location after the first global placement; until then scan_out 8 and 9 are tied low and scan_in 8 and 9 are open."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only bit 1 of the transfer type is read."
