# Tile timing ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set reports $build/reports
set block [ord::get_db_block]
free_scan_enable

# Report timing and limits at both corners
proc report_eco_timing {when} {
  foreach corner {ss ff} {
    puts [format "eco: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "eco: $when, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    and [sta::max_fanout_violation_count] fanout violations"
}

# List the pins of a net, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# Time the routed stage on its extracted wires
foreach corner {ss ff} { read_spef -corner $corner $build/6_route.spef }
report_eco_timing before

# Record the cells and nets as routed
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair what misses its limit or margin
# A design that meets them all passes through unchanged, because hold repair would otherwise
# pad ends that meet hold narrowly.
global_route -start_incremental
set repairs {}

# Run the configuration's own step ahead of the repairs, where its settings give one
if {[llength [info procs before_eco_repair]]} { before_eco_repair }
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limit_violations > 0} {
  repair_design
  lappend repairs limits
}
if {min([worst_slack -max -corner ss], [worst_slack -max -corner ff]) < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
  lappend repairs setup
}
if {min([worst_slack -min -corner ss], [worst_slack -min -corner ff]) < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin
  lappend repairs hold
}
puts "eco: repaired [expr {[llength $repairs] ? [join $repairs {, }] : {nothing}}]"
puts "eco: [buffer_bare_ports] ports buffered again after repair"

# Sort the cells into unchanged, resized, moved and new
set unchanged {}
set changed {}
set counts {added 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr counts added
    lappend changed $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict incr counts resized
    lappend changed $inst
  } elseif {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    dict incr counts moved
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]] + [dict get $counts added]}]
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved,\
  $removed removed"

# Legalize the changed cells around the locked unchanged ones
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental

# Take the wires off the nets whose pins or cells changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $touched] nets touched, $unwired of them still wired before the route"

# Route the touched nets, then fill the rows
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/eco_drc.rpt -verbose 0
check_antennas -report_file $reports/eco_antennas.rpt

# Trace the top's chains once more
foreach chain {8 9} {
  puts "eco: scan chain $chain passes [trace_chain $chain] flops"
}

# Save the stage and its netlist
save_tile_stage 7_eco
write_verilog $build/7_eco.v

# Time the repaired stage on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build/7_eco.spef }
report_checks -corner ss -path_delay max -group_path_count 10 > $reports/eco_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/eco_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
report_eco_timing after
puts "eco: [router_violations $reports/eco_drc.rpt] router violations"
