# Read-only write ECO: connect the spare gates

set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $root flow arb_tile setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start $::env(ECO_START)

proc eco_error {message} {
  puts "eco: ERROR: $message"
  error "eco: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

# Record the clock arrival at the partitions and the macro
foreach corner {ss ff} { read_spef -corner $corner $start.spef }
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "arb_port"} { lappend clock_pins [$inst getName]/core_clk }
  if {[$master getName] eq "lphy_quad"} { lappend clock_pins [$inst getName]/clk }
}
set stream [open $build/eco_clock_before.txt w]
foreach pin [lsort $clock_pins] {
  foreach corner {ss ff} {
    puts $stream [format "%s %s %.2f" $pin $corner [pin_arrival $pin $corner]]
  }
}
close $stream

# Record every cell and the pins of every signal net
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [pin_name $iterm] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Read the change file
set change_file $::env(ECO_CHANGE)
set stream [open $change_file]
set gates {}
set moves {}
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 4} { eco_error "$change_file:$number: a gate needs a net, a function and inputs" }
      lappend gates [lrange $words 1 end]
    }
    loads {
      if {[llength $words] != 3} { eco_error "$change_file:$number: loads takes a net and a new net" }
      lappend moves [lrange $words 1 end]
    }
    default { eco_error "$change_file:$number: unknown statement [lindex $words 0]" }
  }
}
close $stream
puts "eco: [llength $gates] gates and [llength $moves] load moves in $change_file"

# Find a port's buffered net, which is what every configuration's netlist has
# Each input port drives exactly one buffer, which the flow gives every port.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { eco_error "no port $port" }
  set iterms [[$bterm getNet] getITerms]
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] != 1 || ![string match BUF* [$master getName]]} {
    eco_error "port $port does not drive one buffer"
  }
  set net [[[lindex $iterms 0] getInst] findITerm Y]
  return [$net getNet]
}
set made {}
proc eco_net {reference} {
  if {[regexp {^port:(.+)$} $reference -> port]} { return [port_net $port] }
  if {[regexp {^net:(.+)$} $reference -> name]} {
    if {![dict exists $::made $name]} { eco_error "net $name is used before a gate makes it" }
    return [dict get $::made $name]
  }
  eco_error "cannot read the reference $reference"
}

# Order the spare groups by their distance from the AHB-Lite slave
set slave_x 0.0
set slave_y 0.0
set slave_cells 0
foreach inst [$block getInsts] {
  if {![string match u_ahb.* [$inst getName]]} continue
  lassign [centre $inst] x y
  set slave_x [expr {$slave_x + $x}]
  set slave_y [expr {$slave_y + $y}]
  incr slave_cells
}
if {!$slave_cells} { eco_error "no register of u_ahb in the layout" }
set slave_x [expr {$slave_x / $slave_cells}]
set slave_y [expr {$slave_y / $slave_cells}]
puts [format "eco: the slave's %d registers centre at %.2f %.2f um" $slave_cells $slave_x $slave_y]
set group_distance {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_tie$} [$inst getName] -> group]} continue
  lassign [centre $inst] x y
  lappend group_distance [list $group [expr {hypot($x - $slave_x, $y - $slave_y)}]]
}
set groups {}
foreach entry [lsort -real -index 1 $group_distance] {
  lappend groups [lindex $entry 0]
  puts [format "eco: group %s lies %.1f um from the slave" {*}$entry]
}

# Map a function or a cell to the spares' function
# A cell name that no spare is takes the spare of its family, which would have to be resized.
proc spare_function {name} {
  dict for {function master} $::spare_cells {
    set base [regsub {_[0-9]+$} $function {}]
    if {$name eq $base || $name eq $master} { return [list $base $master] }
  }
  regexp {^([A-Z]+[0-9]*)x} $name -> family
  dict for {function master} $::spare_cells {
    if {[info exists family] && [string match ${family}x* $master]} {
      return [list [regsub {_[0-9]+$} $function {}] $name]
    }
  }
  eco_error "no spare serves $name"
}

# Tell whether a spare is unused: no load on its output and every input on its group's tie
proc spare_unused {inst group} {
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} { return 0 }
  }
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} { return 0 }
  }
  return 1
}

# Choose the nearest unused spare of each gate's function
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares [$inst getName] }
}
set spares [lsort $spares]
set chosen {}
set plan {}
foreach gate $gates {
  lassign [spare_function [lindex $gate 1]] function master
  set pick {}
  foreach group $groups {
    foreach name $spares {
      if {![regexp "^${group}_${function}(_\[0-9\]+)?$" $name]} continue
      set inst [$block findInst $name]
      if {[dict exists $chosen $name] || ![spare_unused $inst $group]} continue
      set pick $inst
      break
    }
    if {$pick ne ""} break
  }
  if {$pick eq ""} { eco_error "no unused $function spare is left" }
  dict set chosen [$pick getName] $group
  lappend plan [list $pick $master {*}$gate]
}

# Lift dont_touch on the chosen spares and on their groups' tie nets
# The tie nets are kept as the spares are, and the database refuses to disconnect a pin from a kept net.
set tie_nets {}
dict for {name group} $chosen {
  [$block findInst $name] setDoNotTouch 0
  dict set tie_nets ${group}_low 1
}
dict for {name _} $tie_nets { [$block findNet $name] setDoNotTouch 0 }
puts "eco: dont_touch lifted on [dict size $chosen] spares and the tie nets [lsort [dict keys $tie_nets]]"

# Record the loads to move before any gate joins the nets
set move_loads {}
foreach move $moves {
  lassign $move from to
  set loads {}
  foreach iterm [[eco_net $from] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { lappend loads $iterm }
  }
  if {![llength $loads]} { eco_error "$from has no load to move" }
  lappend move_loads [list $from $to $loads]
}

# Make the gates
set record [open $build/eco_edit.txt w]
foreach entry $plan {
  lassign $entry inst master net_name function
  set inputs [lrange $entry 4 end]
  if {[$block findNet $net_name] ne "NULL"} { eco_error "net $net_name exists already" }
  if {[[$inst getMaster] getName] ne $master} {
    set target [[ord::get_db] findMaster $master]
    if {$target eq "NULL"} { eco_error "no cell $master" }
    $inst swapMaster $target
  }
  set pins [signal_iterms $inst INPUT]
  if {[llength $pins] != [llength $inputs]} {
    eco_error "[$inst getName] has [llength $pins] inputs, and $net_name gives [llength $inputs]"
  }
  set sources {}
  foreach iterm $pins reference $inputs {
    set net [eco_net $reference]
    $iterm disconnect
    $iterm connect $net
    lappend sources "[[$iterm getMTerm] getName]=[$net getName]"
  }
  set net [odb::dbNet_create $block $net_name]
  [lindex [signal_iterms $inst OUTPUT] 0] connect $net
  dict set made $net_name $net
  puts $record "spare [$inst getName] [[$inst getMaster] getName] $net_name $sources"
  puts "eco: [$inst getName] drives $net_name from $sources"
}

# Move the loads
foreach move $move_loads {
  lassign $move from to loads
  set net [eco_net $to]
  set source [[eco_net $from] getName]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    puts $record "moved [pin_name $iterm] $from $source [$net getName]"
    puts "eco: [pin_name $iterm] moved from $from to [$net getName]"
  }
}

# Keep the tie nets and the used spares again
dict for {name _} $tie_nets {
  [$block findNet $name] setDoNotTouch 1
  puts $record "tie $name"
}
dict for {name _} $chosen { [$block findInst $name] setDoNotTouch 1 }

# Stop before writing when a cell was added, removed, resized or moved
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name]} {
    lappend faults "$name is new"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    lappend faults "$name would be resized from [lindex [dict get $cells_before $name] 0] to [lindex $now 0]"
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend faults "$name would move from [lrange [dict get $cells_before $name] 1 end] to [lrange $now 1 end]"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend faults "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells would be removed"
}
if {[llength $faults]} {
  close $record
  file delete $build/eco_edit.txt
  foreach fault [lrange $faults 0 9] { puts "eco: $fault" }
  eco_error "the change would add, remove, resize or move [llength $faults] cells, so no database is written"
}

# Take the wires off every net whose pins changed
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
close $record
set stream [open $build/eco_nets.txt w]
puts $stream [join [lsort $changed] \n]
close $stream
puts "eco: [llength $changed] nets to route: [lsort $changed]"

# Save the edited layout for the router's own session
write_def $build/8_ro_write_edit.def
puts "eco: wrote $build/8_ro_write_edit.def"
