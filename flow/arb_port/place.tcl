# arb_port placement

source [file dirname [info script]]/setup.tcl
load_stage 3_pdn
read_constraints func
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells a first time
global_placement -skip_io -density $place_density

# Stitch the chains and build the scan_en tree
# Both come before the timing-driven placement, whose repair would otherwise buffer scan_en its own way.
scan_stitch $scan_chains
scan_enable_tree 24 16 BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R

# Place the pins, ties and port buffers
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  {*}[macro_edge_exclusions 1.0]
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Place for timing
global_placement -timing_driven -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Stop on a fault that a later stage can't mend
check_macros
check_supplies
check_constraints
check_vt_share $slvt_share_max

save_stage 4_place
report_placement $build/reports/place

# Route once for the congestion map, and keep nothing of it
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/place_congestion.rpt -allow_congestion
report_congestion $build/reports/place_congestion.rpt
