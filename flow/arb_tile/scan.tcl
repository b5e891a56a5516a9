# Tile scan chains

source [file join [file dirname [info script]] .. lib scan.tcl]
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded_patterns {*sync*.first*}

# Find the clock port behind a register, through the clock gates and buffers
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Order flops by nearest neighbour, from a start point
proc chain_order {insts x y} {
  set left {}
  foreach inst $insts { lappend left [list {*}[centre $inst] $inst] }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch one chain from its scan_in port to its scan_out port
# The RTL ties the top's scan outputs low. Where a port buffer already stands behind the tie,
# the chain takes the buffer's input and the buffer stays.
proc stitch_chain {chain insts} {
  set block [ord::get_db_block]
  set input_port [$block findBTerm scan_in\[$chain\]]
  lassign [centre_of_bterm $input_port] x y
  set order [chain_order $insts $x $y]
  set previous [scan_net $block scan_in\[$chain\]]
  set length 0.0
  foreach inst $order {
    connect_pin $inst SI $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]] }
    set previous [$output getNet]
    lassign [centre $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tied [$buffer_input getNet]
    connect_pin [$driver getInst] A $previous
  } else {
    set tied $port_net
    if {$port_net ne "NULL"} { $port disconnect }
    $port connect $previous
  }
  if {$tied ne "NULL"} { remove_tie_net $tied }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan stitch: chain %d, %d flops, %.0f um from flop to flop" $chain [llength $order] [expr {$length / $dbu}]]
}

proc centre_of_bterm {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Build the scan_en tree on the net that reaches the scan flops
# Each partition's scan_en pin, at the centre of its south edge and 85 um or more from any row,
# gets a buffer of its own in the nearest row: the spine's lowest row for an inner partition,
# the north strip straight above the pin for an outer one. The wire takes a rule of five widths
# on M7, where it runs over the partition.
proc scan_enable_tree_tile {leaf_size branch_size leaf_cell branch_cell partition_cell spine strip_y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[[lindex [scan_flops] 0] findITerm SE] getNet]
  set loads {}
  set partition_pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
      continue
    }
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
  }
  set leaves [scan_tree_level $block $root $loads $leaf_size [$db findMaster $leaf_cell] leaf]
  set branches [scan_tree_level $block $root $leaves $branch_size [$db findMaster $branch_cell] branch]
  set dbu [$block getDbUnitsPerMicron]
  lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set spine_x [expr {min($spine_x1, max($spine_x0, $x))}]
    set location [list $x $strip_y]
    if {abs($spine_x - $x) + abs($spine_y0 - $y) < abs($strip_y - $y)} {
      set location [list $spine_x $spine_y0]
    }
    insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $partition_cell -location $location -buffer_name scan_en_partition \
      -net_name scan_en_partition_net
    assign_ndr -ndr scan_en_wide -net [[$iterm getNet] getName]
  }
  puts "scan enable tree: [llength $loads] pins, [llength $leaves] leaves, [llength $branches] branches, [llength $partition_pins] partition pins buffered apart"
}

# Find the next scan input, or the chain's end port, behind a net and the buffers on it
proc chain_successor {net end} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {$bterm eq $end} { return end }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return ""
}

# Walk a chain from its scan_in port to its scan_out port and count its flops
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set end [$block findBTerm scan_out\[$chain\]]
  set flops 0
  while {$net ne "NULL"} {
    set next [chain_successor $net $end]
    if {$next eq "end"} { return $flops }
    if {$next eq ""} break
    incr flops
    set net [[$next findITerm QN] getNet]
  }
  error "scan chain $chain is broken after $flops flops"
}
