# libraries and the routed start
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(BWE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]

# modes, as in the repairs of the flow (modes.tcl)
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

read_spef $::env(BWE_ECO_SPEF)
set ::clock_tree_built 1
source $::env(BWE_SDC)
# scan_mode is static in both modes, and scan_en in func mode where the
# grade leaves its setup to shift (modes.tcl)
set_false_path -setup -from [get_ports scan_mode]
if {[info exists ::env(BWE_SCAN_EN_SHIFT_SETUP)]} {
  set_false_path -setup -from [get_ports scan_en]
}
read_sdc -mode shift $::env(BWE_SHIFT_SDC)

proc spare_report {title} {
  puts "spare: $title"
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {min max} {
      report_checks -path_delay $side -scenes $scene -format end -digits 2 \
        -group_path_count 3 -sort_by_slack
    }
  }
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      puts "spare: $title, worst $side slack by group, $scene"
      report_checks -path_delay $side -scenes $scene -format slack_only -digits 2
    }
  }
}
spare_report "start, 6_0_start.spef"

# This session's extraction reads some paths a few ps apart from the one
# that wrote the start's SPEF, so the start is extracted here too and the
# change judged against that.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_start_here.spef
read_spef $::env(RESULTS_DIR)/6_0_start_here.spef
spare_report "start, extracted here"

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# floorplan
set core [$::block getCoreArea]
set die [$::block getDieArea]
puts "spare: die [um [$die xMax]] x [um [$die yMax]], core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

set ::keepouts {}
set halo_default [lmap value $::env(MACRO_PLACE_HALO) {expr {round($value * $::dbu)}}]
set clear_minimum [expr {round(2.0 * $::dbu)}]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set clear_x [expr {max([$halo xMin], [$halo xMax], $clear_minimum)}]
    set clear_y [expr {max([$halo yMin], [$halo yMax], $clear_minimum)}]
  } else {
    set clear_x [expr {max([lindex $halo_default 0], $clear_minimum)}]
    set clear_y [expr {max([lindex $halo_default end], $clear_minimum)}]
  }
  set box [$inst getBBox]
  lappend ::keepouts [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
    [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
  puts "spare: macro [$inst getName] [[$inst getMaster] getName], clear [um $clear_x] x [um $clear_y] um"
}
if {[llength $::keepouts] == 0} {
  error "spare: no macro found"
}

# the notch: placement blockages
set ::notch {}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "spare: placement blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
if {[llength $::notch] == 0} {
  error "spare: no placement blockage, so no notch"
}

set ::rows {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
}

# registers by unit; a unit's centre is the mean of its registers' places
set units {
  parser u_parser.
  registers u_regs.
  write_queue u_weights.u_queue.
  bank_arbiter u_weights.
}
set sums [dict create]
foreach inst [$::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.+)\$_[A-Z0-9_]+$} $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach {unit prefix} $units {
    if {[string first $prefix $name] == 0} {
      lassign [expr {[dict exists $sums $unit] ? [dict get $sums $unit] : {0 0 0}}] count sum_x sum_y
      dict set sums $unit [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      break
    }
  }
}
set centres {}
foreach {unit prefix} $units {
  if {![dict exists $sums $unit]} {
    error "spare: no register of $unit ($prefix)"
  }
  lassign [dict get $sums $unit] count sum_x sum_y
  set x [expr {double($sum_x) / $count}]
  set y [expr {double($sum_y) / $count}]
  lappend centres $unit $x $y
  puts "spare: $unit, $count registers, centre [um $x] [um $y]"
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# why no cluster can stand at (x, y), or {} if one can: a cluster needs
# rows 2 um to either side and 0.6 um above and below its point
proc refusal {x y} {
  foreach box $::keepouts {
    if {[inside $box $x $y]} {
      return macro
    }
  }
  foreach box $::notch {
    if {[inside $box $x $y]} {
      return notch
    }
  }
  set reach_x [expr {2.0 * $::dbu}]
  set reach_y [expr {0.6 * $::dbu}]
  foreach {dx dy} [list -$reach_x 0 $reach_x 0 0 -$reach_y 0 $reach_y] {
    set found 0
    foreach row $::rows {
      if {[inside $row [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return rows
    }
  }
  return {}
}

# Grid points come first, then each unit's dense points, and a dense point
# closer than 6 um (Manhattan) to one already chosen is dropped.
set pitch [expr {25.0 * $::dbu}]
set half [expr {12.5 * $::dbu}]
set near [expr {6.0 * $::dbu}]
set candidates {}
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    lappend candidates grid $x $y
  }
}
foreach {unit x_centre y_centre} $centres {
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      lappend candidates $unit [expr {$x_centre + $i * $half}] [expr {$y_centre + $j * $half}]
    }
  }
}

set chosen {}
set tally [dict create]
foreach {source x y} $candidates {
  set reason [refusal $x $y]
  if {$reason eq {} && $source ne "grid"} {
    foreach point $chosen {
      lassign $point other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) < $near} {
        set reason near
        break
      }
    }
  }
  if {$reason eq {}} {
    lappend chosen [list [expr {round($x)}] [expr {round($y)}] $source]
    dict incr tally "$source kept"
  } else {
    dict incr tally "$source $reason"
  }
}
dict for {key count} $tally {
  puts "spare: points, $key: $count"
}
set chosen [lsort -integer -index 0 $chosen]
set chosen [lsort -integer -index 1 $chosen]
if {[llength $chosen] > 100} {
  error "spare: [llength $chosen] clusters do not fit two-digit numbers"
}

# The clusters must be those of the plan. The spare base's plan is kept in
# the tree, and a later level passes its own from the build.
if {[info exists ::env(BWE_SPARE_PLAN)]} {
  set plan_path $::env(BWE_SPARE_PLAN)
} else {
  set plan_path $::env(BWE_FLOW)/spare_clusters.txt
}
puts "spare: plan $plan_path"
set planned {}
set plan [open $plan_path]
foreach line [split [read $plan] \n] {
  if {[regexp {^(\d+) ([\d.]+) ([\d.]+) (\S+)$} $line -> number x y source]} {
    lappend planned [list $number [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $source]
  }
}
close $plan
if {[llength $planned] != [llength $chosen]} {
  error "spare: [llength $chosen] clusters here, [llength $planned] in the plan"
}
set number 0
foreach point $chosen planned_point $planned {
  lassign $point x y source
  lassign $planned_point planned_number planned_x planned_y planned_source
  if {$planned_number ne [format %02d $number] || $x != $planned_x || $y != $planned_y || $source ne $planned_source} {
    error "spare: cluster [format %02d $number] at [um $x] [um $y] ($source), the plan has\
      $planned_number at [um $planned_x] [um $planned_y] ($planned_source)"
  }
  incr number
}
puts "spare: [llength $chosen] clusters, as in the plan"

# cluster shape: three rows, each cell into the shortest row, widest first
set kinds {
  tie TIELOx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  inv_0 INVx2 inv_1 INVx2 aoi21 AOI21x1 oai21 OAI21x1 xnor2 XNOR2x1
  ao22 AO22x1 buf BUFx4 dff DFFHQNx1
}
set by_width {}
foreach {kind cell} $kinds {
  set master [$::db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spare: no cell ${cell}_ASAP7_75t_R"
  }
  dict set ::masters $kind $master
  lappend by_width [list $kind [$master getWidth]]
}
set row_widths {0 0 0}
set slots [dict create]
foreach entry [lsort -integer -decreasing -index 1 $by_width] {
  lassign $entry kind width
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  dict set slots $kind [list $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set shape_width [tcl::mathfunc::max {*}$row_widths]
set ::offsets [dict create]
dict for {kind slot} $slots {
  lassign $slot row x
  dict set ::offsets $kind [list [expr {$x - $shape_width / 2}] [expr {($row - 1) * $::row_height - $::row_height / 2}]]
}
puts "spare: cluster of [expr {[llength $kinds] / 2}] cells, [um $shape_width] x [um [expr {3 * $::row_height}]] um"

# count against the placed cells of the start, fill and decap left out,
# taps and macros counted
set start_cells 0
set logic_cells 0
foreach inst [$::block getInsts] {
  set type [[$inst getMaster] getType]
  if {[$inst isPlaced] && $type ne "CORE_SPACER"} {
    incr start_cells
    if {$type ni {CORE_WELLTAP BLOCK}} {
      incr logic_cells
    }
  }
}
set spare_count [expr {[llength $chosen] * ([llength $kinds] / 2 - 1)}]
puts "spare: [llength $chosen] clusters, $spare_count spares, $start_cells placed cells in the start\
  without fill and decap, $logic_cells without taps and macros as well"
if {100 * $spare_count < $start_cells} {
  error "spare: $spare_count spares are under 1% of $start_cells placed cells"
}
puts [format "spare: spares are %.2f%% of the placed cells (%.2f%% without taps and macros)" \
  [expr {100.0 * $spare_count / $start_cells}] [expr {100.0 * $spare_count / $logic_cells}]]

# The router follows every change from here on. Fill leaves the rows for
# the spares and comes back before routing.
remove_fillers
global_route -start_incremental

set ::start_places [dict create]
foreach inst [$::block getInsts] {
  dict set ::start_places $inst [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc start_cells_moved {} {
  set moved 0
  dict for {inst place} $::start_places {
    set now [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $place} {
      puts "spare: moved $place -> $now"
      incr moved
    }
  }
  return $moved
}

# spares, with every input on the cluster's tie net
set ::clusters {}
set number 0
foreach point $chosen {
  lassign $point x y source
  set cluster [format %02d $number]
  incr number
  set tie_lo [odb::dbNet_create $::block spare_${cluster}_tie_lo]
  set cells {}
  foreach {kind cell} $kinds {
    set inst [odb::dbInst_create $::block [dict get $::masters $kind] spare_${cluster}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" && [$mterm getName] eq "L"} {
        $iterm connect $tie_lo
      } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_lo
      }
    }
    lassign [dict get $::offsets $kind] dx dy
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend cells $inst
  }
  lappend ::clusters [list $cluster $x $y $source $cells]
}
global_connect

# Only the spares move: every start cell is locked meanwhile. The rows end
# at the macro halo, so blockages out to the 2 um clearance keep the placer
# from sliding spares that close.
set held {}
dict for {inst place} $::start_places {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set clearances {}
foreach box $::keepouts {
  lappend clearances [odb::dbBlockage_create $::block {*}$box]
}
detailed_placement
foreach blockage $clearances {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# displacement, against the cluster's point
set limit [expr {6.0 * $::dbu}]
set worst 0
set far 0
foreach entry $::clusters {
  lassign $entry cluster x y source cells
  set x0 {}
  set cell_worst 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    set cell_worst [expr {max($cell_worst, $distance)}]
    if {$distance > $limit} {
      puts "spare: [$inst getName] ends [um $distance] um from its point"
      incr far
    }
    foreach keepout [concat $::keepouts $::notch] {
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
        error "spare: [$inst getName] stands in a macro's clearance or the notch"
      }
    }
  }
  set shift [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
  set worst [expr {max($worst, $cell_worst)}]
  puts [format "spare: cluster %s (%s) at %s %s, box %s x %s um, centre off by %s um, farthest cell %s um" \
    $cluster $source [um $x] [um $y] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $shift] [um $cell_worst]]
}
puts "spare: farthest spare [um $worst] um from its point (Manhattan, cell centre)"
if {$far > 0} {
  error "spare: $far spares end more than 6 um from their points"
}
set moved [start_cells_moved]
puts "spare: $moved start cells moved"
if {$moved > 0} {
  error "spare: the detailed placer moved $moved start cells"
}

# Fill goes back ahead of the router, as in the flow (detail_route.tcl).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# wires for the tie nets alone
global_route -end_incremental
set violations $::env(REPORTS_DIR)/6_0_spare_drc.rpt
detailed_route -output_drc $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
if {![file exists $violations]} {
  error "spare: the router wrote no violation report ($violations)"
}
if {[file size $violations] > 0} {
  error "spare: the router left violations ($violations)"
}
set moved [start_cells_moved]
if {$moved > 0} {
  error "spare: $moved start cells moved"
}

# spare list for the hand-off
set list [open $::env(RESULTS_DIR)/spare_list.txt w]
if {[info exists ::env(BWE_SPARE_LEVEL)]} {
  set level $::env(BWE_SPARE_LEVEL)
} else {
  set level bwe_spare
}
puts $list "# spare cells of level $level, written by flow/spare.tcl"
puts $list "# instance cell x_um y_um cluster"
foreach entry $::clusters {
  lassign $entry cluster x y source cells
  foreach inst $cells {
    set box [$inst getBBox]
    puts $list [format "%-20s %-22s %9s %9s %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] $cluster]
  }
}
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_spare.spef
read_spef $::env(RESULTS_DIR)/6_0_spare.spef
spare_report "after the change, extracted here"
