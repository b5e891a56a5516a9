# Credit-return ECO: slack and arrival at the pins that the patch reads, in the released layout

source [file dirname [info script]]/../../../flow/arb_port/setup.tcl
read_db $::env(ECO_START_DB)
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Write the worst slack and the latest arrival of each listed pin, in ps
set stream [open $::env(ECO_TIMING_PINS)]
set names [lsearch -all -inline -not -exact [split [read $stream] \n] {}]
close $stream
if {![llength $names]} { stage_error "no pins listed in $::env(ECO_TIMING_PINS)" }
set lines {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { stage_error "[llength $pin] pins match $name in the released layout" }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  lappend lines [format "%s %.1f %.1f" $name [get_property $pin slack_max] $arrival]
}
set stream [open $::env(ECO_TIMING_OUT) w]
puts $stream [join $lines \n]
close $stream
puts "timing: [llength $lines] pins at $corner written to $::env(ECO_TIMING_OUT)"
