# Stage reports

# Add up the areas of cells, taps and SRAMs, fill left out
proc design_area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  dict create core $core_area cells $cells taps $taps macros $macros count $count
}

# Report utilization against the target, and the core that the target would need
proc report_utilization {target} {
  set figures [design_area_figures]
  dict with figures {
    set used [expr {$cells + $taps + $macros}]
    puts [format "utilization: %.1f%% of a %.1f um2 core (cells %.1f, taps %.1f, SRAMs %.1f um2, %d cells), target %.0f%%" \
      [expr {100 * $used / $core}] $core $cells $taps $macros $count [expr {100 * $target}]]
    puts [format "utilization: %.0f%% would need a core of %.1f um2, %.2f um square" \
      [expr {100 * $target}] [expr {$used / $target}] [expr {sqrt($used / $target)}]]
  }
}

# Write the timing, cell and electrical reports of a stage
proc report_placement {prefix} {
  file mkdir [file dirname $prefix]
  report_utilization $::utilization_target
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
  report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $prefix.endpoints.rpt
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
  report_cell_usage > $prefix.cells.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}

# Sum the overflow of a congestion report
proc report_congestion {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set edges 0
  set overflow 0
  foreach {all count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr edges
    incr overflow $count
  }
  puts "overflow: $edges gcell edges over capacity, $overflow tracks in all"
}

# Count the markers that the detailed router left
proc report_drc_count {file} {
  if {![file exists $file]} { stage_error "the router wrote no report $file" }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "drc: $count violations after detailed routing"
  return $count
}
