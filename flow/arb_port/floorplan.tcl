# arb_port floorplan

source [file dirname [info script]]/setup.tcl
load_netlist $build/1_synth.v
read_constraints func

# Make the die and rows
# The die is 392 rows high. The core leaves the first and last row free, so that no rail or
# cell pin reaches past the die, where the top's wires run.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the data SRAMs
# Low halves go to the north row and high halves to the south row, and in each pair the pins face a 10 um channel.
set sram_width 8.36
set sram_height 28.0
set pair_pitch [expr {2 * $sram_width + $sram_channel + $pair_gap}]
set north [expr {$die_height - $row_height - $sram_height}]
set south $row_height
set queue_x 0.0
set channels {}
foreach queue {io cache mem} {
  lassign [data_srams $queue] low0 low1 high0 high1
  set west $queue_x
  set east [expr {$queue_x + $sram_width + $sram_channel}]
  place_macro -macro_name $low0 -location [list $west $north] -orientation MY
  place_macro -macro_name $low1 -location [list $east $north] -orientation R0
  place_macro -macro_name $high0 -location [list $west $south] -orientation R180
  place_macro -macro_name $high1 -location [list $east $south] -orientation MX
  lappend channels [list [expr {$west + $sram_width}] $east]
  set queue_x [expr {$queue_x + $pair_pitch}]
}

# Place the descriptor SRAMs
# The .io and .cache ones face an 8 um channel in the north-east corner, and the .mem one faces east in the south-east.
set desc_width 6.08
set desc_height 16.8
set desc_channel 8.0
set desc_x $queue_x
set desc_y [expr {$die_height - $row_height - $desc_height}]
place_macro -macro_name [descriptor_sram io] -location [list $desc_x $desc_y] -orientation MY
place_macro -macro_name [descriptor_sram cache] -location [list [expr {$desc_x + $desc_width + $desc_channel}] $desc_y] -orientation R0
place_macro -macro_name [descriptor_sram mem] -location [list $desc_x $south] -orientation R180
fix_macros

# Keep the global placer out of the SRAM channels
# The channels carry the pins of two SRAMs each, and logic packed there overflows the routes at their mouths.
set dbu [[ord::get_db_block] getDefUnits]
foreach channel $channels {
  lassign $channel left right
  foreach {bottom top} [list $south [expr {$south + $sram_height}] $north [expr {$north + $sram_height}]] {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# Cut the rows round the macros and insert taps
# Rows stop further short of the SRAM edges that face the band, where the pin nets of two SRAMs turn out of each channel.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_band

# Fix the clock pin at the north edge centre
set clock_x [on_track $pin_layer_vertical [expr {$die_width / 2}]]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x [expr {$die_height - 0.048}]] -pin_size {0.024 0.096}

# Swap the flops for scan twins
scan_swap
scan_gate_enables

report_floorplan
save_stage 2_floorplan
