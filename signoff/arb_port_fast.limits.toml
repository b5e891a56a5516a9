# Port partition limits, 1.125 GHz grade

kind = "block"
kit = "asap7"

# Twice the partition estimate of 23,000 cells
cells = 46000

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

# Partition share of the 2.5% drop
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for the drop analysis, scaled from 1.0625 to 1.125 GHz
[power]
macro_mw = { fakeregfile_64x64 = 2.65, fakeregfile_32x46 = 1.06 }

# Outline of the base grade: 122.040 x 105.840 um
[[goal]]
figure = "die_area_um2"
max = 12920
