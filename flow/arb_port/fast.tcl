# arb_port settings at 1.125 GHz

# Register-file branches
# The register files ask 50 ps of hold at every input. Where such an input shares its net
# with logic, the hold repair pads the whole net behind the driver, and every setup path
# through that net carries the padding. The step below gives the register-file inputs of
# such a net a branch of their own and pads that branch alone, before the hold repair.
# It takes only nets whose logic loads are within reach of the worst setup paths, because
# each new buffer moves the cells around it.
set branch_buffer BUFx2_ASAP7_75t_R
set branch_logic_slack_max 150
set branch_rounds_max 8
set branch_setup_min 60

proc register_file_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || $slack eq "INF"} { return 1e30 }
  return $slack
}

# Group the register-file inputs that miss the hold margin by the net they share with logic
proc shared_branches {margin} {
  set branches [dict create]
  foreach pin [register_file_inputs] {
    if {[pin_slack $pin min] >= $margin} continue
    set net [get_nets -of_objects $pin]
    set logic_slack 1e30
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {![string match fakeregfile_* $master]} { set logic_slack [expr {min($logic_slack, [pin_slack $load max])}] }
    }
    if {$logic_slack < $::branch_logic_slack_max} { dict lappend branches [get_full_name $net] $pin }
  }
  return $branches
}

proc before_hold_repair {} {
  set margin $::hold_margin
  set branches [shared_branches $margin]
  puts "branches: [dict size $branches] nets with register-file inputs under $margin ps of hold and logic under $::branch_logic_slack_max ps of setup"

  # Split each branch off its net
  set padded {}
  set index 0
  dict for {net pins} $branches {
    insert_buffer -buffer_cell $::branch_buffer -load_pins $pins -buffer_name branch_$index -net_name branch_$index
    lappend padded $pins
    incr index
  }
  estimate_parasitics -placement

  # Pad each branch at its inputs until it meets the margin or setup runs short
  set added 0
  for {set round 0} {$round < $::branch_rounds_max} {incr round} {
    set short {}
    foreach pins $padded {
      set hold 1e30
      set setup 1e30
      foreach pin $pins {
        set hold [expr {min($hold, [pin_slack $pin min])}]
        set setup [expr {min($setup, [pin_slack $pin max])}]
      }
      if {$hold < $margin && $setup > $::branch_setup_min} { lappend short $pins }
    }
    if {![llength $short]} break
    foreach pins $short {
      insert_buffer -buffer_cell $::branch_buffer -load_pins $pins -buffer_name branch_$index -net_name branch_$index
      incr index
      incr added
    }
    estimate_parasitics -placement
  }
  puts "branches: $index buffers, $added of them padding, in [expr {$round + 1}] rounds"

  # Report each branch as it stands
  foreach pins $padded {
    set hold 1e30
    set setup 1e30
    foreach pin $pins {
      set hold [expr {min($hold, [pin_slack $pin min])}]
      set setup [expr {min($setup, [pin_slack $pin max])}]
    }
    puts [format "branch: %-48s hold %6.1f ps setup %6.1f ps" [get_full_name [lindex $pins 0]] $hold $setup]
  }
}
