# Placement regions

# Find the logic that feeds the data pins of some registers, back to the registers, macros and ports before it
proc register_cone {patterns} {
  set block [ord::get_db_block]
  set cone {}
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend frontier $inst; dict set cone $name $inst; break }
    }
  }
  if {![llength $frontier]} { error "no registers match $patterns" }
  set registers [llength $frontier]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$source getName]]} continue
          dict set cone [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  puts "cone of $patterns: $registers registers, [expr {[dict size $cone] - $registers}] gates"
  dict values $cone
}

# Hold cells to a box, which other cells may share
proc place_region {name insts box} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "region $name: [llength $insts] cells in $box"
}

# Take a region and its group out once the cells are legal, so that later stages and the DEF carry neither
proc remove_region {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  if {$group ne "NULL"} { odb::dbGroup_destroy $group }
  set region [$block findRegion $name]
  if {$region eq "NULL"} { error "no region $name" }
  odb::dbRegion_destroy $region
  puts "region $name removed"
}
