# Read-only write ECO: picture of the changed wiring

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LPHY_VIEWS)/lphy_quad.lef
read_lef $::env(TILE_PORT_VIEWS)/arb_port.lef
read_def $::env(TILE_STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the routed nets of the change, with a margin
set stream [open $::env(ECO_NETS)]
set names [regexp -all -inline {\S+} [read $stream]]
close $stream
set x1 [[$block getDieArea] xMax]
set y1 [[$block getDieArea] yMax]
set x2 0
set y2 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "picture: no net $name" }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {5 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $x1 - $margin) / double($dbu)}] [expr {max([$die yMin], $y1 - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x2 + $margin) / double($dbu)}] [expr {min([$die yMax], $y2 + $margin) / double($dbu)}]]

# Highlight the changed nets, with the grid and every other net hidden
foreach name $names { select -type Net -name $name -highlight 0 }
set options {}
foreach {control value} {
  {Nets/Power} false {Nets/Ground} false {Nets/Signal} false {Nets/Clock} false {Misc/Instances/Pins} false
  {Instances/Physical/Fill cell} false
} {
  lappend options -display_option [list $control $value]
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1000.0}]
save_image -area $area -resolution $resolution {*}$options $::env(ECO_PICTURE)
puts "picture: $::env(ECO_PICTURE), [llength $names] nets over [format {%.1f x %.1f} [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]] um"
