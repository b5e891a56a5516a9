# arb_port pictures of the placed partition

set build [file normalize $::env(PORT_BUILD)]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $build/4_place.def

proc picture {name args} {
  set options {}
  foreach {control value} [concat {Nets/* false} $args] { lappend options -display_option [list $control $value] }
  save_image -resolution 0.08 {*}$options $::build/reports/$name.png
  puts "picture: $::build/reports/$name.png"
}

# Cells, macros and pins without the rails
picture place

# Estimated congestion and cell density
picture place_rudy {Heat Maps/Estimated Congestion (RUDY)} true
picture place_density {Heat Maps/Placement Density} true
