# Tile routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports

# Global routes
# Only M6 and M7 cross the partitions and the macro, whose obstructions take the layers below.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 5
puts "route: [buffer_bare_ports] ports buffered again after repair"
detailed_placement

# Detailed routes
detailed_route -output_drc $reports/route_drc.rpt
check_wiring

# Timing of the routed tile
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 10 > $reports/route_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/route_hold_ff.rpt
puts "route: worst setup slack [format %.1f [worst_slack -max -corner ss]] ps at SS, worst hold slack [format %.1f [worst_slack -min -corner ff]] ps at FF"

# Save the routes
write_def $build/6_route.def
puts "route: wrote $build/6_route.def"
