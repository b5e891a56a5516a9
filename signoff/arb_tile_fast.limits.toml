# Tile top limits, 1.125 GHz grade

kind = "block"
kit = "asap7"

# Twice the top estimate of 14,000 cells of its own
cells = 28000

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Core clock at 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

# Fabric clock at 400 MHz
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# Lane clock of the logical-PHY macro
[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.028]

# Crossbar ingress and credit returns, in ps as at the base grade
[[timing.port]]
name = ["xb*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite register slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Top share of the 2.5% drop, to the partitions' and the macro's pins
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Logical-PHY macro power for the drop analysis
[power]
macro_mw = { lphy_quad = 60.0 }

# One flit per 8 cycles on every port
[[goal]]
figure = "bench_port_bytes_per_kcycle"
min = 32000

# Idle queue head to the macro
[[goal]]
figure = "bench_idle_latency_cycles"
max = 8

# Outline of the base grade: 619.704 x 114.480 um
[[goal]]
figure = "die_area_um2"
max = 70950
