# Tile power grid

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core box
# The rows stand only in the spine and the north strip, so the core read back from the
# floorplan is theirs. Give the grid the whole core again, one row inside the south edge so
# that no strap passes the die.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_top 0
foreach row [$block getRows] {
  set core_top [expr {max($core_top, [[$row getBBox] yMax])}]
}
set core [odb::Rect]
$core init [$die xMin] [expr {[$die yMin] + $row_height}] [$die xMax] $core_top
$block setCoreArea $core

# Supply nets
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M5 straps out of the channels and margins
# These columns have no cells, and their M5 is for the wires that climb to M6 there. The
# blockages stand only while the grid is built. The partitions cut M5 themselves, so M5
# straps remain in the spine and the north strip alone.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "arb_port"} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set partition_bottom [$box yMin]
    set partition_top [$box yMax]
  }
}
set edges [list [$die xMin]]
foreach span [lsort -integer -index 0 $spans] {
  lappend edges {*}$span
}
lappend edges [$die xMax]
set lphy_box [[$block findInst u_lphy] getBBox]
set m5 [[ord::get_db_tech] findLayer M5]
set column_blockages {}
foreach {x0 x1} $edges {
  if {$x1 <= $x0 || ($x0 <= [$lphy_box xMin] && $x1 >= [$lphy_box xMax])} continue
  lappend column_blockages [odb::dbObstruction_create $block $m5 $x0 [$die yMin] $x1 $partition_top]
}
puts "pdn: M5 kept out of [llength $column_blockages] channels and margins"

# Rails and straps of the tile
# The partitions' own analysis is fed only where the M6 pairs land on their M5 straps. Ten pairs
# every 10.8 um, the first VSS strap 3.0 um above the partitions' south edge, put landings within
# 5.7 um of both edges. A start 0.2 um higher would leave a VDD strap overlapping the spine's M5
# straps by a few nm above the macro's halo, where no via fits. One more pair is centred on the
# north strip.
set m6_pitch 10.8
set m6_pair [expr {0.288 + 2.012}]
set m6_pairs 10
set core_bottom [expr {([$die yMin] + $row_height) / double($dbu)}]
set m6_offset [expr {$partition_bottom / double($dbu) + 3.0 - $core_bottom}]
set strip_offset [expr {($partition_top + $core_top) / 2.0 / $dbu - $core_bottom - $m6_pair / 2}]
define_pdn_grid -name tile -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 2.012 -pitch $m6_pitch -offset $m6_offset -number_of_straps $m6_pairs
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 2.012 -pitch $m6_pitch -offset $strip_offset -number_of_straps 1

# One more pair midway between the two rows that frame the spine's lowest rows
# The spine's M5 straps start above the macro's halo, where the pair below is cut, so without it
# the lowest rows reach M6 only 8 um up their M5 straps. Over the partitions the pair meets no
# supply pin and makes no landing.
set spine_offset [expr {$m6_offset + 3 * $m6_pitch - $m6_pitch / 2.0 + 1.15 - $m6_pair / 2}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 2.012 -pitch $m6_pitch -offset $spine_offset -number_of_straps 1
puts [format "pdn: %d M6 pairs from %.3f um over the partitions, one at %.3f um in the north strip, one at %.3f um above the macro" \
  $m6_pairs [expr {$core_bottom + $m6_offset}] [expr {$core_bottom + $strip_offset}] [expr {$core_bottom + $spine_offset}]]
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 carry no signals, so they take straps of the layers' greatest width, 2.0 um, every
# 7.2 um on each net.
add_pdn_stripe -grid tile -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.5
add_pdn_stripe -grid tile -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# Vias between M6 and M7 and between M8 and M9 need a wider cut pitch, or the cuts break
# the spacing rules of V6 and V8.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# Landings on the partitions' M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {arb_port}
add_pdn_connect -grid partitions -layers {M5 M6}

# Straps over the macro down to its M6 pins
# The M7 straps stand centred in the columns that the macro keeps free of M7 pins, 3 um from its
# west edge and every 6 um, VSS and VDD in turn, and land on the pin segments under them. The M8
# straps lie over the macro's rows of pins, 2.0 um wide every 3.04 um from 1.5 um up, VSS and VDD
# in turn, and carry the current sideways to the M9 straps above the macro. The tile's own M8
# straps stop at the halo.
define_pdn_grid -name lphy -voltage_domains CORE -macro -instances {^u_lphy$} -halo {5 5 5 5}
add_pdn_stripe -grid lphy -layer M7 -width 0.544 -pitch 12.0 -offset 3.0 -nets VSS -number_of_straps 8
add_pdn_stripe -grid lphy -layer M7 -width 0.544 -pitch 12.0 -offset 9.0 -nets VDD -starts_with POWER -number_of_straps 7
add_pdn_stripe -grid lphy -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.5
add_pdn_connect -grid lphy -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lphy -layers {M7 M8}
add_pdn_connect -grid lphy -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build/reports/pdn_failed_vias.rpt
foreach blockage $column_blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

# Record the landings on each partition's M5 straps, in its own coordinates
# The partition's drop analysis is fed only at these points.
set landings [open $build/reports/partition_landings.csv w]
puts $landings "instance,orientation,net,x_um,y_um"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arb_port"} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M5"} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set local_x [expr {$orient eq "MY" ? [$box xMax] - $x : $x - [$box xMin]}]
        set local_y [expr {$y - [$box yMin]}]
        puts $landings [format "%s,%s,%s,%.3f,%.3f" [$inst getName] $orient $net [expr {$local_x / double($dbu)}] [expr {$local_y / double($dbu)}]]
        incr count
      }
    }
  }
}
close $landings
puts "pdn: $count landings on the partitions' M5 straps in $build/reports/partition_landings.csv"

# Write the feed points for the drop analysis, for sign-off and for the flow's own
# The chip feeds the tile's M9 from a regular bump array, 32.4 um apart along a row and in rows
# 28.62 um apart, VDD and VSS in turn along each row and from row to row. Over the macro, which
# has a bump field of its own, the array gives way to the macro's supply points: one pad of each
# rail on every M9 strap that crosses the macro, at its mid-height. A pad is 12.8 um square and
# feeds each strap of its net whose centre lies under it, at the centres of its eight 1.6 um
# lengths of strap, since M9 is too thin for a single point to stand for it.
set bump_pitch_x 32.4
set bump_pitch_y 28.62
set pad_size 12.8
set pad_step 1.6
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set columns [expr {int(floor($die_width / $bump_pitch_x))}]
set rows [expr {int(floor($die_height / $bump_pitch_y))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch_x) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch_y) / 2.0}]
set lphy_box [[$block findInst u_lphy] getBBox]
set lphy_x0 [expr {[$lphy_box xMin] / double($dbu) - 5.0}]
set lphy_x1 [expr {[$lphy_box xMax] / double($dbu) + 5.0}]
set lphy_y1 [expr {[$lphy_box yMax] / double($dbu) + 5.0}]
set lphy_centre [expr {([$lphy_box yMin] + [$lphy_box yMax]) / 2.0 / $dbu}]
set pads {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch_x}]
    set y [expr {$first_y + $row * $bump_pitch_y}]
    if {$x > $lphy_x0 && $x < $lphy_x1 && $y < $lphy_y1} continue
    dict lappend pads [expr {($row + $column) % 2 ? "VSS" : "VDD"}] [list $x $y any]
  }
}
puts [format "pdn: bump array of %d columns from %.3f um and %d rows from %.3f um" $columns $first_x $rows $first_y]

set sources [open $build/reports/power_sources.toml w]
puts $sources "# Generated by flow/arb_tile/pdn.tcl from the bump array and the tile's M9 straps (make tile-sources): do not edit"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
        [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    }
  }

  # The macro's own pads
  set macro_pads 0
  foreach strap $straps {
    lassign $strap x y0 y1
    if {$x > $lphy_x0 + 5.0 && $x < $lphy_x1 - 5.0} {
      dict lappend pads $net [list $x $lphy_centre $x]
      incr macro_pads
    }
  }

  # Feed points under each pad
  set points {}
  set sources_csv [open $build/reports/power_sources_$net.csv w]
  foreach pad [dict get $pads $net] {
    lassign $pad x y only
    set fed 0
    foreach strap $straps {
      lassign $strap strap_x y0 y1
      if {$only ne "any" && $strap_x != $only} continue
      if {abs($strap_x - $x) > $pad_size / 2} continue
      set steps [expr {int(round($pad_size / $pad_step))}]
      for {set step 0} {$step < $steps} {incr step} {
        set point_y [expr {$y - $pad_size / 2 + ($step + 0.5) * $pad_step}]
        if {$point_y < $y0 || $point_y > $y1} continue
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        puts $sources_csv [format "%.3f, %.3f, %.1f, %.2f" $strap_x $point_y $pad_step [dict get {VDD 0.63 VSS 0.0} $net]]
        incr fed
      }
    }
    if {!$fed} {
      error "pdn: the $net pad at ([format %.3f $x], [format %.3f $y]) lies over no M9 strap of its net"
    }
  }
  close $sources_csv
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength [dict get $pads $net]] pads of $net, $macro_pads of them the macro's, [llength $points] feed points on its M9 straps"
}
close $sources

# Save the grid
save_tile_stage 3_pdn
