# The engines stay clear of a square around the inner corner, 2 um wider
# than the clearance (global_place.tcl). Repair adds cells to their cone
# later, so these are moved out again before each legalization.

source $::env(BWE_FLOW)/engine_cone.tcl

proc bwe_keepout_square {block} {
  set die [$block getDieArea]
  set corner_x [expr {[$die xMax] / 2}]
  set corner_y [expr {[$die yMax] / 2}]
  set clear [expr {round(($::env(BWE_CORNER_CLEARANCE) + 2.0) * [$block getDbUnitsPerMicron])}]
  list [expr {$corner_x - $clear}] [expr {$corner_y - $clear}] \
    [expr {$corner_x + $clear}] [expr {$corner_y + $clear}] $corner_x $corner_y
}

# Each engine cell in the square goes to its nearest outside edge. The north
# edge is only taken west of the notch, the east edge only below it.
proc bwe_keepout_move {block cone} {
  lassign [bwe_keepout_square $block] x0 y0 x1 y1 corner_x corner_y
  set core [$block getCoreArea]
  set moved {}
  foreach inst $cone {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set options [list \
      [list [expr {$x0 - $width}] [$box yMin]] \
      [list [$box xMin] [expr {$y0 - $height}]]]
    if {[$box yMax] <= $corner_y} {
      lappend options [list $x1 [$box yMin]]
    }
    if {[$box xMax] <= $corner_x} {
      lappend options [list [$box xMin] $y1]
    }
    set best ""
    foreach option $options {
      lassign $option x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      set cost [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    lappend moved $inst
  }
  return $moved
}

# Legalizes, then moves the engine cells that legalization left in the square
# once more and legalizes them with the square blocked and every other cell
# in it held where it stands.
proc bwe_keep_engines_clear {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cone [bwe_engine_cone $block]
  set first [llength [bwe_keepout_move $block $cone]]
  detailed_placement

  set again [bwe_keepout_move $block $cone]
  if {[llength $again]} {
    lassign [bwe_keepout_square $block] x0 y0 x1 y1
    set square [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    set moved [dict create]
    foreach inst $again {
      dict set moved $inst 1
    }
    set held {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $inst]
          && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    odb::dbBlockage_destroy $square
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }

  lassign [bwe_keepout_square $block] x0 y0 x1 y1 corner_x corner_y
  set nearest ""
  foreach inst $cone {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $corner_x,
                              ([$box yMin] + [$box yMax]) / 2.0 - $corner_y) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts [format "keep-out: %d engine cells, %d moved out before and %d after legalizing, nearest %.1f um from the inner corner" \
    [llength $cone] $first [llength $again] $nearest]
}
