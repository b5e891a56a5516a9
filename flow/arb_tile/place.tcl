# Tile placement

source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Buffer every other port
buffer_ports -inputs -outputs
puts "place: [buffer_bare_ports] more port buffers"

# Spread the top's cells over the spine and the north strip
# The partitions and the macro were fixed by the floorplan.
global_placement -timing_driven -density 0.55
estimate_parasitics -placement

# Repair slew, load and fanout, then setup, and legalize
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
puts "place: [buffer_bare_ports] ports buffered again after repair"
detailed_placement
check_placement -verbose

# Placed timing at SS
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/place_hold_ff.rpt
set setup_ss [worst_slack -max -corner ss]
set hold_ff [worst_slack -min -corner ff]
puts "place: worst setup slack [format %.1f $setup_ss] ps at SS, worst hold slack [format %.1f $hold_ff] ps at FF"
report_tns -digits 1
report_design_area

# Save the placement
write_def $build/4_place.def
puts "place: wrote $build/4_place.def"
