# engines stay clear of the inner corner

source $::env(BWE_FLOW)/engine_cone.tcl
source $::env(BWE_FLOW)/port_registers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] / 2}]
set corner_y [expr {[$die yMax] / 2}]

# A first placement with the square around the inner corner blocked places the
# engines, which are then held while the flow places the rest, the corner's
# low-power units among them. The square is 2 um wider than the clearance, for
# the detailed placer's moves. This placement is timing driven, since the
# engines' cells are placed by it alone.
set clear [expr {round(($::env(BWE_CORNER_CLEARANCE) + 2.0) * $dbu)}]
set square [odb::dbBlockage_create $block [expr {$corner_x - $clear}] [expr {$corner_y - $clear}] \
  [expr {$corner_x + $clear}] [expr {$corner_y + $clear}]]
global_placement -timing_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
odb::dbBlockage_destroy $square
set engine [bwe_engine_cone $block]
foreach inst $engine {
  $inst setPlacementStatus FIRM
}
puts "engines: [llength $engine] cells held [expr {double($clear) / $dbu}] um clear of the inner corner"
