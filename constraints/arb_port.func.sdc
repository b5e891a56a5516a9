# arb_port functional mode
source /opt/signoff/sdc.tcl

# Core clock
# The period comes from the configuration (CORE_PERIOD_NS), so that every speed grade reads this file.
set core_period [format %.3f [expr {$::env(CORE_PERIOD_NS) * 1000.0}]]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# Scan shift is off in functional mode, so the SI pins and the scan_en tree are not timed here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Loads at the ports
set crossbar_outputs [get_ports {xb_ready xb_crd_*}]
set spine_outputs [get_ports {tx_valid tx_sof tx_data* sts_*}]
set_load 2 $crossbar_outputs
set_load 22 $spine_outputs
set_load 2 [get_ports scan_out*]

# Drivers at the ports
set crossbar_inputs [get_ports {xb_valid xb_chan* xb_sop xb_desc* xb_data* xb_rxcrd_*}]
set spine_inputs [get_ports {core_rst_n tx_ready lp_* cfg_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $crossbar_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $spine_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in* scan_en}]

# Crossbar interface
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 465 $crossbar_inputs
set_input_delay {*}$outside -min 20 $crossbar_inputs
set_output_delay {*}$outside -max 460 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# Spine interface
set_input_delay {*}$outside -max 210 $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs
set_output_delay {*}$outside -max 150 $spine_outputs
set_output_delay {*}$outside -min -45 $spine_outputs

# Scan chain ports
set_input_delay {*}$outside -max 210 [get_ports scan_in*]
set_input_delay {*}$outside -min 25 [get_ports scan_in*]
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min -45 [get_ports scan_out*]

# Slew at the outputs, which drive wires of the top
set_max_transition 150 [all_outputs]
