# The ingress pins stand on the notch's south edge and touch the notch's
# obstruction on their layers, which the router takes for shorts and end of
# line faults. Over the pins' span the obstruction on those layers stops
# 72 nm short of the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set inset [expr {round(0.072 * $dbu)}]

set spans [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $spans $layer]} {
          dict set spans $layer [list [$box xMin] [$box xMax]]
        }
        lassign [dict get $spans $layer] low high
        dict set spans $layer [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || ![dict exists $spans [$layer getName]]
      || [$box xMin] != $notch_x || [$box yMin] != $notch_y || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    continue
  }
  lassign [dict get $spans [$layer getName]] low high
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y + $inset}] [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $layer $notch_x $notch_y [expr {$low - $inset}] [expr {$notch_y + $inset}]
  odb::dbObstruction_create $block $layer [expr {$high + $inset}] $notch_y [$die xMax] [expr {$notch_y + $inset}]
  puts [format "notch: %s obstruction clear of the pins from x %.3f to %.3f um" [$layer getName] \
    [expr {double($low - $inset) / $dbu}] [expr {double($high + $inset) / $dbu}]]
}
