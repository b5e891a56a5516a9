# Spare cells

# Cells of one group, by the name that each takes after spare_NN_
set spare_cells {
  flop    SDFHx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv     INVx1_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_R
}

# Half the footprint that a group needs round its point, in um
# A group is 4.968 um of row, laid in two rows of about 2.5 um.
set spare_reach_x 2.7
set spare_reach_y 0.54

proc spare_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Tell whether a point lies in the standard-cell area
# The rows already stop at the macros and their halos. The point must also be clear of every
# placement blockage, which covers the SRAM channels, and of the pin band along the die's edge.
proc spare_point_free {x y edge_margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [spare_um [expr {$x - $::spare_reach_x}]]
  set x1 [spare_um [expr {$x + $::spare_reach_x}]]
  set y0 [spare_um [expr {$y - $::spare_reach_y}]]
  set y1 [spare_um [expr {$y + $::spare_reach_y}]]
  set margin [spare_um $edge_margin]
  if {$x0 < [$die xMin] + $margin || $x1 > [$die xMax] - $margin} { return 0 }
  if {$y0 < [$die yMin] + $margin || $y1 > [$die yMax] - $margin} { return 0 }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 0 }
  }
  foreach sample_y [list $y0 [expr {($y0 + $y1) / 2}] $y1] {
    set covered 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $sample_y && [$box yMax] >= $sample_y} {
        set covered 1
        break
      }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

# List the points of a lattice that lie in the standard-cell area of a box
proc spare_lattice {box pitch_x pitch_y offset_x offset_y edge_margin} {
  lassign $box left bottom right top
  set points {}
  for {set y [expr {$bottom + $offset_y}]} {$y < $top} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$left + $offset_x}]} {$x < $right} {set x [expr {$x + $pitch_x}]} {
      if {[spare_point_free $x $y $edge_margin]} { lappend points [list $x $y] }
    }
  }
  return $points
}

# Make one group at a point, with its inputs on its own tie cell and its flop on a clock
# The tie net is spare_NN_low, because a net may not share the name of the tie cell spare_NN_tie
# in the netlist that sign-off reads.
# The cells are set down in two rows round the point and legalized afterwards. Supplies and ties
# are connected here, before any cell is set dont_touch, because the database refuses to connect
# a pin of a dont_touch instance and global connection skips such instances.
proc spare_group {index x y clock} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format spare_%02d $index]
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} { error "spares: no clock net $clock" }
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set start [spare_um [expr {$x - $::spare_reach_x}]]
  set place_x $start
  set place_y [expr {[spare_um $y] / $row_height * $row_height}]
  set made {}
  foreach {function master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set inst [odb::dbInst_create $block $master ${prefix}_$function]
    if {$inst eq "NULL"} { error "spares: ${prefix}_$function exists already" }
    if {$place_x + [$master getWidth] > [spare_um [expr {$x + $::spare_reach_x}]]} {
      set place_x $start
      set place_y [expr {$place_y + $row_height}]
    }
    $inst setLocation [expr {$place_x / $site_width * $site_width}] $place_y
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$function eq "tie"} { $iterm connect $tie_net }
      } elseif {$function eq "flop" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend made $inst
  }
  return $made
}

# Make every group, legalize them with all other cells held, and keep the gates
# Only the spares move in the legalization, so the placement around them stays as timed.
# The flops stay free, so that the clock tree takes them as sinks.
proc make_spares {points clocks} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set spares {}
  set index 0
  foreach point $points clock $clocks {
    lappend spares {*}[spare_group $index {*}$point $clock]
    puts "spares: group [format spare_%02d $index] at [format {%.2f %.2f} {*}$point] um on $clock"
    incr index
  }
  global_connect
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  set gates 0
  foreach inst $spares {
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
      incr gates
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
  }
  puts "spares: [llength $spares] cells in $index groups, $gates gates and the tie nets kept"
}

# Keep the spare flops once the clock tree holds them, so that timing repair leaves them
proc keep_spare_flops {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spares: $kept flops kept"
}

# Keep the spares again in a session that read a DEF, which does not carry dont_touch
# The flops are kept only once the clock tree holds them.
proc keep_spares {with_flops} {
  set block [ord::get_db_block]
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match *_flop $name] && !$with_flops} continue
    $inst setDoNotTouch 1
    incr kept
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
  }
  return $kept
}
