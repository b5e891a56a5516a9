# Clock tree reports

# Report how far the registers on port paths lie from the mean clock arrival, and the worst clock slew
# Clock gates and macros are no registers of the tree here, as in the port budgets.
proc report_port_skew {limit slew_limit} {
  set registers {}
  foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    dict set registers [get_full_name $pin] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_pins {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    set cell [get_property $pin instance]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] { dict set port_pins [get_full_name $clock_pin] 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} { dict set port_pins [get_full_name $pin] 1 }
  }
  set worst 0.0
  set worst_pin {}
  foreach pin [dict keys $port_pins] {
    if {![dict exists $registers $pin]} continue
    set gap [expr {[dict get $registers $pin] - $mean}]
    if {abs($gap) > abs($worst)} { set worst $gap; set worst_pin $pin }
  }
  set slew 0.0
  foreach pin [dict keys $registers] { set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}] }
  puts [format "clock: mean arrival %.1f ps over %d registers, %d on port paths, worst %+.1f ps at %s (limit %d)" \
    $mean [dict size $registers] [dict size $port_pins] $worst $worst_pin $limit]
  puts [format "clock: slew at register clock pins up to %.1f ps (limit %d at TT)" $slew $slew_limit]
  set early {}
  set late {}
  set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
  foreach pin [get_pins -quiet -of_objects [get_cells $macros] -filter "is_clock == 1"] {
    set gap [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $mean}]
    if {$early eq "" || $gap < $early} { set early $gap }
    if {$late eq "" || $gap > $late} { set late $gap }
  }
  if {$early ne ""} { puts [format "clock: register files clocked %+.1f to %+.1f ps from the mean" $early $late] }
}
