# arb_port placement

source [file dirname [info script]]/setup.tcl
load_stage 3_pdn
read_constraints func
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the CRC stage at the east end
# Left free, the placer put the CRC trees and tx_data among the SRAM buses in the west half of the band,
# where their 256-bit flow crossed the band twice and the horizontal tracks overflowed.
set crc_cells [register_cone $crc_registers]
place_region crc_stage $crc_cells $crc_region

# Spread the cells a first time
global_placement -skip_io -density $place_density

# Stitch the chains and build the scan_en tree
# Both come before the timing-driven placement, whose repair would otherwise buffer scan_en its own way.
# Leaves of 24 pins left four SE pins at 0.3205 ns against the 0.32 ns slew limit at SS, so a leaf drives 20.
scan_stitch $scan_chains
scan_enable_tree 20 16 BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R

# Place the pins, ties and port buffers
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  {*}[macro_edge_exclusions 1.0]
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Place for timing and routes
# The placer swells cells where the routes ask for more than nine tenths of the tracks, at the SRAM channel mouths above all.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $route_demand_target -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
remove_region crc_stage
global_connect

# Add the spare groups
# They come after the chains and the scan_en tree, so that neither takes them.
set spare_points [spare_lattice [list 0 0 $die_width $die_height] {*}$spare_pitch {*}$spare_offset $spare_edge_margin]
if {[llength $spare_points] != $spare_groups} {
  stage_error "the spare lattice has [llength $spare_points] points in the standard-cell area, not $spare_groups"
}
make_spares $spare_points [lrepeat $spare_groups core_clk]
check_placement -verbose

# Stop on a fault that a later stage can't mend
check_macros
check_supplies
check_constraints
check_vt_share $slvt_share_max

save_stage 4_place
report_placement $build/reports/place

# Route once for the congestion map, and keep nothing of it
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $build/reports/place_congestion.rpt -allow_congestion
report_congestion $build/reports/place_congestion.rpt
