# Flat timing of the tile

set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set out $::env(FLAT_OUT)
sta::set_thread_count $::env(FLAT_THREADS)

# Cells, register files and macro of one corner
# One corner a session, because with several loaded every instance takes the slow views' latencies.
set nldm $::env(FLAT_PLATFORM)/lib/NLDM
set kit [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib*] 0]
  }
}
foreach library $::env(FLAT_MACRO_LIBS) {
  read_liberty $library
}
puts "flat: $corner libraries read"

# Partition as a module of the tile
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design arb_tile
foreach inst $instances {
  set cell [get_cells -quiet $inst]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "arb_port"} {
    error "flat: $inst is not linked as a module arb_port"
  }
}
puts "flat: linked arb_tile with [llength $instances] modules arb_port"

# Parasitics of the top, then of each placement
# The top's nets must be read first. A partition's SPEF read before them is dropped on every net
# that crosses its boundary, and those nets then lose the wire inside the partition.
read_spef $::env(FLAT_TILE_SPEF)
foreach inst $instances {
  read_spef -path $inst $::env(FLAT_SPEF_$inst)
}
puts "flat: parasitics read"

# Facts for the runner
set facts [open $out/flat_$corner.tsv w]
proc fact {args} { puts $::facts [join $args \t] }

# Count the drivers without parasitics
# A driver that no load follows (spare register-file outputs) or that holds a constant (tie cells)
# has no wire worth extracting, so only the others count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $out/annotation_$corner.rpt w]
puts $stream $annotation
close $stream
set section ""
set unannotated 0
set partial 0
set harmless 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} { incr partial; continue }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { incr unannotated; continue }
  # A driver whose output the layout left unconnected has the net NULL and no load.
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} { incr loads }
    }
  }
  if {!$loads || [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr harmless
  } else {
    incr unannotated
  }
}

fact annotation $unannotated $partial $harmless
if {$unannotated > $::env(FLAT_UNANNOTATED_MAX) || $partial} {
  puts "flat: $corner stops, parasitics are missing"
  fact done
  close $facts
  exit
}

# Constraints of the functional mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The register files have typical views only. The partition's constraints derate them twice over,
# and the top's can't name them inside the partition, so the flat run sets the same derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
puts "flat: constraints read"

# Worst path to every endpoint
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    fact end $side [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [format %.3f [get_property $end slack]]
  }
  fact worst $side [format %.3f [worst_slack -$side]] [llength $ends]
  puts "flat: $corner [llength $ends] $side endpoints, worst slack [format %.1f [worst_slack -$side]] ps"
}

# Worst path to every endpoint through each partition's pins
foreach inst $instances {
  set boundary [get_pins $inst/*]
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -through $boundary -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      fact crossing $inst $side [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
        [format %.3f [get_property $end slack]]
    }
    fact crossings $inst $side [llength $ends]
  }
  puts "flat: $corner paths through the pins of $inst listed"
}

# Clock arrival at every register of core_clk
# Macros and clock gates are no sinks of the tree, so they are left out.
set registers 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile_* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "lphy_quad"} continue
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
  fact clock [get_full_name $pin] [format %.3f [get_property $pin arrival_min_rise]] [format %.3f [get_property $pin arrival_max_rise]]
  incr registers
}
fact registers $registers
puts "flat: $corner clock arrival at $registers registers"

# Worst paths for the reader
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 2 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 2 > $out/hold_$corner.rpt
foreach inst $instances {
  report_checks -path_delay max -through [get_pins $inst/*] -fields {cap slew} -digits 2 >> $out/setup_$corner.rpt
  report_checks -path_delay min -through [get_pins $inst/*] -fields {cap slew} -digits 2 >> $out/hold_$corner.rpt
}

fact done
close $facts
puts "flat: $corner done"
