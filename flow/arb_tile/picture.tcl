# Tile layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LPHY_VIEWS)/lphy_quad.lef
read_lef $::env(TILE_PORT_VIEWS)/arb_port.lef
read_def $::env(TILE_STAGE_IN)

# Mark the spare groups with boxes on M9, which the supply straps leave free once hidden
source [file join [file dirname [info script]] .. lib marks.tcl]
puts "picture: [mark_spares M9 3.0] spare groups marked"

# Draw the whole die about 1000 pixels wide
# The supply straps would cover the cells and the signal wires, so the grid is hidden.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set options {}
foreach {control value} {
  {Nets/Power} false {Nets/Ground} false {Misc/Instances/Pins} false {Instances/Physical/Fill cell} false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $resolution {*}$options $::env(TILE_PICTURE)
puts "picture: $::env(TILE_PICTURE), [format %.3f $resolution] um a pixel"
