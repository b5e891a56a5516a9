# arb_port abstract for the top

source [file dirname [info script]]/setup.tcl
load_stage 6_route
file mkdir $build/views

if {![info exists ::env(PORT_VIEW)]} {
  # Physical view, with the whole supply straps as pins
  # The top's view keeps only the landings of its grid as supply pins, cut from this one.
  write_abstract_lef -bloat_occupied_layers $build/views/${design}_straps.lef
  puts "abstract: $build/views/${design}_straps.lef"
} else {
  # Timing view of one corner, on the routed wires
  # The constraints have no driving cells, which the view would count into every arc.
  set view $::env(PORT_VIEW)
  read_spef $build/6_route.spef
  set ::clock_tree_built 1
  read_sdc $build/views/$design.abstract.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view $build/views/${design}_$view.lib
  puts "abstract: $build/views/${design}_$view.lib at $corner"
}
