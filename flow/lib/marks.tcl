# Marks for the layout pictures

# Mark each group for a picture with a box on the top layer round its cells
# Only a picture's session calls this; the database is never saved after it. The boxes belong
# to a special net of their own, spare_marks, so that a picture can show them alone on that
# layer, where a group of 1.34 um2 would take about two pixels of the whole tile.
proc mark_spares {layer_name margin} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "spares: no layer $layer_name" }
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $boxes]} { error "spares: no spare group to mark" }
  set net [odb::dbNet_create $block spare_marks]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $wire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}] STRIPE
  }
  return [dict size $boxes]
}
