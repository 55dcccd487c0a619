# grid-only static drop: the bumps as sources, the estimated power spread by area

foreach lef $::env(BWE_LEFS) {
  read_lef $lef
}
read_def $::env(BWE_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Ohms a square or a cut: the kit's setRC.tcl values at each layer's least
# width. The kit has none for M8 and M9, which take M7's, as in sign-off.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {name value} $ohms {
  [$tech findLayer $name] setResistance $value
}

set supply 0.70
set limit_pct 2.4
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# power: each macro its own figure, the rest of the estimate by cell area
# The 1.0 GHz grade's figures unless a grade gives its own (BWE_IR_MW, then
# the 256x64 and 128x64 macros' BWE_IR_MACRO_MW).
set total_mw 90.0
set macro_mw [dict create fakeram_256x64 2.5 fakeregfile_128x64 3.0]
if {[info exists ::env(BWE_IR_MW)]} {
  set total_mw $::env(BWE_IR_MW)
  lassign $::env(BWE_IR_MACRO_MW) ram_mw regfile_mw
  set macro_mw [dict create fakeram_256x64 $ram_mw fakeregfile_128x64 $regfile_mw]
}
set macros_mw 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_mw [$master getName]]} {
    set macros_mw [expr {$macros_mw + [dict get $macro_mw [$master getName]]}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set logic_mw [expr {$total_mw - $macros_mw}]
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_mw [$master getName]]} {
    psm::set_inst_power $inst $scene [expr {1e-3 * [dict get $macro_mw [$master getName]]}]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    psm::set_inst_power $inst $scene [expr {1e-3 * $logic_mw * $area / $cell_area}]
  }
}
puts [format "power: %.1f mW, %.1f mW in macros, %.1f mW over %.0f um2 of cells" \
  $total_mw $macros_mw $logic_mw [expr {$cell_area / $dbu / $dbu}]]

# sources: the points of the bump file, each a strap width square
set bumps [open $::env(BWE_BUMPS)]
set text [read $bumps]
close $bumps
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    error "ir: no sources.$net in $::env(BWE_BUMPS)"
  }
  set file [open $net.vsrc w]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $body] {
    puts $file "$x, $y, 1.6, [expr {$net eq "VDD" ? $supply : 0}]"
    incr count
  }
  close $file
  puts "ir: $count sources for $net"
}

# corners to read: the inner corner of the L and the east arm's far corner
set places [dict create \
  inner_corner [list [expr {$width / 2}] [expr {$height / 2}]] \
  east_far_corner [list $width 0]]

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $net.vsrc -voltage_file $net.voltage.csv \
    -enable_em -em_outfile $net.current.csv -error_file $net.errors.txt
  set file [open $net.voltage.csv]
  gets $file header
  set worst 0.0
  set worst_at ""
  set nearest [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
    dict for {name place} $places {
      set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
      if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
        dict set nearest $name [list $distance $drop $instance]
      }
    }
  }
  close $file
  set share [expr {100 * $worst / $supply}]
  puts [format "ir: %s worst %.2f mV (%.2f%%, limit %.1f%%, %s) at %s" $net [expr {1e3 * $worst}] \
    $share $limit_pct [expr {$share <= $limit_pct ? "met" : "over"}] $worst_at]
  dict for {name found} $nearest {
    lassign $found distance drop instance
    puts [format "ir: %s %s %.2f mV (%.2f%%) at %s, %.1f um away" $net $name \
      [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $instance $distance]
  }
}
