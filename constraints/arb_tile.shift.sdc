# arb_tile scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
set shift_period 10000
set core_period $shift_period
set fab_period $shift_period
set lane_period $shift_period
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The macro's clk pin has its 160 ps insertion from its Liberty alone, as in functional mode.

# Shift is on, so every register loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro's data sheet gives one set of figures for every corner, so its views count as
# typical only and take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */lphy_quad]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */lphy_quad]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Crossbar ports
set core_edge [at_mean_arrival core_clk]
set crossbar_inputs [get_ports {xb?_valid xb?_chan* xb?_sop xb?_desc* xb?_data* xb?_rxcrd_*}]
set crossbar_outputs [get_ports {xb?_ready xb?_crd_*}]
set_input_delay {*}$core_edge -max 420 $crossbar_inputs
set_input_delay {*}$core_edge -min 0 $crossbar_inputs
set_output_delay {*}$core_edge -max 400 $crossbar_outputs
set_output_delay {*}$core_edge -min 0 $crossbar_outputs

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_edge -max 420 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 400 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# AHB-Lite ports
set fab_edge [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fab_edge -max 1250 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 1250 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# Fabric scan chain
set_input_delay {*}$fab_edge -max 1250 [get_ports {scan_in[9]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fab_edge -max 1250 [get_ports {scan_out[9]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[9]}]

# PHY column
# The lane words leave the macro's pins with no cell between (the design review, DR-13). The
# functional half lane period is kept outside.
set_output_delay -clock lane_clk -max 500 [get_ports lane_data*]
set_output_delay -clock lane_clk -min 0 [get_ports lane_data*]

# Crossings keep their functional bounds, a core period of the configuration (CORE_PERIOD_NS).
set crossing_bound [format %.3f [expr {$::env(CORE_PERIOD_NS) * 1000.0}]]

# Link state from lane_clk into core_clk
# link_up passes the two-flop synchronizer in lphy_if. Bound it to a core period so that the
# synchronizer sees each change within one cycle.
set_max_delay -ignore_clock_latency $crossing_bound -through [get_pins {u_lphy/link_up*}] -to [get_cells {u_lphy_if.u_link_sync.first*}]
set_false_path -hold -through [get_pins {u_lphy/link_up*}] -to [get_cells {u_lphy_if.u_link_sync.first*}]

# Register request from fab_clk into core_clk
# The request flag passes a two-flop synchronizer. Bounded to a core period, as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_bridge.req_q*}] -to [get_cells {u_bridge.u_req_sync.first*}]
set_false_path -hold -from [get_cells {u_bridge.req_q*}] -to [get_cells {u_bridge.u_req_sync.first*}]

# Held access from fab_clk into core_clk
# Address, data and direction are held from the request's rise until the ack, and the core samples
# them only after the synchronized request, two core cycles later at least. One core period bounds
# their skew against the request.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_bridge.hold_*}] -to [get_cells {u_bridge.reg_write* u_bridge.reg_addr* u_bridge.reg_wdata*}]
set_false_path -hold -from [get_cells {u_bridge.hold_*}] -to [get_cells {u_bridge.reg_write* u_bridge.reg_addr* u_bridge.reg_wdata*}]

# Register ack and core reset state from core_clk into fab_clk
# Both pass two-flop synchronizers on fab_clk. One core period is well inside the fabric cycle.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_bridge.ack_q*}] -to [get_cells {u_bridge.u_ack_sync.first*}]
set_false_path -hold -from [get_cells {u_bridge.ack_q*}] -to [get_cells {u_bridge.u_ack_sync.first*}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_core_reset.rst_sync_n*}] -to [get_cells {u_bridge.u_core_ready_sync.first*}]
set_false_path -hold -from [get_cells {u_core_reset.rst_sync_n*}] -to [get_cells {u_bridge.u_core_ready_sync.first*}]

# Read data from core_clk into fab_clk
# core_rdata is held from the access until the next request, and the fabric side takes it only
# after the synchronized ack. One core period bounds its skew against the ack.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_bridge.core_rdata*}] -to [get_cells {u_bridge.fab_rdata*}]
set_false_path -hold -from [get_cells {u_bridge.core_rdata*}] -to [get_cells {u_bridge.fab_rdata*}]

# Reset inputs
# core_rst_n and fab_rst_n are asynchronous and reach only the clear pins of their reset
# synchronizers, whose second stage takes the release. The crossing bound holds their arrival.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# The lane reset goes straight to the macro, which takes it asynchronously. Bounded to the
# functional lane period.
set_max_delay -ignore_clock_latency 1000 -to [get_pins {u_lphy/lane_rst_n}]
