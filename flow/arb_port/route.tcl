# arb_port routing

source [file dirname [info script]]/setup.tcl
load_stage 5_cts
read_constraints func
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Global route and repair on its wires
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route and fill
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M5 -verbose 1
filler_placement $fill_cells
global_connect
check_supplies

save_stage 6_route
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_placement $build/reports/route
