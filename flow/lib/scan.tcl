# Scan insertion by odb

proc scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Swap each plain flop for its scan twin under the same name
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_net $block scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> plain vt]} continue
    if {[scan_excluded [$inst getName]]} { incr kept; continue }
    set twin [$db findMaster [dict get $::scan_cell_map $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    connect_pin $inst SE $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops to scan twins, $kept left plain"
  return $swapped
}

# Give every clock gate its test enable
proc scan_gate_enables {} {
  set block [ord::get_db_block]
  set scan_enable [scan_net $block scan_en]
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr total
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne $scan_enable} {
      connect_pin $inst SE $scan_enable
      incr moved
    }
  }
  puts "scan gates: $total clock gates, $moved test enables moved to scan_en"
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the chains by location
# Each chain takes one vertical slab, up its west half and down its east half,
# so that both ends lie on the south edge next to the scan ports.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] { lappend flops [list {*}[centre $inst] $inst] }
  set count [llength $flops]
  if {$count < $chains} { error "scan stitch: $count scan flops for $chains chains" }
  set flops [lsort -integer -index 0 $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slab [lrange $flops $first $last]
    set half [expr {[llength $slab] / 2}]
    set up [lsort -integer -index 1 [lrange $slab 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $slab $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 2 }]

    set previous [scan_net $block scan_in\[$chain\]]
    set index 0
    foreach inst $order {
      connect_pin $inst SI $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block scan_chain_${chain}_$index] }
      set previous [$output getNet]
      incr index
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} { remove_tie_net $tied }
    lappend lengths [llength $order]
  }
  puts "scan stitch: $count flops in $chains chains of [join $lengths {, }]"
}

# Remove the tie cell that held a scan output low in the RTL
proc remove_tie_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set loads 0
      foreach other [$inst getITerms] { if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { incr loads } }
      if {!$loads} { odb::dbInst_destroy $inst }
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# Build the scan_en tree
# Each level cuts its loads into columns, and each column into runs of neighbours.
proc scan_enable_tree {leaf_size branch_size leaf_cell branch_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [scan_net $block scan_en]
  set loads {}
  foreach iterm [$root getITerms] { if {[$iterm isInputSignal]} { lappend loads [list {*}[centre [$iterm getInst]] $iterm] } }
  set leaves [scan_tree_level $block $root $loads $leaf_size [$db findMaster $leaf_cell] leaf]
  set branches [scan_tree_level $block $root $leaves $branch_size [$db findMaster $branch_cell] branch]

  # Drive the branches from a few trunk buffers, because the port alone drove them too slowly
  set trunks [scan_tree_level $block $root $branches 4 [$db findMaster $branch_cell] trunk]
  puts "scan enable tree: [llength $loads] pins, [llength $leaves] leaves, [llength $branches] branches, [llength $trunks] trunks"

  # Keep the tree through timing repair, which would rebuild it for a net that is constant in functional mode
  foreach entry [concat $leaves $branches $trunks] {
    set buffer [[lindex $entry 2] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
}

proc scan_tree_level {block root loads size master kind} {
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set columns [expr {max(1, int(ceil(sqrt($groups))))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set loads [lsort -integer -index 0 $loads]
  set made {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set slice [lsort -integer -index 1 $slice]
    for {set first 0} {$first < [llength $slice]} {incr first $size} {
      set group [lrange $slice $first [expr {$first + $size - 1}]]
      set name scan_en_${kind}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sx 0
      set sy 0
      foreach entry $group {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend made [list $x $y [$buffer findITerm A]]
      incr index
    }
  }
  return $made
}
