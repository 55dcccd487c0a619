# notch: the north-east quarter of the die belongs to the decoder

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set die_x [$die xMax]
set die_y [$die yMax]

odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
  }
}

# Rows that reach into the notch end at its west edge, and so do the rows
# within 1.08 um below it, which leaves the notch's south edge the same margin
# as the die's edges. There the ingress pins stand, and the M5 straps end short
# of them, so rails under them would get no via.
set margin [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y - $margin || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

set dbu [$block getDbUnitsPerMicron]
puts [format "notch: x %.3f to %.3f um, y %.3f to %.3f um" \
  [expr {double($notch_x) / $dbu}] [expr {double($die_x) / $dbu}] \
  [expr {double($notch_y) / $dbu}] [expr {double($die_y) / $dbu}]]
source $::env(BWE_FLOW)/scan_swap.tcl
