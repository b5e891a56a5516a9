# Read-only write ECO: check, save and time the spliced layout

set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $root flow arb_tile setup.tcl]
source [file join $root flow arb_tile scan.tcl]
set reports $build/reports
set block [ord::get_db_block]

proc eco_error {message} {
  puts "eco: ERROR: $message"
  error "eco: $message"
}

# Check the spliced layout
global_connect
check_placement
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt -verbose 0
set violations [router_violations $reports/eco_final_drc.rpt]
set faults [check_wiring]
check_antennas -report_file $reports/eco_final_antennas.rpt
puts "eco: $violations router violations and $faults wiring faults in the spliced layout"
if {$violations || $faults} { eco_error "the spliced layout has $violations violations and $faults wiring faults" }

# Trace the top's chains, which the ECO must leave as they were
foreach chain {8 9} {
  puts "eco: scan chain $chain passes [trace_chain $chain] flops"
}

# Save the stage and its netlist
save_tile_stage 8_ro_write
write_verilog $build/8_ro_write.v

# Time the stage on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_ro_write.spef
foreach corner {ss ff} { read_spef -corner $corner $build/8_ro_write.spef }
report_stage_timing eco
report_checks -corner ss -path_delay max -group_path_count 10 > $reports/eco_final_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/eco_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_final_limits.rpt
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
  and [sta::max_fanout_violation_count] fanout violations"

# Time the new logic
set new_nets [get_nets ro_write_*]
if {![llength $new_nets]} { eco_error "no net of the change in the layout" }
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -through $new_nets \
    -format full_clock_expanded > $reports/eco_new_logic_$corner.rpt
}
set names {}
foreach net $new_nets { lappend names [get_full_name $net] }
foreach net [lsort $names] {
  set pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  puts [format "eco: %s setup slack %.1f ps at SS, hold slack %.1f ps at FF" $net \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Compare the clock arrival at the partitions and the macro with the routed tile's
set stream [open $build/eco_clock_before.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set report [open $reports/eco_clock_arrival.txt w]
puts $report "pin corner before_ps after_ps change_ps"
foreach line $lines {
  lassign $line pin corner before
  set after [pin_arrival $pin $corner]
  set line [format "%s %s %.2f %.2f %+.2f" $pin $corner $before $after [expr {$after - $before}]]
  puts $report $line
  puts "eco: clock at $line"
}
close $report
