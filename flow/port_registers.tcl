# The beamformer and status registers stand at their pins: each goes to the
# nearest free place in the rows to the pins that it drives or is fed from,
# and is held there through global placement (global_place_done.tcl lets
# them go for legalization).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patterns {
  {^u_weights\.request_(pair|row)\\?\[}
  {^u_weights\.bf_rsp_(data|valid)}
  {^u_regs\.st_t(data|valid)}
}

proc bwe_pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# beamformer and status pins that a register drives through buffers and
# inverters, or that reach its data input through at most three gates (the
# reset and test pins reach it too)
proc bwe_register_pins {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^(bf|st)_} [$bterm getName]]} {
          lappend pins [bwe_pin_centre $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $pins]} {
    return $pins
  }

  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^(bf|st)_} [$bterm getName]]} {
          lappend pins [bwe_pin_centre $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$iterm isOutputSignal] && ![$master isSequential] && ![$master isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# registers and the mean of their pins, in order along the edge
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      set pins [bwe_register_pins $inst]
      if {![llength $pins]} {
        error "port registers: $name reaches no pin"
      }
      set x 0
      set y 0
      foreach pin $pins {
        set x [expr {$x + [lindex $pin 0]}]
        set y [expr {$y + [lindex $pin 1]}]
      }
      lappend registers [list $inst [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
      break
    }
  }
}
if {[llength $registers] == 0} {
  error "port registers: no register matches $patterns"
}
set registers [lsort -real -index 1 [lsort -real -index 2 $registers]]

# free stretches of each row, between taps and end caps
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  if {[dict exists $fixed [$box yMin]]} {
    foreach span [dict get $fixed [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
        lappend taken $span
      }
    }
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}

# Each register takes the free place nearest its pins, a site apart from
# the next. The rows near the pins are searched outward from the pin's x.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {round(30.0 * $dbu)}]
set worst 0
foreach record $registers {
  lassign $record inst pin_x pin_y
  set width [expr {[[$inst getMaster] getWidth] + $site}]
  set height [[$inst getMaster] getHeight]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_x0 row_y0 row_x1 row_y1 taken
    set dy [expr {abs(($row_y0 + $row_y1) / 2 - $pin_y)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set start [expr {$row_x0 + $site * round(double(min(max($pin_x - $width / 2, $row_x0), $row_x1 - $width) - $row_x0) / $site)}]
    for {set step 0} {$step < 2 * $reach / $site} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $row_x0 || $x + $width > $row_x1} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + abs($found + $width / 2 - $pin_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $found $row_y0]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "port registers: no free place within 30 um for [$inst getName]"
  }
  lassign $best cost index x y
  set row_record [lindex $rows $index]
  lset row_record 4 [concat [lindex $row_record 4] [list [list $x [expr {$x + $width}]]]]
  lset rows $index $row_record
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set worst [expr {max($worst, $cost)}]
}
puts [format "port registers: %d held at their pins, farthest %.1f um" [llength $registers] [expr {double($worst) / $dbu}]]
