# Read-only write ECO: route the changed nets with every other net held

set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $root flow arb_tile setup.tcl]
set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)

proc eco_error {message} {
  puts "eco: ERROR: $message"
  error "eco: $message"
}

proc read_names {file} {
  set stream [open $file]
  set names [regexp -all -inline {\S+} [read $stream]]
  close $stream
  return $names
}
set changed {}
foreach name [read_names $build/eco_nets.txt] {
  if {[$block findNet $name] eq "NULL"} { eco_error "no net $name in the edited layout" }
  dict set changed $name 1
}

# Hold every other net as special wiring, shape for shape
# The router moves the wires of neighbouring nets and clock trunks to make way, whatever their type,
# but it routes around special wiring. This session only lends the changed nets' wires to the database.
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
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    if {[lindex $entry 0] eq "via"} {
      lassign $entry kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $entry kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}
set held 0
set shapes 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $changed [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
if {[llength $open]} { eco_error "[llength $open] nets outside the change have no wire: [lrange $open 0 4]" }
puts "eco: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# Route the changed nets alone, from M2 to the ECO's top layer
# A wire on M1 over a cell's V0 breaks rule V0.M1.AUX.3, as in the flow's own routing.
file mkdir $build/reports
set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $build/reports/eco_route_congestion.rpt -allow_congestion
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
set violations [router_violations $build/reports/eco_route_drc.rpt]
puts "eco: the route of the changed nets leaves $violations violations"
if {$violations} { eco_error "$violations violations after routing the changed nets, in $build/reports/eco_route_drc.rpt" }

# Every changed net with two pins or more must have a wire
set unrouted {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
}
if {[llength $unrouted]} { eco_error "[llength $unrouted] changed nets have no wire: [lrange $unrouted 0 4]" }
write_def $build/8_ro_write_scratch.def
puts "eco: wiring of the changed nets in $build/8_ro_write_scratch.def"
