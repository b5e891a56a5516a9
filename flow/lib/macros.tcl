# Register-file macros found by query

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc queue_members {names queue} {
  set pattern [dict get $::queue_patterns $queue]
  lsearch -all -inline -glob $names $pattern
}

# Find the four data SRAMs of a queue, in the RTL's order of bits
proc data_srams {queue} {
  set rams [queue_members [macros_of fakeregfile_64x64] $queue]
  if {[llength $rams] != 4} { error "queue $queue has [llength $rams] data SRAMs: $rams" }
  return $rams
}

proc descriptor_sram {queue} {
  set rams [queue_members [macros_of fakeregfile_32x46] $queue]
  if {[llength $rams] != 1} { error "queue $queue has [llength $rams] descriptor SRAMs: $rams" }
  return [lindex $rams 0]
}

proc fix_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
  }
}

proc report_floorplan {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macro %-60s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  set rows [llength [$block getRows]]
  set taps 0
  foreach inst [$block getInsts] { if {[string match TAPCELL* [[$inst getMaster] getName]]} { incr taps } }
  puts "rows $rows, taps $taps"
}
