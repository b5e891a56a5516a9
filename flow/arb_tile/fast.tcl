# arb_tile settings at 1.125 GHz

# Threshold by path
# The counters of tile_regs add the partitions' status outputs, which leave the partitions
# late in the cycle. Setup repair stops at met, so their paths keep RVT and LVT cells. The step
# below gives the cells of each such path their SLVT twins until it meets this margin. It runs
# on the routed tile, because the repair at global route sizes such cells back to LVT.
set vt_path_cells {u_regs.*}
set vt_path_margin 45
set vt_path_rounds_max 10

proc slvt_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} { return "" }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {![llength $twin]} { return "" }
  return [lindex $twin 0]
}

proc slvt_cells {} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match FILLER* $master] || [string match TAPCELL* $master]} continue
    incr total
    if {[string match *_SL $master]} { incr count }
  }
  return [list $count $total]
}

proc before_eco_repair {} {
  set endpoints [get_cells $::vt_path_cells]
  set swapped 0
  for {set round 0} {$round < $::vt_path_rounds_max} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -to $endpoints -slack_max $::vt_path_margin \
      -group_path_count 2000 -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set twin [slvt_twin [get_property $cell ref_name]]
        if {$twin eq ""} continue
        replace_cell $cell $twin
        incr changed
      }
    }
    puts "vt: round $round, [llength $paths] paths under $::vt_path_margin ps, $changed cells to SLVT"
    if {!$changed} break
    incr swapped $changed
  }
  lassign [slvt_cells] count total
  puts [format "vt: %d cells to SLVT on the counters' paths, SLVT %.1f%% of the tile's own standard cells" \
    $swapped [expr {100.0 * $count / $total}]]
}
