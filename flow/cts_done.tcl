source $::env(BWE_FLOW)/keepout.tcl

# Macro clock pins onto the register tree: each macro gets a buffer beside
# its pins, fed from the parent net of the nearest leaf, so that it is
# clocked about as the registers are. A macro's clock pin loads as much as
# 40 flops, so the buffer is a large one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc bwe_clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver getFirstInput] getNet]
  }
  return $net
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers && [regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver [[bwe_clock_source $net] getName]]
  }
}

set pins_of [dict create]
foreach record $::bwe_macro_clocks {
  lassign $record iterm source
  dict lappend pins_of [list [$iterm getInst] $source] $iterm
}
dict for {key iterms} $pins_of {
  lassign $key inst source
  set pin [[lindex $iterms 0] getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {$root ne $source} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    error "clock: no leaf net of $source for [$inst getName]"
  }
  set leaf_driver [lindex $best 1]
  set parent [[$leaf_driver getFirstInput] getNet]
  set names {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  regexp {_ASAP7_75t_\w+$} [[$leaf_driver getMaster] getName] suffix
  set buffer [insert_buffer -buffer_cell BUFx16f$suffix -load_pins [get_pins $names] \
    -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]] \
    -buffer_name clkmacro -net_name clknet_macro]
  puts [format "clock: %s from %s, the parent of leaf %s %.1f um away" [$inst getName] \
    [$parent getName] [$leaf_driver getName] \
    [expr {double([lindex $best 0]) / $dbu}]]
}

# In shift mode both clocks come from the tester's edge and are timed
# together, scan enable and resets against both. The fronthaul tree is
# shorter, so buffers ahead of its root bring its registers' mean arrival up
# to the core's, at the slow corner; hold repair in both modes does the rest.
proc bwe_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}
estimate_parasitics -placement
set root [[$block findBTerm fh_clk] getNet]
set added 0
set gap [expr {[bwe_mean_arrival core_clk] - [bwe_mean_arrival fh_clk]}]
set first_gap $gap
set step 0.0
while {$added < 20 && $gap > $step / 2} {
  set pin [$block findBTerm fh_clk]
  set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
  insert_buffer -buffer_cell BUFx2$suffix -net [get_nets [$root getName]] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]] \
    -buffer_name clkdelay_fh -net_name clknet_delay_fh
  estimate_parasitics -placement
  set next [expr {[bwe_mean_arrival core_clk] - [bwe_mean_arrival fh_clk]}]
  set step [expr {$gap - $next}]
  set gap $next
  incr added
}
puts [format "clock: %d buffers ahead of the fh_clk tree, mean arrival gap to core_clk %.1f ps, was %.1f" \
  $added $gap $first_gap]

source $::env(BWE_FLOW)/modes.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
bwe_keep_engines_clear
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
