# Credit-return ECO: new cells on the released routed partition

source [file dirname [info script]]/../../../flow/arb_port/setup.tcl
read_db $::env(ECO_START_DB)
source $::env(ECO_TERMS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# Connect a pin, also to a scan-enable net that the flow keeps from repair
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stage_error "[$inst getName] has no pin $pin" }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Find the mean place of some nets' cells or of some cells
proc centre_of {names} {
  set sx 0
  set sy 0
  set count 0
  foreach name $names {
    set insts {}
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    } else {
      set net [$::block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] { lappend insts [$iterm getInst] }
    }
    foreach inst $insts {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [centre $inst] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {!$count} { stage_error "no placed cell near $names" }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

# Record the start cells and take the fill out
set fill_masters {}
foreach name $fill_cells { dict set fill_masters $name 1 }
set start_status {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $fill_masters $master]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  } else {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
puts "eco: [dict size $start_status] start cells, [llength $fill] fill cells taken out for the placement"

# Add the logic of the patch and move the pick's pins to the request muxes
set patch_nets {}
set db [ord::get_db]
set added {}
foreach cell $eco_cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { stage_error "no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin name} [dict get $cell pins] {
    join_pin $inst $pin [net_named $name]
    dict set patch_nets $name 1
  }
  $inst setLocation {*}[centre_of [dict get $cell near]]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
foreach move $eco_rewire {
  set inst [$block findInst [dict get $move instance]]
  set old [[$inst findITerm [dict get $move pin]] getNet]
  dict set patch_nets [$old getName] 1
  join_pin $inst [dict get $move pin] [net_named [dict get $move net]]
}

# Add the registers beside their next-state gates
set registers {}
# The database keeps the brackets of a register's name escaped, as reading the released DEF left them,
# so the new names are escaped alike to reach the DEF and its parasitics as the released registers do.
foreach register $eco_registers {
  set master [$db findMaster [dict get $register master]]
  set name [string map [list {[} {\[} {]} {\]}] [dict get $register name]]
  set inst [odb::dbInst_create $block $master $name]
  join_pin $inst D [net_named [dict get $register d]]
  join_pin $inst QN [net_named [dict get $register qn]]
  dict set patch_nets [dict get $register d] 1
  dict set patch_nets [dict get $register qn] 1
  $inst setLocation {*}[centre_of [dict get $register near]]
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend registers $inst
}
puts "eco: [llength $added] cells added, [llength $eco_rewire] pins moved"
set stream [open $build/eco_new_cells.txt w]
puts $stream [join [lmap inst $added { $inst getName }] \n]
close $stream

# Legalize the new cells alone, in the free sites
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# Move each new register to the free place nearby that the fewest wires cross on M2
# A scan flop has pins and obstructions on most M2 tracks of its row, so every start net that runs
# there on M2 or V1 would have to be routed again. The places are the fill sites that no other new
# cell took, up to twelve rows and twelve microns away.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  dict set rows $ry [$row getOrient]
}
set wires {}
foreach net [$block getNets] {
  if {[dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [[[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer ni {M1 M2}} continue
    set key [expr {[$shape yMin] / $row_height}]
    dict lappend wires $key [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
  }
}
set free {}
foreach entry $fill {
  lassign $entry name master_name x y
  set width [[$db findMaster $master_name] getWidth]
  dict lappend free $y [list $x [expr {$x + $width}]]
}
proc taken {x1 y1 x2 y2} {
  foreach inst $::added {
    if {[lsearch -exact $::moving $inst] >= 0} continue
    set box [$inst getBBox]
    if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} { return 1 }
  }
  return 0
}
proc is_free {y x1 x2} {
  if {![dict exists $::free $y]} { return 0 }
  set covered $x1
  foreach span [lsort -integer -index 0 [dict get $::free $y]] {
    lassign $span a b
    if {$a > $covered} break
    if {$b > $covered} { set covered $b }
    if {$covered >= $x2} { return 1 }
  }
  return 0
}
proc crossing {x1 y1 x2 y2} {
  set nets {}
  foreach key [list [expr {$y1 / $::row_height}] [expr {$y1 / $::row_height - 1}]] {
    if {![dict exists $::wires $key]} continue
    foreach shape [dict get $::wires $key] {
      lassign $shape a b c d net
      if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} { dict set nets $net 1 }
    }
  }
  dict size $nets
}
set moving $registers
foreach inst $registers {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x0 y0
  set best [list [crossing $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $row_height}]] 0 $x0 $y0]
  for {set step -12} {$step <= 12} {incr step} {
    set y [expr {$y0 + $step * $row_height}]
    for {set x [expr {$x0 - 12000 / $site_width * $site_width}]} {$x <= $x0 + 12000} {incr x $site_width} {
      if {![is_free $y $x [expr {$x + $width}]]} continue
      if {[taken $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} continue
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      set count [crossing $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
      if {$count < [lindex $best 0] || ($count == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $count $distance $x $y]
      }
    }
  }
  lassign $best count distance x y
  $inst setOrient [dict get $rows $y]
  $inst setLocation $x $y
  set moving [lsearch -all -inline -not -exact $moving $inst]
  puts "eco: [$inst getName] placed [format %.2f [expr {double($distance) / $dbu}]] um from its legal start, $count start nets cross it"
}
foreach inst $added { $inst setPlacementStatus PLACED }
detailed_placement
check_placement -verbose

# Put back the fill that no new cell covers
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed {}
foreach entry $fill {
  lassign $entry name master_name x y orient status
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} { set covered 1; break }
  }
  if {$covered} { lappend removed $name; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set stream [open $build/eco_removed_fill.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
puts "eco: [llength $removed] fill cells removed under the new cells, listed in $build/eco_removed_fill.txt"

# Clock and scan-enable from a nearby start flop
# A register takes the leaf and scan-enable net of the nearest flop, or of a flop up to 10 um away whose
# nets another new register already takes, so that few nets of the tree change and no one leaf takes all nine.
proc nearest_flop {inst} {
  lassign [centre $inst] x y
  set best {}
  set shared {}
  foreach other [scan_flops] {
    if {[lsearch -exact $::registers $other] >= 0} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
    set nets [lmap pin {CLK SE} { [[$other findITerm $pin] getNet] getName }]
    if {$distance < 10 * $::dbu && [dict exists $::patch_nets [lindex $nets 0]] && [dict exists $::patch_nets [lindex $nets 1]]} {
      if {$shared eq "" || $distance < [lindex $shared 1]} { set shared [list $other $distance] }
    }
  }
  lindex [expr {$shared ne "" ? $shared : $best}] 0
}
foreach inst $registers {
  set neighbour [nearest_flop $inst]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    join_pin $inst $pin $net
    dict set patch_nets [$net getName] 1
  }
  puts "eco: [$inst getName] clocked from [[[$inst findITerm CLK] getNet] getName] beside [$neighbour getName]"
}

# Link the registers into due's chain, nearest first
# The chain may leave due through repair buffers, so the scan input is looked for behind them.
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_successor [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set due_inst [$block findInst $eco_due]
set successor [scan_successor [[$due_inst findITerm QN] getNet]]
if {[llength $successor] != 1} { stage_error "due's output reaches [llength $successor] scan inputs" }
set successor [lindex $successor 0]
set link [$successor getNet]
dict set patch_nets [$link getName] 1
set previous $due_inst
set previous_net $link
set left $registers
while {[llength $left]} {
  lassign [centre $previous] px py
  set best {}
  foreach inst $left {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  set inst [lindex $best 0]
  join_pin $inst SI $previous_net
  set previous_net [[$inst findITerm QN] getNet]
  set left [lsearch -all -inline -not -exact $left $inst]
  set previous $inst
}
$successor disconnect
$successor connect $previous_net
puts "eco: chain after [$due_inst getName] runs through the nine new registers to [[$successor getInst] getName]"

# Fill the gaps left beside the new cells, then give back the start cells their status
filler_placement $fill_cells
dict for {name status} $start_status { [$block findInst $name] setPlacementStatus $status }
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Take the wires off every net whose pins changed, for the router
set stream [open $build/eco_patch_nets.txt w]
foreach name [lsort [dict keys $patch_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $stream $name
}
close $stream
puts "eco: [dict size $patch_nets] patch nets, listed in $build/eco_patch_nets.txt"

check_supplies
save_stage 7_eco_edit
