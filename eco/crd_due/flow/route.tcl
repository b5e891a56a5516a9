# Credit-return ECO: route the patch nets with every other net held

source [file dirname [info script]]/../../../flow/arb_port/setup.tcl
foreach lef $lefs { read_lef $lef }
read_def $build/7_eco_edit.def
set block [ord::get_db_block]
proc read_names {file} {
  if {![file exists $file]} { return {} }
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $names {}]
}
set patch {}
foreach name [concat [read_names $build/eco_patch_nets.txt] [read_names $build/eco_released_nets.txt]] { dict set patch $name 1 }

# Boxes of the new cells that have shapes on M2, a spacing wider on each side
set halo 18
set boxes {}
foreach name [read_names $build/eco_new_cells.txt] {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Hold every other net as special wiring, shape for shape
# The router moves the wires of neighbouring nets and clock trunks to make way, whatever their type,
# but it routes around special wiring. This session only lends its patch wires to the database.
# A net whose wire on M1, V1 or M2 crosses a new cell's box is released and routed with the patch, because a
# new cell's pins and obstructions there would short it.
proc hold_net {net} {
  set wire [$net getWire]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  set shapes {}
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$via getBottomLayer] getName]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] 0 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        [[$shape getTechLayer] getName]]
    }
  }
  foreach entry $shapes {
    lassign $entry kind object x y x1 y1 x2 y2 layer
    if {$layer ni {M1 V1 M2}} continue
    foreach box $::boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
        odb::dbWire_destroy $wire
        return -1
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    lassign $entry kind object x y x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x $y NONE
    } else {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}
set held 0
set shapes 0
set open {}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $patch [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
    continue
  }
  set count [hold_net $net]
  if {$count < 0} {
    lappend released [$net getName]
    dict set patch [$net getName] 1
    continue
  }
  incr shapes $count
  incr held
}
set stream [open $build/eco_crossing_nets.txt w]
puts $stream [join [lsort $released] \n]
close $stream
if {[llength $open]} { stage_error "[llength $open] nets outside the patch have no wire: [lrange $open 0 4]" }
puts "eco: $held nets held as special wiring ($shapes shapes), [llength $released] released where new cells stand under their wire"
puts "eco: [dict size $patch] nets to route"

# Route the patch nets alone
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $build/reports/eco_route_congestion.rpt -allow_congestion

# Name the held nets that the violations touch, for the next round to release
proc held_conflicts {file} {
  set stream [open $file]
  set conflicts {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set conflicts $name 1 }
  }
  close $stream
  return $conflicts
}

# Held nets beside the violations, for a knot between patch nets that the router cannot open alone
proc nearby_held {file margin} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set dbu [$::block getDefUnits]
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {[$sbox xMin] < $bx2 && $bx1 < [$sbox xMax] && [$sbox yMin] < $by2 && $by1 < [$sbox yMax]} {
            dict set found [$net getName] 1
          }
        }
      }
    }
  }
  return $found
}

# Route again from the wires left where the violations are between patch nets alone
# The router goes on from its own wires in a further call, so a knot between patch nets can open there.
set passes 2
for {set pass 1} {$pass <= $passes} {incr pass} {
  detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
  set violations [report_drc_count $build/reports/eco_route_drc.rpt]
  set conflicts [held_conflicts $build/reports/eco_route_drc.rpt]
  puts "eco: pass $pass of the patch route leaves $violations violations, [dict size $conflicts] with held nets"
  if {!$violations || [dict size $conflicts]} break
}
if {$violations && ![dict size $conflicts]} {
  set conflicts [nearby_held $build/reports/eco_route_drc.rpt 100]
  puts "eco: [dict size $conflicts] held nets run within 0.1 um of the violations"
}
if {$violations} {
  set stream [open $build/eco_conflict_nets.txt w]
  puts $stream [join [lsort [dict keys $conflicts]] \n]
  close $stream
  stage_error "$violations violations after routing the patch nets, [dict size $conflicts] held nets among them"
}
file delete $build/eco_conflict_nets.txt

set unrouted {}
dict for {name _} $patch {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
}
if {[llength $unrouted]} { stage_error "[llength $unrouted] patch nets have no wire: [lrange $unrouted 0 4]" }
write_def $build/7_eco_scratch.def
puts "eco: patch wiring in $build/7_eco_scratch.def"
