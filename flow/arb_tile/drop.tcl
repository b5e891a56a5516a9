# Tile drop estimate

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $build/reports
set out [expr {[info exists ::env(DROP_OUT)] ? $::env(DROP_OUT) : $reports}]
file mkdir $out

# Resistance above M7
# The platform gives M8 and M9 none, which stops the analysis. They take M7's 0.401 ohm a square
# at their minimum width, a little above the extraction rules' values.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Loads at the TT supply of the budget
# The macro draws what the limits give it, and each partition what its own sign-off power
# check read on the workload. The solver spreads a block's current over its supply pins, which
# the partition's abstract places at the landings of the grid.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0 -corner ss
set limits [open $root/signoff/arb_tile.limits.toml]
if {![regexp {lphy_quad\s*=\s*([0-9.]+)} [read $limits] -> lphy_mw]} {
  error "drop: the limits give lphy_quad no power"
}
close $limits
set port_mw $::env(DROP_PORT_MW)
set_pdnsim_inst_power -inst u_lphy -power [expr {$lphy_mw / 1000.0}] -corner ss
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "arb_port"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$port_mw / 1000.0}] -corner ss
  }
}
puts [format "drop: %.1f mW in the macro, %.1f mW in each partition, at %.2f V" $lphy_mw $port_mw $supply]

# Solve each rail from the feed points of the grid step
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -vsrc $reports/power_sources_$net.csv \
    -voltage_file $out/drop_$net.csv -enable_em -em_outfile $out/current_$net.csv
}

# Netlists of the grid for the summed-drop check
foreach net {VDD VSS} {
  write_pg_spice -net $net -corner ss -vsrc $reports/power_sources_$net.csv $out/grid_$net.sp
}

# Boxes of the blocks, to tell landings and macro pins from the top's cells
set dbu [$block getDbUnitsPerMicron]
set blocks [open $out/blocks.csv w]
puts $blocks "instance,master,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $blocks [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $blocks
