# engines stay clear of the inner corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] / 2}]
set corner_y [expr {[$die yMax] / 2}]

# engine cells: the engines' registers and the logic that feeds them, which
# keeps no module name
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(row|column)_engine\.} [$inst getName]]} {
    lappend queue $inst
  }
}
set seeds [llength $queue]
set engine [dict create]
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $engine $inst]} {
    continue
  }
  dict set engine $inst 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$driver isOutputSignal] && ![dict exists $engine $source]
          && ![$master isSequential] && ![$master isBlock]} {
        lappend queue $source
      }
    }
  }
}

# A first placement with the square around the inner corner blocked places the
# engines, which are then held while the flow places the rest, the corner's
# low-power units among them. The square is 2 um wider than the clearance, for
# the detailed placer's moves.
set clear [expr {round(($::env(BWE_CORNER_CLEARANCE) + 2.0) * $dbu)}]
set square [odb::dbBlockage_create $block [expr {$corner_x - $clear}] [expr {$corner_y - $clear}] \
  [expr {$corner_x + $clear}] [expr {$corner_y + $clear}]]
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
odb::dbBlockage_destroy $square
dict for {inst -} $engine {
  $inst setPlacementStatus FIRM
}
puts "engines: [dict size $engine] cells from $seeds named ones held\
  [expr {double($clear) / $dbu}] um clear of the inner corner"
