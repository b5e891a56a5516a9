# Credit-return ECO: final database, fill and parasitics

set view_corners {SS FF}
source [file dirname [info script]]/../../../flow/arb_port/setup.tcl
foreach lef $lefs { read_lef $lef }
read_def $build/7_eco_routed.def

# Fill again and join the supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies

# Check the spliced wiring
set faults [check_wiring]
if {$faults} { stage_error "$faults wiring faults in the spliced layout" }
detailed_route -check_only -output_drc $build/reports/eco_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
set violations [report_drc_count $build/reports/eco_final_drc.rpt]
if {$violations} { stage_error "$violations violations in the spliced layout" }

save_stage 7_eco

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach view $view_corners { read_spef -corner $view $build/7_eco.spef }
report_placement $build/reports/eco
report_port_skew $port_skew_max $clock_slew_max
