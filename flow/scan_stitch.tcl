proc scan_is_buffer { inst } {
  regexp {^(BUF|HB|CKBUF)[0-9x]} [[$inst getMaster] getName]
}

proc scan_is_inverter { inst } {
  regexp {^(INV|CKINV)[0-9x]} [[$inst getMaster] getName]
}

proc scan_is_flop { inst } {
  regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]
}

proc scan_driver { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads { net } {
  set loads {}
  if { $net == "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_center { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# clock port behind a flop, through buffers and clock gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        if { $inversions % 2 } {
          return ""
        }
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match "ICG*" [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_buffer $inst] } {
      set net [[$inst getFirstInput] getNet]
    } elseif { [scan_is_inverter $inst] } {
      set net [[$inst getFirstInput] getNet]
      incr inversions
    } else {
      return ""
    }
  }
  return ""
}

# flop that drives a net through buffers and inverters
proc scan_source_flop { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [scan_is_flop $inst] } {
      return $inst
    }
    if { ![scan_is_buffer $inst] && ![scan_is_inverter $inst] } {
      return NULL
    }
    set net [[$inst getFirstInput] getNet]
  }
  return NULL
}

# flops that a net reaches through buffers and inverters; other loads as OTHER
proc scan_sink_flops { net } {
  set sinks {}
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    if { [scan_is_flop $inst] } {
      lappend sinks $inst
    } elseif { [scan_is_buffer $inst] || [scan_is_inverter $inst] } {
      lappend sinks {*}[scan_sink_flops [scan_output_net $inst]]
    } else {
      lappend sinks OTHER
    }
  }
  lsort -unique $sinks
}

# split units into count groups of near equal flop count, cutting the wider side
proc scan_split { units count } {
  if { $count == 1 } {
    return [list $units]
  }
  set x_values {}
  set y_values {}
  set weight 0
  foreach unit $units {
    lappend x_values [dict get $unit x]
    lappend y_values [dict get $unit y]
    incr weight [llength [dict get $unit flops]]
  }
  set x_values [lsort -integer $x_values]
  set y_values [lsort -integer $y_values]
  set key x
  if { [lindex $y_values end] - [lindex $y_values 0] > [lindex $x_values end] - [lindex $x_values 0] } {
    set key y
  }
  set sorted [lsort -command [list apply { { key a b } {
    expr { [dict get $a $key] - [dict get $b $key] }
  } } $key] $units]

  set first_count [expr { $count / 2 }]
  set target [expr { round(double($weight) * $first_count / $count) }]
  set taken 0
  set index 0
  foreach unit $sorted {
    if { $taken >= $target } {
      break
    }
    incr taken [llength [dict get $unit flops]]
    incr index
  }
  concat [scan_split [lrange $sorted 0 [expr { $index - 1 }]] $first_count] \
    [scan_split [lrange $sorted $index end] [expr { $count - $first_count }]]
}

# nearest neighbour from a start point; a unit enters at its first flop and leaves at its last
proc scan_order { units start_x start_y } {
  set x $start_x
  set y $start_y
  set order {}
  while { [llength $units] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr { abs([dict get $unit entry_x] - $x) + abs([dict get $unit entry_y] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set x [dict get $unit exit_x]
    set y [dict get $unit exit_y]
  }
  return $order
}

proc scan_place_near { inst point } {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set x [expr { min(max([lindex $point 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max([lindex $point 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_port_point { bterm fallback } {
  set location [$bterm getFirstPinLocation]
  if { [lindex $location 0] } {
    return [lrange $location 1 2]
  }
  return $fallback
}

set block [ord::get_db_block]

# scan flops and their domains
set flops {}
set domain_of {}
set root_of_net {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFHx} [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed; stitch after global placement"
  }
  set clock [$inst findITerm CLK]
  set clock_net [$clock getNet]
  if { $clock_net == "NULL" } {
    error "scan stitch: [$inst getName] has no clock"
  }
  set clock_net_name [$clock_net getName]
  if { ![dict exists $root_of_net $clock_net_name] } {
    dict set root_of_net $clock_net_name [scan_clock_root $clock]
  }
  set root [dict get $root_of_net $clock_net_name]
  if { $root == "" } {
    error "scan stitch: the clock of [$inst getName] does not reach a clock port through buffers and clock gates"
  }
  lappend flops $inst
  dict set domain_of [$inst getName] $root
}
if { [llength $flops] == 0 } {
  error "scan stitch: no scan flops; scan_swap.tcl must run after the floorplan"
}

# synchronizer first stages go with their second stage
set second_of {}
set first_stage_of {}
set loose {}
foreach inst $flops {
  set name [$inst getName]
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  if { $source == "NULL" } {
    continue
  }
  set source_clock [$source findITerm CLK]
  set source_net [[$source_clock getNet] getName]
  if { ![dict exists $root_of_net $source_net] } {
    dict set root_of_net $source_net [scan_clock_root $source_clock]
  }
  if { [dict get $root_of_net $source_net] == [dict get $domain_of $name] } {
    continue
  }
  set sinks [scan_sink_flops [[$inst findITerm QN] getNet]]
  set second [lindex $sinks 0]
  if { [llength $sinks] == 1 && $second != "OTHER" && [dict exists $domain_of [$second getName]]
       && [dict get $domain_of [$second getName]] == [dict get $domain_of $name] } {
    dict set second_of $name $second
    dict set first_stage_of [$second getName] $name
  } else {
    lappend loose $name
  }
}
foreach name $loose {
  puts "scan stitch: warning, $name takes data from another clock but does not feed one scan flop of its own clock alone"
}

# units per domain
set units_of {}
foreach inst $flops {
  set name [$inst getName]
  if { [dict exists $first_stage_of $name] } {
    continue
  }
  set members [list $inst]
  if { [dict exists $second_of $name] } {
    lappend members [dict get $second_of $name]
  }
  lassign [scan_center [lindex $members 0]] entry_x entry_y
  lassign [scan_center [lindex $members end]] exit_x exit_y
  set unit [dict create flops $members entry_x $entry_x entry_y $entry_y exit_x $exit_x exit_y $exit_y \
    x [expr { ($entry_x + $exit_x) / 2 }] y [expr { ($entry_y + $exit_y) / 2 }] \
    loose [expr { $name in $loose }]]
  dict lappend units_of [dict get $domain_of $name] $unit
}

# chain count from the scan ports; the fronthaul chains take the ports that
# the shift constraints time against fh_clk (SCAN_FH_PORTS)
set port_count 0
while { [$block findBTerm "scan_in\[$port_count\]"] != "NULL" } {
  if { [$block findBTerm "scan_out\[$port_count\]"] == "NULL" } {
    error "scan stitch: scan_in\[$port_count\] has no scan_out\[$port_count\]"
  }
  incr port_count
}
set domains [lsort [dict keys $units_of]]
set fh_ports $::env(SCAN_FH_PORTS)
set ports_of {}
foreach domain $domains {
  if { $domain == "fh_clk" } {
    dict set ports_of $domain $fh_ports
  } elseif { $domain == "core_clk" } {
    set core_ports {}
    for { set port 0 } { $port < $port_count } { incr port } {
      if { $port ni $fh_ports } {
        lappend core_ports $port
      }
    }
    dict set ports_of $domain $core_ports
  } else {
    error "scan stitch: flops on an unknown clock root $domain"
  }
}
set size_of {}
set chains_of {}
foreach domain $domains {
  set size 0
  foreach unit [dict get $units_of $domain] {
    incr size [llength [dict get $unit flops]]
  }
  dict set size_of $domain $size
  dict set chains_of $domain [llength [dict get $ports_of $domain]]
}

# regions by bisection of each domain
set scan_max_length 600
set chains {}
foreach domain $domains {
  foreach group [scan_split [dict get $units_of $domain] [dict get $chains_of $domain]] {
    set length 0
    set sum_x 0
    set sum_y 0
    foreach unit $group {
      incr length [llength [dict get $unit flops]]
      incr sum_x [dict get $unit x]
      incr sum_y [dict get $unit y]
    }
    if { $length > $scan_max_length } {
      error "scan stitch: a $domain chain of $length flops exceeds $scan_max_length"
    }
    if { $length == 0 } {
      error "scan stitch: an empty $domain chain; fewer flops than scan ports"
    }
    lappend chains [dict create domain $domain units $group length $length \
      x [expr { $sum_x / [llength $group] }] y [expr { $sum_y / [llength $group] }]]
  }
}

# chains to ports of their own domain, nearest pairs first
set core_box [$block getCoreArea]
set corner [list [$core_box xMin] [$core_box yMin]]
set pairs {}
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set record [lindex $chains $chain]
  foreach port [dict get $ports_of [dict get $record domain]] {
    lassign [scan_port_point [$block findBTerm "scan_in\[$port\]"] $corner] port_x port_y
    lappend pairs [list [expr { abs($port_x - [dict get $record x]) + abs($port_y - [dict get $record y]) }] $chain $port]
  }
}
set port_of {}
set taken_ports {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance chain port
  if { [dict exists $port_of $chain] || $port in $taken_ports } {
    continue
  }
  dict set port_of $chain $port
  lappend taken_ports $port
}

# port buffers in the flops' own Vt
regexp {_ASAP7_75t_\w+$} [[[lindex $flops 0] getMaster] getName] suffix
set buffer_master [[ord::get_db] findMaster "BUFx2$suffix"]
if { $buffer_master == "NULL" } {
  error "scan stitch: no master BUFx2$suffix"
}
set buffer_input A
set buffer_output Y

set report_rows {}
set pair_rows {}
set order_rows {}
set orphan_ties {}
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set record [lindex $chains $chain]
  set port [dict get $port_of $chain]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set in_point [scan_port_point $scan_in $corner]
  set order [scan_order [dict get $record units] {*}$in_point]

  # a chain never ends on a first stage taken from another clock
  if { [dict get [lindex $order end] loose] } {
    for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { ![dict get [lindex $order $index] loose] } {
        set unit [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $unit]
        break
      }
    }
    if { [dict get [lindex $order end] loose] } {
      error "scan stitch: chain $port holds only first stages"
    }
  }

  set sequence {}
  foreach unit $order {
    lappend sequence {*}[dict get $unit flops]
  }

  # scan_in, through the port buffer if there is one
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $net
  }
  set port_net $net
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set net [scan_output_net [[lindex $loads 0] getInst]]
  }
  if { $net == $port_net && [llength [scan_loads $net]] == 0 } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
    set net [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm $buffer_input] connect $port_net
    [$buffer findITerm $buffer_output] connect $net
    scan_place_near $buffer $in_point
  }

  # the chain
  foreach inst $sequence {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
      $output connect $net
    }
  }

  # scan_out: find what carries the constant of the RTL and hand it the last QN
  set entry $scan_out
  set tie_net [$scan_out getNet]
  if { $tie_net == "NULL" } {
    set tie_net [odb::dbNet_create $block "scan_out_$port"]
    $scan_out connect $tie_net
  }
  while { 1 } {
    set driver [scan_driver $tie_net]
    if { $driver == "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set entry [[$driver getInst] getFirstInput]
    set tie_net [$entry getNet]
  }
  if { $driver != "NULL" && ![string match "TIE*" [[[$driver getInst] getMaster] getName]] } {
    error "scan stitch: scan_out\[$port\] is driven by [[$driver getInst] getName], not by a constant"
  }
  if { $entry == $scan_out } {
    # no port buffer yet, so one is added; the port keeps its net unless the
    # constant has other loads
    if { [llength [scan_loads $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 1 } {
      set out_net $tie_net
      if { $driver != "NULL" } {
        $driver disconnect
        lappend orphan_ties [$driver getInst]
      }
    } else {
      set out_net [odb::dbNet_create $block "scan_out_$port"]
      $scan_out disconnect
      $scan_out connect $out_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm $buffer_input] connect $net
    [$buffer findITerm $buffer_output] connect $out_net
    scan_place_near $buffer [scan_center [lindex $sequence end]]
  } else {
    $entry disconnect
    $entry connect $net
    if { $driver != "NULL" } {
      lappend orphan_ties [$driver getInst]
    }
  }

  set wire 0
  set previous [scan_center [lindex $sequence 0]]
  foreach inst $sequence {
    set point [scan_center $inst]
    set wire [expr { $wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
    set previous $point
  }
  puts [format "scan stitch: chain %d, %s, %d flops, %.0f um between flops" $port [dict get $record domain] \
    [llength $sequence] [expr { double($wire) / [$block getDbUnitsPerMicron] }]]

  # names as the netlist writes them, without the escapes
  set first [string map {\\ {}} [[lindex $sequence 0] getName]]
  set last [string map {\\ {}} [[lindex $sequence end] getName]]
  lappend report_rows [list $port [dict get $record domain] [llength $sequence] \
    "scan_in\[$port\]" "scan_out\[$port\]" $first $last]
  set position 0
  foreach inst $sequence {
    set name [$inst getName]
    lappend order_rows [list $port $position [expr { $position % 2 }] [string map {\\ {}} $name]]
    if { [dict exists $second_of $name] } {
      lappend pair_rows [list [string map {\\ {}} $name] \
        [string map {\\ {}} [[dict get $second_of $name] getName]] $port $position]
    }
    incr position
  }
}

# ties that drove scan_out and drive nothing now
foreach tie [lsort -unique $orphan_ties] {
  set net [scan_output_net $tie]
  if { $net != "NULL" && ([llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
    continue
  }
  odb::dbInst_destroy $tie
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}

# report
if { [info exists ::env(SCAN_CHAIN_REPORT)] && $::env(SCAN_CHAIN_REPORT) != "" } {
  set report_file $::env(SCAN_CHAIN_REPORT)
} else {
  set report_file [file join $::env(WORK_HOME) scan_chains.txt]
}
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "chain domain length scan_in scan_out first last"
foreach row [lsort -integer -index 0 $report_rows] {
  puts $stream [join $row " "]
}
puts $stream ""
puts $stream "first_stage second_stage chain position"
foreach row $pair_rows {
  puts $stream [join $row " "]
}

# every flop from scan_in on; a flop inverts what it passes on, so its state
# holds the bit that entered the chain, inverted once for each flop before it
puts $stream ""
puts $stream "chain position inversion flop"
foreach row [lsort -integer -index 0 $order_rows] {
  puts $stream [join $row " "]
}
close $stream

foreach domain $domains {
  puts "scan stitch: $domain, [dict get $size_of $domain] flops in [dict get $chains_of $domain] chains"
}
puts "scan stitch: [llength $pair_rows] synchronizer pairs kept together, report in $report_file"
