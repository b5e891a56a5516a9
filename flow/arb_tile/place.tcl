# Tile placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. lib regions.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
set reports $build/reports
file mkdir $reports

# Swap the top's flops for scan flops
# The swap makes new instances, which drops the exceptions that named the old ones, so the
# constraints are read again.
scan_swap
scan_gate_enables
read_sdc $::env(TILE_SDC)

# Buffer every other port
buffer_ports -inputs -outputs
puts "place: [buffer_bare_ports] more port buffers"

# Buffer the outer partitions' spine side at the spine's edge
# These pins face the spine across an inner partition, over which only M6 and M7 are free and no
# row stands. Each net gets one buffer at the spine's edge, level with its pin, and the wire
# over the partition is kept from repair, which would otherwise put its buffers in the north
# strip and take the net round the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > [[$block getDieArea] dx] / 2} continue
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set spine_rows_x0 [tcl::mathfunc::min {*}$lefts]
set spine_rows_x1 [tcl::mathfunc::max {*}$rights]
set spine_rows_y0 [tcl::mathfunc::min {*}$bottoms]
set spine_rows_y1 [tcl::mathfunc::max {*}$tops]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_gap [expr {round(0.54 * $dbu)}]
set edge_buffers 0
set edge_targets {}

# Put each spine edge buffer on the free site nearest its pin, and fix it there
# Left to the legalizer together with every unplaced cell of the top, a few of them went 10 to
# 43 um from their pins, u_port3's tx_valid buffer 35 um into the north strip. Each buffer
# takes the free site that is nearest (in x plus y) to its place at the spine's edge, level
# with its pin, walking inward from the edge in the rows above and below. Targets are
# {instance x pin_centre_y step}, in database units, step 1 inward to the east, -1 to the west.
proc legalize_edge_buffers {targets spine_box} {
  set block [ord::get_db_block]
  lassign $spine_box x0 y0 x1 y1
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  if {![llength $rows]} { error "place: no row in the spine for the edge buffers" }
  # What the rows already hold: fixed cells and placement blockages
  set taken [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  foreach row $rows {
    lassign $row row_y0 row_y1
    set intervals {}
    foreach box $obstacles {
      if {[$box yMax] > $row_y0 && [$box yMin] < $row_y1} { lappend intervals [list [$box xMin] [$box xMax]] }
    }
    dict set taken $row_y0 $intervals
  }
  set moved_most 0
  foreach target [lsort -integer -index 2 $targets] {
    lassign $target inst target_x pin_y step
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign $row row_y0 row_y1 row_x0 row_x1 orient site
      set dy [expr {abs(($row_y0 + $row_y1) / 2 - $pin_y)}]
      if {[llength $best] && $dy >= [lindex $best 0]} continue
      set k [expr {$step > 0 ? int(ceil(($target_x - $row_x0) / double($site))) : int(floor(($target_x - $row_x0) / double($site)))}]
      while 1 {
        set x [expr {$row_x0 + $k * $site}]
        set dx [expr {abs($x - $target_x)}]
        if {$dx > $reach || $x < $row_x0 || $x + $width > $row_x1} break
        if {[llength $best] && $dx + $dy >= [lindex $best 0]} break
        set free 1
        foreach interval [dict get $taken $row_y0] {
          if {[lindex $interval 0] < $x + $width && [lindex $interval 1] > $x} { set free 0; break }
        }
        if {$free} {
          set best [list [expr {$dx + $dy}] $x $row_y0 $orient]
          break
        }
        incr k $step
      }
    }
    if {![llength $best]} { error "place: no free site within 20 um for [$inst getName]" }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set moved_most [expr {max($moved_most, $cost)}]
  }
  puts "place: [llength $targets] edge buffers on free sites, the farthest [format %.2f [expr {$moved_most / double([$block getDbUnitsPerMicron])}]] um (x plus y) from its place"
}

# Inputs of the outer partitions are driven over the inner ones by a strong buffer
# A BUFx4 took 93 ps over the 115 um to u_port3, and eight such inputs missed setup by up to 27 ps.
set edge_input_cell BUFx12f_ASAP7_75t_R
set edge_width [expr {max([[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getWidth], [[[ord::get_db] findMaster $edge_input_cell] getWidth])}]
foreach name {u_port0 u_port3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set east [expr {[$box xMax] < $spine_rows_x0}]
  set edge_x [expr {$east ? $spine_rows_x0 + $edge_gap : $spine_rows_x1 - $edge_gap - $edge_width}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$east ? [$pin xMax] != [$box xMax] : [$pin xMin] != [$box xMin]} continue
    set y [expr {max($spine_rows_y0, min($spine_rows_y1 - $row_height, ([$pin yMin] + [$pin yMax]) / 2))}]
    set location [list [expr {$edge_x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name spine_edge -net_name spine_edge_net
    } else {
      insert_buffer -load_pins [get_pins $name/[[$iterm getMTerm] getName]] -buffer_cell $edge_input_cell \
        -location $location -buffer_name spine_edge -net_name spine_edge_net
    }
    # The pin's net now joins the partition and its buffer alone
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} {
        set buffer [$other getInst]
        set buffer_x [expr {$east ? $spine_rows_x0 + $edge_gap : $spine_rows_x1 - $edge_gap - [[$buffer getMaster] getWidth]}]
        lappend edge_targets [list $buffer $buffer_x [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {$east ? 1 : -1}]]
      }
    }
    incr edge_buffers
  }
}
legalize_edge_buffers $edge_targets [list $spine_rows_x0 $spine_rows_y0 $spine_rows_x1 $spine_rows_y1]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spine_edge* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
puts "place: $edge_buffers buffers at the spine's edges, [keep_spine_edges] wires over the inner partitions kept"

# Give the partitions' core_rst_n pins a driver of their own
# Synthesis may put these four pins on one net with the top's own synchronous resets, about 100
# pins over the spine, from which the partitions' branch comes late: through it the core reset
# reached the stations' clock gates and the partitions' reset pins up to 83 ps late at global
# route, the more so as the net touches the inner partitions and is therefore kept from repair
# (keep_spine_edges). The driver of the pins' net, an inverter or buffer, is cloned at the
# synchronizer, and the clone drives the four pins (through the outer partitions' edge buffers)
# alone. The clone's net is kept from repair in every stage (setup.tcl).
proc clone_port_reset_driver {block} {
  set loads {}
  set driver_iterm ""
  foreach name {u_port0 u_port1 u_port2 u_port3} {
    set pin [[$block findInst $name] findITerm core_rst_n]
    set load $pin
    set net [$pin getNet]
    # Past an edge buffer, the load is the buffer's input
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match spine_edge* [[$other getInst] getName]]} {
        set buffer [$other getInst]
        foreach input [$buffer getITerms] {
          if {[$input isInputSignal]} { set load $input }
        }
      }
    }
    set drivers [lmap iterm [[$load getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} { error "place: the core reset of $name has [llength $drivers] drivers" }
    if {$driver_iterm eq ""} {
      set driver_iterm [lindex $drivers 0]
    } elseif {[[lindex $drivers 0] getNet] ne [$driver_iterm getNet]} {
      error "place: the partitions' core resets are on different nets"
    }
    lappend loads $load
  }
  set driver [$driver_iterm getInst]
  set master [$driver getMaster]
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] != 1 || ![string match {INV*} [$master getName]] && ![string match {BUF*} [$master getName]]} {
    error "place: the partitions' core reset is driven by [$driver getName] ([$master getName]), not an inverter or buffer"
  }
  # The old net touches the inner partitions, so keep_spine_edges kept it from repair; once the
  # pins have moved it no longer does, and repair may buffer its remaining pins
  unset_dont_touch [get_nets [[$driver_iterm getNet] getName]]
  set clone [odb::dbInst_create $block $master core_reset_ports]
  [$clone findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
  set net [odb::dbNet_create $block core_reset_ports_net]
  [$clone findITerm [[$driver_iterm getMTerm] getName]] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  puts "place: [$driver getName] ([$master getName]) cloned as core_reset_ports for the partitions' core_rst_n,\
    [llength [[$driver_iterm getNet] getITerms]] pins left on its net"
  return $clone
}
set reset_clone [clone_port_reset_driver $block]
keep_port_reset

# Hold the core reset synchronizer to the spine's centre
# Its output reaches every partition's spine side and the crossbar ready outputs along the
# whole north edge. Left free, the placer put it in a corner of the spine, from where the
# far partition's reset pin missed its budget.
set spine_centre [expr {($spine_rows_x0 + $spine_rows_x1) / 2.0 / $dbu}]
set spine_middle [expr {($spine_rows_y0 + $spine_rows_y1) / 2.0 / $dbu}]
set reset_cells [list $reset_clone]
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]]} { lappend reset_cells $inst }
}
place_region core_reset $reset_cells [list [expr {$spine_centre - 8}] [expr {$spine_middle - 8}] \
  [expr {$spine_centre + 8}] [expr {$spine_middle + 8}]]

# Spread the top's cells over the spine and the north strip
# The partitions and the macro were fixed by the floorplan. The scan enable is kept from the
# placer's repairs, which would buffer it by fanout alone before its tree is built.
set scan_enable_net [get_nets [[[[lindex [scan_flops] 0] findITerm SE] getNet] getName]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -density 0.55
unset_dont_touch $scan_enable_net

# Stitch the top's chains by location, one clock each
set chain_of_clock {core_clk 8 fab_clk 9}
set chain_flops [dict create core_clk {} fab_clk {}]
foreach inst [scan_flops] {
  set clock [clock_port_of $inst]
  if {![dict exists $chain_of_clock $clock]} {
    error "place: scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend chain_flops $clock $inst
}
dict for {clock chain} $chain_of_clock {
  stitch_chain $chain [dict get $chain_flops $clock]
}

# Build the scan_en tree and buffer the new scan ports
set strip_y [expr {($spine_rows_y1 + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
create_ndr -name scan_en_wide -width {M7 0.16} -spacing {M7 0.064}
set spine_box [lmap value [list $spine_rows_x0 $spine_rows_y0 $spine_rows_x1 $spine_rows_y1] { expr {$value / double($dbu)} }]
scan_enable_tree_tile 24 8 BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R $spine_box $strip_y
keep_scan_enable_tree
puts "place: [buffer_bare_ports] scan ports buffered after stitching"
detailed_placement
remove_region core_reset
estimate_parasitics -placement

# Repair slew, load and fanout, then setup, and legalize
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
puts "place: [buffer_bare_ports] ports buffered again after repair"
detailed_placement
check_placement -verbose

# Add the spare groups
# They come after the chains and the scan_en tree, so that neither takes them.
set spare_points {}
lassign $spare_spine_lattice columns rows
set spine_width [expr {($spine_rows_x1 - $spine_rows_x0) / double($dbu)}]
set spine_height [expr {($spine_rows_y1 - $spine_rows_y0) / double($dbu)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_points [list [expr {$spine_rows_x0 / double($dbu) + ($column + 0.5) * $spine_width / $columns}] \
      [expr {$spine_rows_y0 / double($dbu) + ($row + 0.5) * $spine_height / $rows}]]
  }
}
for {set column 0} {$column < $columns} {incr column} {
  lappend spare_points [list [expr {$spine_rows_x0 / double($dbu) + ($column + 0.5) * $spine_width / $columns}] $strip_y]
}
foreach point $spare_points {
  if {![spare_point_free {*}$point $spare_edge_margin]} {
    error "place: spare point [format {%.2f %.2f} {*}$point] is not in the standard-cell area"
  }
}

# Put fab_clk on the groups nearest the slave
set slave_x 0.0
set slave_y 0.0
set slave_cells 0
foreach inst [$block getInsts] {
  if {[string match u_ahb.* [$inst getName]]} {
    lassign [centre $inst] x y
    set slave_x [expr {$slave_x + $x / double($dbu)}]
    set slave_y [expr {$slave_y + $y / double($dbu)}]
    incr slave_cells
  }
}
if {!$slave_cells} { error "place: no cell of the AHB-Lite slave u_ahb" }
set slave_x [expr {$slave_x / $slave_cells}]
set slave_y [expr {$slave_y / $slave_cells}]
set by_distance {}
for {set index 0} {$index < [llength $spare_points]} {incr index} {
  lassign [lindex $spare_points $index] x y
  lappend by_distance [list $index [expr {hypot($x - $slave_x, $y - $slave_y)}]]
}
set spare_clocks [lrepeat [llength $spare_points] core_clk]
foreach entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_fab_groups - 1}]] {
  lset spare_clocks [lindex $entry 0] fab_clk
}
puts "place: the slave's cells centre on [format {%.1f %.1f} $slave_x $slave_y] um"
make_spares $spare_points $spare_clocks
check_placement -verbose

# Placed timing at SS
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/place_hold_ff.rpt
set setup_ss [worst_slack -max -corner ss]
set hold_ff [worst_slack -min -corner ff]
puts "place: worst setup slack [format %.1f $setup_ss] ps at SS, worst hold slack [format %.1f $hold_ff] ps at FF"
report_tns -digits 1
report_design_area

# Trace the top's chains
foreach chain {8 9} {
  puts "place: scan chain $chain passes [trace_chain $chain] flops"
}

# Save the placement
save_tile_stage 4_place
