# arb_port layout setup

set design arb_port
set root [file normalize [file dirname [info script]]/../..]
set build [file normalize $::env(PORT_BUILD)]
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "SS"}]
set_thread_count $::env(PORT_THREADS)

foreach proc_file [lsort [glob $root/flow/lib/*.tcl]] { source $proc_file }

# List the technology, cell and register-file views
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_32x46.lef

# Read the timing views of one corner, or of several where a stage repairs them together
# A stage that times both the slow and the fast corner sets view_corners before it reads this file.
if {![info exists view_corners]} { set view_corners [list $corner] }
if {[llength $view_corners] > 1} { define_corners {*}$view_corners }
set nldm $platform/lib/NLDM
foreach view $view_corners {
  set scope [expr {[llength $view_corners] > 1 ? [list -corner $view] : {}}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scope $nldm/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scope [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${view}_nldm_2*.lib.gz]] 0]
    }
  }
  read_liberty {*}$scope $nldm/fakeregfile_64x64.lib
  read_liberty {*}$scope $nldm/fakeregfile_32x46.lib
}

# Keep cells out of repair
# DFFHQx4 has no scan twin, the x1p and xp cells crowd the M1 pins, and FAx1 is
# far slower than the XOR gates for the CRC trees.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFASRHQN* FAx1_*}

# Floorplan
set die_width 122.040
set die_height 105.84
set site asap7sc7p5t
set row_height 0.27
set sram_channel 10.0
set pair_gap 1.08
set macro_halo 0.54
set macro_halo_band 1.62
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set queue_patterns {io *queue_io* cache *queue_cache* mem *queue_mem*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set strap_pitch 5.4
set strap_offset 1.35

# Scan
set scan_chains 8
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded_patterns {*sync*.first*}

# Spare cells
# Twenty groups on a lattice of 20.34 x 21.06 um, the points of which that fall in the
# standard-cell area, clear of the 5 um pin band.
set spare_groups 20
set spare_pitch {20.34 21.06}
set spare_offset {9.15 11.85}
set spare_edge_margin 5.0
set spare_distance_max 36.0

# Placement
set crc_registers {u_flit_datapath.tx_data* u_flit_datapath.crc_state* u_flit_datapath.crc_tail*}
set crc_region {84.0 18.0 121.5 88.0}
set place_density 0.62
set route_demand_target 0.9
set utilization_target 0.54
set slvt_share_max 0.28
# Signals start on M2: a router wire on M1 that touches a cell's V0 broke V0.M1.AUX.3 in three places.
set signal_layers M2-M5
set clock_layers M4-M5

# Clock tree and repair
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set port_skew_max 30
set clock_slew_max 60
set hold_margin 20
set cts_setup_margin 0

# Routing
set route_adjustments {M1 0.5 M2 0.20 M3 0.15 M4 0.05 M5 0.05}

# Fill every threshold's rows with its own fillers and decaps
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# Read the settings of the configuration
# A configuration whose settings differ from the base's names a file of them, read last.
if {[info exists ::env(PORT_STAGE_SETTINGS)] && $::env(PORT_STAGE_SETTINGS) ne ""} {
  source [file join $root $::env(PORT_STAGE_SETTINGS)]
  puts "setup: settings of $::env(PORT_STAGE_SETTINGS)"
}
