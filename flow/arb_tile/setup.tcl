# Tile setup

set platform $::env(PLATFORM_DIR)
set build $::env(TILE_BUILD)
set port_views $::env(TILE_PORT_VIEWS)
set lphy_views $::env(TILE_LPHY_VIEWS)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lphy_views/lphy_quad.lef
read_lef $port_views/arb_port.lef

# Libraries at the slow and fast corners
# The partition is timed by its abstract's views; without them it is a box with no arcs.
define_corners ss ff
set cell_libraries {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120}
foreach {corner kit} {ss SS ff FF} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $cell_libraries {
      lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib*]
    }
  }
  lappend libraries $lphy_views/lphy_quad_${corner}.lib
  if {[file exists $port_views/arb_port_${corner}.lib]} {
    lappend libraries $port_views/arb_port_${corner}.lib
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

# Design, from the netlist or from the stage before
if {$::env(TILE_STAGE_IN) eq "netlist"} {
  read_verilog $build/synth.v
  link_design arb_tile
} else {
  read_def $::env(TILE_STAGE_IN)
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Constraints and wire values
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(TILE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Give a buffer to every port that has none
# buffer_ports passes over ports held by case analysis (scan_en) and ports that reach only a
# block, and repairs may take a port's buffer away, so each stage ends with this. Clock ports
# are left to the tree, and the lane ports keep none.
proc buffer_bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match lane_* $name] || $name in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set first [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$first getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    incr added
  }
  return $added
}

# Leave the lane nets as they are
# Each lane port lies on the shape of the macro pin that it meets, with no room for a buffer
# (the design review, DR-13), so no step may buffer or size these nets.
set_dont_touch [get_nets -of_objects [get_ports lane_*]]
