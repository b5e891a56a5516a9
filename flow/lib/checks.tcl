# Checks that stop a stage

proc stage_error {message} {
  puts "ERROR: $message"
  error $message
}

# Check that every supply pin is on its net and that the grid is whole
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} { puts "unconnected supply: [$inst getName]/[$mterm getName]" }
      }
    }
  }
  if {$open} { stage_error "$open supply pins are not on their net" }
  foreach net {VDD VSS} { check_power_grid -net $net }
  puts "supplies: every supply pin connected"
}

# Check that the macros lie inside the die, on the grid, apart and fixed, as their LEF allows
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set bad 0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { puts "macro $name is not fixed"; incr bad }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the die"
      incr bad
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { puts "macro $name is off the manufacturing grid"; incr bad }
    set orient [$inst getOrient]
    set allowed R0
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {$orient ni $allowed} { puts "macro $name has orientation $orient outside $allowed"; incr bad }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr bad
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$bad} { stage_error "$bad macro faults" }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Check that every endpoint is timed
proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
  set text [string trim $text]
  if {$text ne ""} {
    puts $text
    stage_error "check_setup found unconstrained or unclocked items"
  }
  puts "constraints: every endpoint constrained"
}

# Hold SLVT to its share of the logic cells
proc check_vt_share {limit} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set share [expr {double($slvt) / $total}]
  puts [format "vt: %d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt $total [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} { stage_error "SLVT share above the limit" }
}
