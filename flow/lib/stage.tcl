# Stage databases

proc load_netlist {netlist} {
  foreach lef $::lefs { read_lef $lef }
  read_verilog $netlist
  link_design $::design
}

proc load_stage {name} {
  read_db $::build/$name.odb
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  puts "saved $name"
}

# Read one mode's constraints, and stop at a name that matches nothing
proc read_constraints {mode} {
  with_output_to_variable text { read_sdc $::root/constraints/$::design.$mode.sdc }
  puts -nonewline $text
  set unmatched [regexp -all -line {not found} $text]
  if {$unmatched} { stage_error "$unmatched names in the $mode constraints match nothing" }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
}
