# Worst paths of a signed-off level

# Read the sign-off run's database, parasitics and Liberty of one corner
set run [file normalize $::env(PATHS_RUN)]
set corner $::env(PATHS_CORNER)
set level $::env(PATHS_LEVEL)
set out $::env(PATHS_OUT)
set stream [open $run/timing/func/$corner/sta.tcl]
set script [read $stream]
close $stream
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> library_list]} {
  error "paths: no Liberty list in $run/timing/func/$corner/sta.tcl"
}
foreach library [subst $library_list] { read_liberty $library }
read_db $run/layout/final.odb

# Apply the committed constraints as the run does, with the tree built
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/$level.func.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Write the endpoints and the worst paths
file mkdir $out
set delay [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $delay -sort_by_slack -group_path_count 60 -endpoint_path_count 1 -format end -digits 1 > $out/${corner}_endpoints.rpt
report_checks -path_delay $delay -sort_by_slack -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/${corner}_paths.rpt
if {$level eq "arb_port"} {
  foreach output {xb_ready tx_valid} {
    report_checks -path_delay $delay -from [get_ports core_rst_n] -to [get_ports $output] -fields {fanout cap slew} -digits 1 \
      > $out/${corner}_reset_to_$output.rpt
  }
}
if {$level eq "arb_tile"} {
  report_checks -path_delay $delay -to [get_pins -hierarchical *u_data_gate.u_cell/ENA] -group_path_count 4 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/${corner}_data_gates.rpt
}
puts "paths: $level at $corner, worst [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]] ps, reports in $out"
