# arb_port clock tree

set view_corners {SS FF}
source [file dirname [info script]]/setup.tcl
load_stage 4_place
read_constraints func
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires on M5
# The platform prices clock wires at 51 ohm/um, where the tree will be routed on M5 at 19.
set_wire_rc -clock -layer M5

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Keep the spare flops, which are sinks of the tree by now
keep_spare_flops

# Read the constraints again
# Port budgets count from the mean arrival of the tree, which exists only now.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_skew $port_skew_max $clock_slew_max

# Repair setup, then hold with a margin for the extracted wires, at both corners
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_supplies
check_constraints
check_vt_share $slvt_share_max
save_stage 5_cts
report_placement $build/reports/cts
report_port_skew $port_skew_max $clock_slew_max
report_clock_skew
