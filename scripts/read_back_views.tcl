# Hand-off views read back

set view $::env(READ_VIEW)
set top $::env(READ_TOP)

proc fail {message} {
  puts "readback: FAIL $::view: $message"
  error "$::view: $message"
}

# Run a command in the caller's scope and return what it printed
# OpenROAD's with_output_to_variable swallows errors, so the output is taken by hand.
proc captured {what script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } result]
  set text [sta::redirect_string_end]
  if {$failed} { puts -nonewline $text; fail "$what stopped: $result" }
  return $text
}

# Name of the library that a Liberty file declares
proc library_name {path} {
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name]} { close $stream; return $name }
  }
  close $stream
  fail "$path declares no library"
}

foreach lef $::env(READ_LEFS) { read_lef $lef }

if {$::env(READ_MODE) eq "netlist"} {
  # Netlist on its cells and blocks
  foreach library $::env(READ_LIBS) { read_liberty $library }
  read_verilog $::env(READ_NETLIST)
  link_design $top
  set block [ord::get_db_block]
  set missing 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL"} { incr missing }
  }
  if {$missing} { fail "$missing instances have no master" }
  puts "readback: $view: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

  # Parasitics on every driver that has a load
  # Tie cells and register-file outputs that drive nothing have no wire, so the SPEF has no net for them.
  read_spef $::env(READ_SPEF)
  set annotation [captured "the annotation report" { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    puts $annotation
    fail "the parasitic annotation report has no driver counts"
  }
  set loaded {}
  set dangling 0
  foreach driver [string trim $listed] {
    set term [expr {[string first / $driver] >= 0 ? [$block findITerm $driver] : [$block findBTerm $driver]}]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm getIoType] in {INPUT INOUT}} { incr loads } }
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads } }
    }
    if {$term ne "NULL" && !$loads} { incr dangling } else { lappend loaded $driver }
  }
  puts "readback: $view: SPEF leaves [llength $loaded] loaded drivers unannotated ($dangling more drive nothing), $partial partly annotated"
  if {[llength $loaded] || $partial} { fail "the SPEF misses drivers, such as [lrange $loaded 0 4]" }

  # Constraints of one mode on the built clock tree
  set ::clock_tree_built 1
  set text [captured "the constraints" { read_sdc $::env(READ_SDC) }]
  puts -nonewline $text
  set unmatched [regexp -all -line {not found} $text]
  if {$unmatched} { fail "$unmatched names in the constraints match nothing" }
  if {![llength [all_clocks]]} { fail "the constraints define no clock" }
  set_propagated_clock [all_clocks]
  puts [format "readback: %s: clocks %s, setup WNS %.1f ps" $view \
    [lsort [lmap clock [all_clocks] { get_name $clock }]] [worst_slack -max]]
} elseif {$::env(READ_MODE) eq "stub"} {
  # Ports of the stub against the LEF pins
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { fail "no LEF macro $top" }
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  read_verilog $::env(READ_NETLIST)
  link_design $top
  set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
  if {$ports ne $lef_pins} {
    set absent [lmap pin $lef_pins { if {$pin in $ports} continue; set pin }]
    set extra [lmap pin $ports { if {$pin in $lef_pins} continue; set pin }]
    if {[llength $absent]} { fail "the stub lacks LEF pins [lrange $absent 0 4]" }
    fail "the stub has ports that the LEF lacks: [lrange $extra 0 4]"
  }
  puts "readback: $view: the stub has exactly the [llength $ports] LEF pins"
} else {
  # Abstract at every corner
  set corners $::env(READ_CORNERS)
  set libraries $::env(READ_LIBS)
  if {[llength $corners] != [llength $libraries]} { fail "[llength $corners] corners and [llength $libraries] Liberty files" }
  define_corners {*}$corners
  foreach corner $corners library $libraries { read_liberty -corner $corner $library }

  # Physical view
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { fail "no LEF macro $top" }
  if {![$master isBlock]} { fail "LEF macro $top is not a block" }
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  if {![llength $supply_pins]} { fail "LEF macro $top has no supply pins" }
  puts [format "readback: %s: LEF %s %.3f x %.3f um, %d signal pins, supply pins %s" $view $top \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $signal_pins] [lsort $supply_pins]]

  # Same pins in the LEF and in the Liberty of each corner
  # A bus is listed by name as well as bit by bit, so only the names of whole buses may be over.
  set buses {}
  set lef_pins {}
  foreach pin $signal_pins {
    dict set lef_pins $pin 1
    if {[regexp {^(.*)\[\d+\]$} $pin -> bus]} { dict set buses $bus 1 }
  }
  foreach corner $corners library $libraries {
    set name [library_name $library]
    set liberty_pins {}
    foreach pin [get_lib_pins -quiet $name/$top/*] { dict set liberty_pins [get_name $pin] 1 }
    if {![dict size $liberty_pins]} { fail "$library has no cell $top" }
    set absent [lmap pin $signal_pins { if {[dict exists $liberty_pins $pin]} continue; set pin }]
    set extra [lmap pin [dict keys $liberty_pins] {
      if {[dict exists $lef_pins $pin] || [dict exists $buses $pin]} continue
      set pin
    }]
    if {[llength $absent]} { fail "$name lacks the LEF pins [lrange $absent 0 4]" }
    if {[llength $extra]} { fail "$name has pins that the LEF lacks: [lrange $extra 0 4]" }
    puts "readback: $view: $name has exactly the LEF pins at $corner"
  }

  # Block placed once in a holder
  set holder [file join $::env(READ_WORK) ${top}_holder.v]
  set stream [open $holder w]
  puts $stream "module ${top}_holder ();\n  $top u_block ();\nendmodule"
  close $stream
  read_verilog $holder
  link_design ${top}_holder
  set instance_pins [llength [get_pins u_block/*]]
  if {$instance_pins != [llength $signal_pins]} { fail "the linked block has $instance_pins pins, the LEF [llength $signal_pins]" }
  puts "readback: $view: $top links with $instance_pins pins"
}
puts "readback: $view: loaded"
