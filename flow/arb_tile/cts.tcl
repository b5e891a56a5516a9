# Tile clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
set reports $build/reports

# Take lane_clk off the macro while the tree is built
# lane_clk meets only the macro's pin, on which its port lies, so it must get no tree.
set lane_clock_pin [[ord::get_db_block] findITerm u_lphy/lane_clk]
set lane_clock_net [$lane_clock_pin getNet]
unset_dont_touch [get_nets [$lane_clock_net getName]]
$lane_clock_pin disconnect

# Clock trees
# The partitions and the macro bring their own insertion in their Liberty, so the tree drives
# their clock pins that much ahead of the top's registers. Skew is bounded, or the builder
# spends it on timing.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30
$lane_clock_pin connect $lane_clock_net
set_dont_touch [get_nets [$lane_clock_net getName]]
report_clock_skew > $reports/cts_skew.rpt

# Keep the spare flops, which are sinks of the trees by now
keep_spare_flops

# Read the constraints again
# Port budgets count from the mean arrival of the tree, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement

# Check the macro's early clock
# Its clk pin must come 160 ps ahead of the mean arrival at the registers, its own insertion.
# The tree is balanced at SS, where the lead is held; at FF the tree is faster and the lead
# shrinks, while the data sheet keeps its 160 ps, so that corner is only reported.
foreach scene {ss ff} {
  set lead [expr {[mean_clock_arrival core_clk $scene] - [pin_arrival u_lphy/clk $scene]}]
  puts "cts: u_lphy/clk [format %.1f $lead] ps ahead of the mean register arrival at $scene"
  if {$scene eq "ss" && abs($lead - 160) > 30} {
    error "cts: u_lphy/clk leads by [format %.1f $lead] ps at $scene, not 160 ps"
  }
}
report_partition_clocks

# Report the lead of each station's data clock gate
# tx_valid of a partition ends at the gate's enable, so the partition's output budget holds
# only as far as the gate is clocked with the registers.
foreach station {0 1 2 3} {
  foreach scene {ss ff} {
    set gate u_station$station.u_data_gate
    set lead [expr {[mean_clock_arrival core_clk $scene] - [pin_arrival $gate.u_cell/CLK $scene]}]
    puts "cts: $gate leads the mean register arrival by [format %.1f $lead] ps at $scene"
  }
}

# Repair setup and hold at both corners, then legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "cts: [buffer_bare_ports] ports buffered again after repair"
detailed_placement
check_placement

# Timing behind the tree
report_checks -corner ss -path_delay max -group_path_count 10 > $reports/cts_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/cts_hold_ff.rpt
report_clock_skew >> $reports/cts_skew.rpt
puts "cts: worst setup slack [format %.1f [worst_slack -max -corner ss]] ps at SS, worst hold slack [format %.1f [worst_slack -min -corner ff]] ps at FF"

# Save the tree
save_tile_stage 5_cts
