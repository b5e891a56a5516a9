# Tile global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
free_scan_enable

# Route on the grid
# Only M6 and M7 cross the partitions and the macro, whose obstructions take the layers below.
# Without -allow_congestion the router stops on any overflow that it leaves.
global_route -congestion_report_file $reports/congestion.rpt
puts "groute: routed with no overflow"
estimate_parasitics -global_routing

# Repair setup and hold on the routes, then route what moved
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "groute: [buffer_bare_ports] ports buffered again after repair"
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Timing on the routes
report_checks -corner ss -path_delay max -group_path_count 10 > $reports/groute_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/groute_hold_ff.rpt
report_stage_timing groute

# Save the routes
save_tile_stage 6_1_groute
