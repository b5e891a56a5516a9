# Tile floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * 1000) / 1000.0} }
proc to_dbu {value} { expr {round($value * $::dbu)} }
proc pin_shape {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
    }
  }
}

# Sizes, west to east and south to north
# The partition's size is read from its abstract, so the outline follows the block as built.
# Each gap is the least width, at or above its nominal size, that puts the next origin on the
# 0.432 um grid, so a partition whose width is off that grid by half a step (as it must be for its
# mirrored copies to keep their M5 pins on the tracks) widens the channels and the spine.
set grid 0.432
set port_master [[ord::get_db] findMaster arb_port]
set partition [expr {[$port_master getWidth] / double($dbu)}]
set partition_height [expr {[$port_master getHeight] / double($dbu)}]
set margin 2.16
set channel_nominal 8.208
set spine_nominal 110.16
set partition_y 2.16
set keepout 0.54
set strip 5.4
set pin_margin 0.54
proc next_origin {edge gap} {
  set steps [expr {int(ceil(([to_dbu [expr {$edge + $gap}]] - 0.5) / [to_dbu $::grid]))}]
  um [expr {$steps * $::grid}]
}
set port_x(u_port0) $margin
set port_x(u_port1) [next_origin [expr {$port_x(u_port0) + $partition}] $channel_nominal]
set spine_x0 [um [expr {$port_x(u_port1) + $partition}]]
set port_x(u_port2) [next_origin $spine_x0 $spine_nominal]
set spine_x1 $port_x(u_port2)
set spine [um [expr {$spine_x1 - $spine_x0}]]
set port_x(u_port3) [next_origin [expr {$port_x(u_port2) + $partition}] $channel_nominal]
set channel [um [expr {$port_x(u_port1) - $port_x(u_port0) - $partition}]]
set die_width [um [expr {$port_x(u_port3) + $partition + $margin}]]
set partition_top [um [expr {$partition_y + $partition_height}]]
set strip_y0 [um [expr {$partition_top + $keepout}]]
set core_height [um [expr {$strip_y0 + $strip}]]
set die_height [um [expr {$core_height + $pin_margin}]]
puts "floorplan: partition $partition x $partition_height um, channels $channel um, spine $spine um"
puts "floorplan: die $die_width x $die_height um, spine $spine_x0 to $spine_x1, strip from $strip_y0"

# Die, core and rows
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $core_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Partitions, mirrored east of the spine
set orientation {u_port0 R0 u_port1 R0 u_port2 MY u_port3 MY}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "arb_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {$partitions ne [lsort [dict keys $orientation]]} {
  error "floorplan: partitions are {$partitions}, expected [dict keys $orientation]"
}
foreach name $partitions {
  if {[to_dbu $port_x($name)] % [to_dbu $grid] || [to_dbu $partition_y] % [to_dbu $grid]} {
    error "floorplan: $name origin $port_x($name) $partition_y is off the $grid um grid"
  }
  place_macro -macro_name $name -location "$port_x($name) $partition_y" -orientation [dict get $orientation $name] -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts "floorplan: $name [dict get $orientation $name] at [um [expr {[$box xMin] / double($dbu)}]] [um [expr {[$box yMin] / double($dbu)}]]"
}

# Check that every partition pin lies on the top's tracks of its layer
# A mirrored copy keeps its pins on the tracks only where the partition's width is an odd
# number of half M5 pitches, so a width on the pitch shows here and stops the floorplan.
set off_track 0
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [[ord::get_db_tech] findLayer [lindex [pin_shape $iterm] 0]]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set on [lsearch -sorted -integer [$tracks getGridX] $centre]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set on [lsearch -sorted -integer [$tracks getGridY] $centre]
    }
    if {$on < 0} {
      incr off_track
      if {$off_track <= 5} { puts "floorplan: $name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks" }
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track partition pins are off the top's tracks"
}
puts "floorplan: every partition pin on the top's tracks"

# Logical-PHY macro at the spine's south end
# Its origin is a multiple of 0.192 um, the common pitch of M5 and M7, which puts its pins on
# the top's tracks, next to the spine's centre.
set lphy [$block findInst u_lphy]
set lphy_master [$lphy getMaster]
set lphy_width [expr {[$lphy_master getWidth] / double($dbu)}]
set lphy_height [expr {[$lphy_master getHeight] / double($dbu)}]
set lphy_step 0.192
set lphy_x [um [expr {round(($spine_x0 + $spine / 2 - $lphy_width / 2) / $lphy_step) * $lphy_step}]]

# Lift the macro one row off the south edge
# Each lane port then stands on the edge below its pin and reaches it by a stub, the only wire
# of its net, which extraction needs to see.
set lphy_y 0.27
place_macro -macro_name u_lphy -location "$lphy_x $lphy_y" -orientation R0 -exact
$lphy setPlacementStatus LOCKED
puts "floorplan: u_lphy at $lphy_x $lphy_y, centre [um [expr {$lphy_x + $lphy_width / 2 - $spine_x0 - $spine / 2}]] um from the spine's"

# Halo round the macro
set halo 5.0
set halo_x0 [um [expr {$lphy_x - $halo}]]
set halo_x1 [um [expr {$lphy_x + $lphy_width + $halo}]]
set halo_y1 [um [expr {$lphy_y + $lphy_height + $halo}]]
create_blockage -region "$halo_x0 0 $halo_x1 $halo_y1"

# Keep our signals off the macro below M7
# On M1 to M5 the blockage stops short of the pin bands on its north and south edges, where
# the macro's own obstructions already clear the pins. The macro has no signal pin on M6, so
# M6 is blocked over the whole macro, or the router runs wires along the edges in the bands.
set band 0
foreach mterm [$lphy_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set depth [expr {min([$lphy_master getHeight] - [$shape yMin], [$shape yMax])}]
      if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
        set band [expr {max($band, $depth)}]
      }
    }
  }
}
set band [expr {$band + [to_dbu 0.2]}]
set lphy_box [$lphy getBBox]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$lphy_box xMin] [expr {[$lphy_box yMin] + $band}] [$lphy_box xMax] [expr {[$lphy_box yMax] - $band}]
}
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$lphy_box xMin] [$lphy_box yMin] [$lphy_box xMax] [$lphy_box yMax]

# Rows in the spine and the north strip only
# Channels, margins and the strips beside the macro take no cells: rows there would be
# too short for taps, and the channels are for wires.
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set spine_row_x0 [to_dbu [expr {$spine_x0 + $keepout}]]
set spine_row_x1 [to_dbu [expr {$spine_x1 - $keepout}]]
set spine_row_y0 [expr {int(ceil(($lphy_y + $lphy_height + $halo) * $dbu / $row_height)) * $row_height}]
set strip_row_y0 [to_dbu $strip_y0]
set kept 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  if {$y >= $strip_row_y0} {
    incr kept
    continue
  }
  odb::dbRow_destroy $row
  if {$y >= $spine_row_y0} {
    set sites [expr {($spine_row_x1 - $spine_row_x0) / $site_width}]
    odb::dbRow_create $block $name $site $spine_row_x0 $y $orient HORIZONTAL $sites $site_width
    incr kept
  }
}
puts "floorplan: $kept rows in the spine and the north strip"

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# Crossbar pins above each partition's own
set placed 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![string match xb_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set layer [lindex [pin_shape $iterm] 0]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "VERTICAL"} {
      set layer M5
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $layer -location "$x [expr {$die_height - 0.15}]" -pin_size {0.024 0.3} -force_to_die_boundary
      incr placed
    }
  }
}
puts "floorplan: $placed crossbar pins above their partitions"

# Lane pins under the macro's own
# Each port has its macro pin's layer and width, on the die's edge straight below the pin, so
# the lane nets need no buffer.
set placed 0
foreach iterm [$lphy getITerms] {
  if {[$iterm getNet] eq "NULL"} continue
  foreach bterm [[$iterm getNet] getBTerms] {
    lassign [pin_shape $iterm] layer
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box dy] / 2.0 / $dbu}]
    set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location "$x $y" -pin_size $size
    incr placed
  }
}
puts "floorplan: $placed lane pins under the macro"

# Core clock at the spine's centre
set spine_centre [um [expr {$spine_x0 + $spine / 2}]]
place_pin -pin_name core_clk -layer M5 -location "$spine_centre [expr {$die_height - 0.15}]" -pin_size {0.024 0.3} -force_to_die_boundary

# Register slave, fabric clock, resets and scan along the spine's north edge
set ahb_pins [lmap port [get_ports {ahb_* fab_clk}] { get_full_name $port }]
set other_pins [lmap port [get_ports {fab_rst_n core_rst_n scan_*}] { get_full_name $port }]
set_io_pin_constraint -pin_names $ahb_pins -region top:[expr {$spine_centre + 2}]-[expr {$spine_x1 - 2}]
set_io_pin_constraint -pin_names $ahb_pins -group
set_io_pin_constraint -pin_names $other_pins -region top:[expr {$spine_x0 + 2}]-[expr {$spine_centre - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Save the floorplan
save_tile_stage 2_floorplan
