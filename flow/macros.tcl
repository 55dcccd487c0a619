# macros by master and instance name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set banks {}
set grids {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {u_bank_?\[?(\d+)} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_grid_?\[?(\d+)} $name -> index]} {
    dict set grids $index $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_buffer_?\[?(\d+)} $name -> index]} {
    dict set buffers $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) is no bank, grid or transpose macro"
  }
}
foreach {kind found count} [list bank $banks 8 grid $grids 2 buffer $buffers 2] {
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $i
  }
  if {[lsort -integer [dict keys $found]] ne $expected} {
    error "macros: expected $count $kind macros numbered from 0, found [dict keys $found]"
  }
}

proc bwe_place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Macro positions stay on the 2.16 um grid that holds rows and M4 tracks, so the
# macros' M4 pins are on track.
set grain [expr {round(2.16 * $dbu)}]
proc bwe_snap {value grain} {
  expr {$grain * round(double($value) / $grain)}
}

# banks: four back-to-back pairs along the south edge, pins facing the channels
set bank_w [[[dict get $banks 0] getMaster] getWidth]
set bank_h [[[dict get $banks 0] getMaster] getHeight]
set core_w [expr {[$core xMax] - [$core xMin]}]
set side [expr {round($::env(BWE_BANK_CHANNEL) * $dbu)}]
set centre [expr {$core_w - 8 * $bank_w - 4 * $side}]
if {$centre < $side} {
  error "macros: the centre gap ([expr {double($centre) / $dbu}] um) is narrower than a side channel"
}
set x [expr {[$core xMin] + $side}]
set y [$core yMin]
foreach pair {0 1 2 3} {
  bwe_place [dict get $banks [expr {2 * $pair}]] $x $y R0
  bwe_place [dict get $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_w}] $y MY
  set x [expr {$x + 2 * $bank_w + ($pair == 1 ? $centre : $side)}]
}

# transpose buffers: stacked on the west edge above the banks, pins east
set buffer_h [[[dict get $buffers 0] getMaster] getHeight]
set y [bwe_snap [expr {[$core yMin] + $bank_h + round($::env(BWE_BUFFER_RISE) * $dbu)}] $grain]
foreach index {0 1} {
  bwe_place [dict get $buffers $index] [$core xMin] [expr {$y + $index * $buffer_h}] MY
}

# grid: side by side on the notch's south edge line, the east one against the
# notch, pins west; the channel between them holds the east one's pin logic
set grid_w [[[dict get $grids 0] getMaster] getWidth]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set channel [expr {round($::env(BWE_GRID_CHANNEL) * $dbu)}]
bwe_place [dict get $grids 1] [expr {$notch_x - $grid_w}] $notch_y R0
bwe_place [dict get $grids 0] [expr {$notch_x - 2 * $grid_w - $channel}] $notch_y R0

foreach kind {banks buffers grids} {
  dict for {index inst} [set $kind] {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
