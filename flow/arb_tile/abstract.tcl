# arb_tile abstract for the chip

set platform $::env(PLATFORM_DIR)
set views $::env(TILE_VIEW_DIR)
set design arb_tile
set stage [file rootname $::env(TILE_STAGE_IN)]
read_db $stage.odb
file mkdir $views

if {![info exists ::env(TILE_VIEW)]} {
  # Physical view and final netlist
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  puts "abstract: $views/$design.lef and $views/$design.v"
} else {
  # Libraries of one corner
  # One corner only, because with several loaded the fast view takes the slow clock-to-output.
  set view $::env(TILE_VIEW)
  set kit [string toupper $view]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
      lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib*]
    }
  }
  lappend libraries $::env(TILE_LPHY_VIEWS)/lphy_quad_${view}.lib $::env(TILE_PORT_VIEWS)/arb_port_${view}.lib
  foreach library $libraries { read_liberty $library }

  # Timing view on the routed wires
  # The constraints have no driving cells, which the view would count into every arc.
  read_spef $stage.spef
  set ::clock_tree_built 1
  read_sdc $::env(TILE_ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
  puts "abstract: $views/${design}_$view.lib at $kit"
}
