# Synthesis of arb_tile

set platform $::env(PLATFORM_DIR)
set out $::env(TILE_BUILD)
set_thread_count $::env(TILE_THREADS)

# Read the SS libraries of every Vt, the macros last
set nldm $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
lappend libraries $::env(TILE_LPHY_LIB)
if {$::env(TILE_PORT_LIB) ne ""} {
  lappend libraries $::env(TILE_PORT_LIB)
}
read_liberty {*}$libraries
puts "synth_arb_tile: read [llength $libraries] libraries"

# Bar cells that scan or the layout can't take
# The reset synchronizers keep DFFASRHQNx1, the kit's only flop with a clear. Clock gates come
# only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_reset_inputs {core_rst_n fab_rst_n}

# Read the RTL with the partition and the logical-PHY macro as black boxes, and the design's defines
# Until the partition's abstract exists, its RTL declares the box and gatesyn guesses its timing.
set boxes {-blackbox lphy_quad}
if {$::env(TILE_PORT_LIB) eq ""} {
  lappend boxes -blackbox arb_port
}
set defines {}
foreach define $::env(TILE_DEFINES) {
  lappend defines -define $define
  puts "synth_arb_tile: define $define"
}
read_rtl -top arb_tile -ignore_assertions {*}$boxes {*}$defines {*}$::env(TILE_RTL) $::env(TILE_LPHY_STUB)

# Place the estimate in the tile's floorplan, once there is one
# The partitions' outputs reach the spine over 150 um of wire, which only the floorplan shows.
if {[info exists ::env(TILE_FLOORPLAN)] && $::env(TILE_FLOORPLAN) ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(TILE_LPHY_VIEWS)/lphy_quad.lef $::env(TILE_PORT_VIEWS)/arb_port.lef
  read_def $::env(TILE_FLOORPLAN)
  puts "synth_arb_tile: floorplan from $::env(TILE_FLOORPLAN)"
}
read_sdc -read_dir /opt/signoff $::env(TILE_SDC)

# Build
file mkdir $out/reports
synthesize -stages $out/synth_stages
report_results
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_checks.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
write_netlist $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
puts "synth_arb_tile: wrote $out/synth.v"
