# die size from the synthesized area, set before the floorplan is initialized

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is rounded to 0.864 um in x (sites and M3/M5 tracks) and to 4.32 um in
# y (rows and M4 tracks), so that the notch corner at (W/2, H/2) is on both too.
set margin $::env(BWE_CORE_MARGIN)
set utilization [expr {$::env(BWE_UTILIZATION) / 100.0}]
set aspect $::env(BWE_ASPECT)
set x_step 0.864
set y_step 4.32

proc bwe_l_area {width height margin} {
  expr {($width - 2 * $margin) * ($height - 2 * $margin)
        - ($width / 2.0 - $margin) * ($height / 2.0 - $margin)}
}

set needed [expr {($cell_area + $macro_area) / $utilization}]
set low 10.0
set high 2000.0
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  if {[bwe_l_area [expr {$aspect * $height}] $height $margin] < $needed} {
    set low $height
  } else {
    set high $height
  }
}
# height to the nearest step, then the width step that comes closest to the
# area, since the L's area is linear in the width
set height [expr {$y_step * round($high / $y_step)}]
set slope [expr {[bwe_l_area 2.0 $height $margin] - [bwe_l_area 1.0 $height $margin]}]
set width [expr {1.0 + ($needed - [bwe_l_area 1.0 $height $margin]) / $slope}]
set width [expr {$x_step * round($width / $x_step)}]
puts [format "outline: the netlist alone gives W %.3f um, H %.3f um" $width $height]

# The outline was fixed at RTL freeze, so later netlists keep it.
if {[info exists ::env(BWE_FROZEN_DIE)]} {
  lassign $::env(BWE_FROZEN_DIE) width height
}
set l_area [bwe_l_area $width $height $margin]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: W %.3f um, H %.3f um, L area %.1f um2 (core), utilization %.1f%%" \
  $width $height $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
