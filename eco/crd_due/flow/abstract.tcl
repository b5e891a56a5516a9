# Credit-return ECO: abstract of the patched partition for the top

source [file dirname [info script]]/../../../flow/arb_port/setup.tcl
read_db $build/7_eco.odb
file mkdir $build/views

if {![info exists ::env(PORT_VIEW)]} {
  # Physical view, with the whole supply straps as pins
  write_abstract_lef -bloat_occupied_layers $build/views/${design}_straps.lef
  puts "abstract: $build/views/${design}_straps.lef"
} else {
  # Timing view of one corner, on the routed wires, from constraints without driving cells
  set view $::env(PORT_VIEW)
  read_spef $build/7_eco.spef
  set ::clock_tree_built 1
  read_sdc $build/views/$design.abstract.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view $build/views/${design}_$view.lib
  puts "abstract: $build/views/${design}_$view.lib at $corner"
}
