# arb_port picture of the routed partition

set build [file normalize $::env(PORT_BUILD)]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $build/6_route.def

# Mark the spare groups with boxes on M9, which the partition leaves free
source [file join [file dirname [info script]] .. lib marks.tcl]
puts "picture: [mark_spares M9 1.0] spare groups marked"

# Show cells, macros, the M4 and M5 wires and the spare marks, without fill and the supply nets
foreach {control value} {{Instances/Physical/*} false {Nets/Power} false {Nets/Ground} false
  {Layers/M1} false {Layers/M2} false {Layers/M3} false {Layers/V1} false {Layers/V2} false {Layers/V3} false {Layers/V4} false} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(PORT_PICTURE_FILE)
puts "picture: $::env(PORT_PICTURE_FILE)"
