# arb_port clock tree

source [file dirname [info script]]/setup.tcl
load_stage 4_place
read_constraints func
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires on M5
# The platform prices clock wires at 51 ohm/um, where the tree will be routed on M5 at 19.
set_wire_rc -clock -layer M5

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Setup, then hold with a margin for the extracted wires
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_supplies
check_constraints
check_vt_share $slvt_share_max
save_stage 5_cts
report_placement $build/reports/cts
report_clock_skew
