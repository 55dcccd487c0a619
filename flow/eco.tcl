# libraries and the routed design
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
set block [ord::get_db_block]

# modes, as in the repairs of the flow (modes.tcl)
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# The parasitics must be in every scene before the constraints are read,
# because the port budgets take their reference register from the clock
# arrivals. The extraction holds one RC for all corners, as sign-off's does.
read_spef $::env(BWE_ECO_SPEF)
set ::clock_tree_built 1
source $::env(BWE_SDC)
# scan_mode is static in both modes (modes.tcl)
set_false_path -setup -from [get_ports scan_mode]
read_sdc -mode shift $::env(BWE_SHIFT_SDC)

proc bwe_eco_report {title {cells {}}} {
  puts "eco: $title"
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {min max} {
      report_checks -path_delay $side -scenes $scene -format end -digits 2 \
        -group_path_count 3 -sort_by_slack
    }
    foreach inst $cells {
      report_checks -path_delay min -scenes $scene -through [sta::find_instance [$inst getName]] \
        -format end -digits 2
    }
  }
}
bwe_eco_report "extracted start"

# hold repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set repair_options {}
if {[info exists ::env(BWE_ECO_REPAIR_OPTIONS)]} {
  set repair_options $::env(BWE_ECO_REPAIR_OPTIONS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_options

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: added $name [[$inst getMaster] getName]"
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    puts "eco: resized $name [dict get $before $name] to [[$inst getMaster] getName]"
    lappend changed $inst
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  puts "eco: removed $name"
}
puts "eco: [llength $changed] cells added or resized, [dict size $before] removed"

# Legalize the changed cells alone: every other cell is locked meanwhile,
# so that the routed placement stays as it is.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Fill goes back ahead of the router, as in the flow (detail_route.tcl).
filler_placement $::env(FILL_CELLS)
global_connect

# new wires for the nets whose pins changed
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net ni $rerouted} {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  puts "eco: reroute [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set violations $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
if {[file exists $violations] && [file size $violations] > 0} {
  error "eco: the router left violations ($violations)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
bwe_eco_report "extracted after the change" $changed
