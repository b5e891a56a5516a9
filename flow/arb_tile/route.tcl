# Tile detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
free_scan_enable

# Route in detail only what global routing has nearly closed
# A route takes many times as long as the stages before it, so a miss is mended there first.
estimate_parasitics -global_routing
set setup_ss [worst_slack -max -corner ss]
if {$setup_ss < -$route_setup_floor} {
  error "route: setup slack [format %.1f $setup_ss] ps at SS on the global routes, beyond the $route_setup_floor ps that routing may close"
}

# Route signals from M2 up
# A wire that the router draws on M1 over a cell's V0 breaks rule V0.M1.AUX.3, as at the partition.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair setup and hold on extracted wires, and route what changed
set_extraction_rules_file $platform/rcx_patterns.rules
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args $extraction
detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 0
check_antennas -report_file $reports/antennas.rpt

# Fill the rows
filler_placement $fill_cells
check_placement

# Trace the top's chains once more
source [file join [file dirname [info script]] scan.tcl]
foreach chain {8 9} {
  puts "route: scan chain $chain passes [trace_chain $chain] flops"
}

# Timing on extracted wires
save_tile_stage 6_route
extract_parasitics -for_timing {*}$extraction
write_spef $build/6_route.spef
report_checks -corner ss -path_delay max -group_path_count 10 > $reports/route_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/route_hold_ff.rpt
report_stage_timing route
puts "route: [router_violations $reports/route_drc.rpt] router violations, [check_wiring] wiring faults"

# Estimate the static drop from the feed points at SS
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the values of
# the extraction rules. The macro draws the power that the limits give it. The partition's view
# carries none, so its share is left to sign-off, which takes it from the partition's own run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set limits [open $root/signoff/arb_tile.limits.toml]
if {![regexp {lphy_quad\s*=\s*([0-9.]+)} [read $limits] -> lphy_mw]} {
  error "route: the limits give lphy_quad no power"
}
close $limits
set_pdnsim_inst_power -inst u_lphy -power [expr {$lphy_mw / 1000.0}] -corner ss
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -vsrc $build/reports/power_sources_$net.csv \
    -voltage_file $reports/drop_$net.csv
}
