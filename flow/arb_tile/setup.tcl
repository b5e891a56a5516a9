# Tile setup

set platform $::env(PLATFORM_DIR)
set build $::env(TILE_BUILD)
set root [file normalize [file join [file dirname [info script]] .. ..]]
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
# A detailed route starts from the database of the global route, which keeps the guides.
if {$::env(TILE_STAGE_IN) eq "netlist"} {
  read_verilog $build/synth.v
  link_design arb_tile
} elseif {[file extension $::env(TILE_STAGE_IN)] eq ".odb"} {
  read_db $::env(TILE_STAGE_IN)
} else {
  read_def $::env(TILE_STAGE_IN)
}
if {$::env(TILE_STAGE_IN) ne "netlist"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Supply pins of every cell, those that later steps add too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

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

# Keep the scan_en tree through timing repair
# scan_en is constant in both modes, so repair would take the tree apart.
proc keep_scan_enable_tree {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_en_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    incr kept
  }
  return $kept
}
keep_scan_enable_tree

# Keep the wires of the spine's edge buffers over the inner partitions
# Repair may still size the buffers.
proc keep_spine_edges {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spine_edge* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set_dont_touch [get_nets [$net getName]]
          incr kept
          break
        }
      }
    }
  }
  return $kept
}
keep_spine_edges

# Keep the net from the partitions' own core reset driver, made at placement, from repair
# Repair may still size the driver.
proc keep_port_reset {} {
  set net [[ord::get_db_block] findNet core_reset_ports_net]
  if {$net eq "NULL"} { return 0 }
  set_dont_touch [get_nets core_reset_ports_net]
  return 1
}
keep_port_reset

# Keep the spare cells, which the DEF read above does not mark
source [file join $root flow lib spares.tcl]
puts "setup: [keep_spares [info exists ::clock_tree_built]] spare cells kept"

# Time the scan paths in the flow
# The functional constraints hold scan_en at 0, which leaves the shift paths out of hold repair.
# The flow frees it after each reading of the constraints, and sign-off's two modes hold it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Spare cells
# Eight groups on a lattice of two columns over the spine: three rows in the spine's rows and one
# in the north strip above them. The two groups nearest the AHB-Lite slave take fab_clk.
set spare_spine_lattice {2 3}
set spare_fab_groups 2
set spare_edge_margin 1.08
set spare_distance_max 290.0

# Repair margins
set hold_margin 10

# Routing and fill
# Detailed routing starts only from global routes whose setup slack at SS is within this many ps
# of met. The routed repair keeps some slack in hand for sign-off's own extraction. Fill takes filler cells alone, because decap cells added after routing can break the
# spacing to wires on M1.
set route_setup_floor 20
set routed_setup_margin 5
set routed_hold_margin 8

# The ECO on the routed tile restores this much setup slack, so that the last paths keep a margin
# over sign-off's own extraction.
set eco_setup_margin 15
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }

# Report setup and hold of a stage at both corners
proc report_stage_timing {stage} {
  foreach corner {ss ff} {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Count the markers in a report of the router
proc router_violations {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Arrival of the rising core clock at a pin, midway between early and late
proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of core_clk at $pin"
  }
  expr {($early + $late) / 2}
}

# Insertion of the partition's clock pin from its Liberty, at a given slew
proc partition_insertion {corner slew} {
  set stream [open $::port_views/arb_port_$corner.lib]
  set text [read $stream]
  close $stream
  set pin [string first {pin("core_clk")} $text]
  set arc [string first max_clock_tree_path $text $pin]
  if {$pin < 0 || $arc < 0} { error "arb_port_$corner.lib gives core_clk no insertion" }
  regexp -start $arc {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values
  set values [split $values ,]
  if {[llength $values] == 1} { return [lindex $values 0] }
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Report how far each partition's registers lie from the top's
# A partition's registers are clocked at its pin's arrival plus its own insertion.
proc report_partition_clocks {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "arb_port"} { lappend partitions [$inst getName] }
  }
  foreach inst [lsort $partitions] {
    foreach scene {ss ff} {
      set pin [get_pins $inst/core_clk]
      set arrival [pin_arrival $inst/core_clk $scene]
      set slew [get_property $pin slew_max]
      set insertion [partition_insertion $scene $slew]
      set mean [mean_clock_arrival core_clk $scene]
      puts [format "cts: %s/core_clk at %.1f ps, %.1f ps ahead of the mean register arrival at %s, insertion %.1f ps, registers %+.1f ps from the top's" \
        $inst $arrival [expr {$mean - $arrival}] $scene $insertion [expr {$arrival + $insertion - $mean}]]
    }
  }
}

# Save a stage as a database and as DEF
proc save_tile_stage {name} {
  global_connect
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "[regsub {^[0-9_]+} $name {}]: wrote $::build/$name.def"
}

# Leave the lane nets as they are
# Each lane port lies on the shape of the macro pin that it meets, with no room for a buffer
# (the design review, DR-13), so no step may buffer or size these nets.
set_dont_touch [get_nets -of_objects [get_ports lane_*]]

# Read the settings of the configuration
# A configuration whose settings differ from the base's names a file of them, read last.
if {[info exists ::env(TILE_STAGE_SETTINGS)] && $::env(TILE_STAGE_SETTINGS) ne ""} {
  source [file join $root $::env(TILE_STAGE_SETTINGS)]
  puts "setup: settings of $::env(TILE_STAGE_SETTINGS)"
}
