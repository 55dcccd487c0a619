# libraries and the routed design of release 1.2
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

# modes, as in the repairs of the flow (modes.tcl)
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

read_spef $::env(BWE_ECO_SPEF)
set ::clock_tree_built 1
source $::env(BWE_SDC)
# scan_mode is static in both modes (modes.tcl)
set_false_path -setup -from [get_ports scan_mode]
read_sdc -mode shift $::env(BWE_SHIFT_SDC)

proc eco1_report {title {cells {}}} {
  puts "eco1: $title"
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {min max} {
      report_checks -path_delay $side -scenes $scene -format end -digits 2 \
        -group_path_count 3 -sort_by_slack
    }
    foreach inst $cells {
      report_checks -path_delay max -scenes $scene -through [sta::find_instance [$inst getName]] \
        -format end -digits 2
      report_checks -path_delay min -scenes $scene -through [sta::find_instance [$inst getName]] \
        -format end -digits 2
    }
  }
}
eco1_report "extracted start"

# registers by their RTL names: the flop's name without escapes and without
# the suffix that synthesis gives its cell type
set ::registers [dict create]
foreach inst [$::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$_[A-Z0-9_]+$} $name -> register]} {
    dict set ::registers $register $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name"
  }
  return [dict get $::registers $name]
}

# every flop has only an inverted output, so QN carries the register's complement
proc register_qn {name} {
  set net [[[register_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco1: register $name drives no net"
  }
  return $net
}

proc named_net {args} {
  foreach name $args {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco1: no net of the names $args"
}

# The router follows every change from here on. Fill leaves the rows for
# the new cells and comes back before routing.
remove_fillers
global_route -start_incremental

# new cells and nets
set ::added {}
set ::touched {}

proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc add_gate {name master inputs} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  set output [odb::dbNet_create $::block ${name}_out]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst findITerm Y] connect $output
  touch $output
  lappend ::added $inst
  return $output
}

# the flop's D input moves to a new gate, which takes the old D net as input
proc gate_d_input {register name master other_pin other_net} {
  set flop [register_inst $register]
  set d_pin [$flop findITerm D]
  set old_d [$d_pin getNet]
  $d_pin disconnect
  touch $old_d
  set new_d [add_gate $name $master [list A $old_d $other_pin $other_net]]
  $d_pin connect $new_d
}

# synchronized resets in the core domain, from the nets that the RTL keeps.
# Synthesis merged the two equal bypass terms of core_rst_n, so the core
# reset's bypass may carry the name of the fronthaul domain's copy.
set ::fh_bypass [named_net u_core_fh_reset_sync.bypass_reset]
set ::fh_synced [named_net u_core_fh_reset_sync.synced_reset]
set ::core_bypass [named_net u_core_reset_sync.bypass_reset u_fh_core_reset_sync.bypass_reset]
set ::core_synced [named_net u_core_reset_sync.synced_reset]

# clear: a write header to ERRORS (type 2, address 0x05) taken by the parser
# in state HEADER, with no fronthaul reset in the core domain
proc data_qn {bit} {
  return [register_qn "u_fifo.read_data\[$bit\]"]
}
set beat [add_gate eco1_clear_beat NOR3x1_ASAP7_75t_R \
  [list A [register_qn u_fifo.read_valid] B $::fh_bypass C $::fh_synced]]
set header_type [add_gate eco1_clear_header AND4x1_ASAP7_75t_R \
  [list A [register_qn "u_parser.state\[0\]"] B [register_qn "u_parser.state\[1\]"] \
    C [data_qn 63] D [data_qn 62]]]
set address_high [add_gate eco1_clear_address_high AND4x1_ASAP7_75t_R \
  [list A [data_qn 60] B [data_qn 7] C [data_qn 6] D [data_qn 5]]]
set address_low [add_gate eco1_clear_address_low AND4x1_ASAP7_75t_R \
  [list A [data_qn 4] B [data_qn 3] C [data_qn 1] D $beat]]
set ones [add_gate eco1_clear_ones NOR3x1_ASAP7_75t_R \
  [list A [data_qn 61] B [data_qn 2] C [data_qn 0]]]
set errors_write [add_gate eco1_clear_write AND4x1_ASAP7_75t_R \
  [list A $header_type B $address_high C $address_low D $ones]]
set errors_write_n [add_gate eco1_clear_write_n INVx1_ASAP7_75t_R [list A $errors_write]]

# a counter keeps its next value unless its select bit (write data 3:0, FIFO bits 19:16) is 1
set counters {count_errors disabled_slots short_packets type_errors}
for {set select 0} {$select < 4} {incr select} {
  set counter [lindex $counters $select]
  set keep [add_gate eco1_keep_$counter OR2x2_ASAP7_75t_R \
    [list A $errors_write_n B [data_qn [expr {16 + $select}]]]]
  for {set bit 0} {$bit < 8} {incr bit} {
    gate_d_input "u_regs.$counter\[$bit\]" eco1_clear_${counter}_$bit AND2x2_ASAP7_75t_R B $keep
  }
}

# ID: a read of address 0x00 outside reset loads 0x4257_4502, which differs
# from 0x4257_4501 in bits 1:0
set id_high [add_gate eco1_id_address_high AND4x1_ASAP7_75t_R \
  [list A [register_qn "u_parser.read_address\[7\]"] B [register_qn "u_parser.read_address\[6\]"] \
    C [register_qn "u_parser.read_address\[5\]"] D [register_qn "u_parser.read_address\[4\]"]]]
set id_low [add_gate eco1_id_address_low AND4x1_ASAP7_75t_R \
  [list A [register_qn "u_parser.read_address\[3\]"] B [register_qn "u_parser.read_address\[2\]"] \
    C [register_qn "u_parser.read_address\[1\]"] D [register_qn "u_parser.read_address\[0\]"]]]
set id_valid [add_gate eco1_id_valid NOR3x1_ASAP7_75t_R \
  [list A [register_qn u_parser.read_valid] B $::core_bypass C $::core_synced]]
set id_read [add_gate eco1_id_read AND3x1_ASAP7_75t_R [list A $id_high B $id_low C $id_valid]]
set id_read_n [add_gate eco1_id_read_n NAND3x1_ASAP7_75t_R [list A $id_high B $id_low C $id_valid]]
gate_d_input "u_regs.st_tdata\[0\]" eco1_id_bit_0 AND2x2_ASAP7_75t_R B $id_read_n
gate_d_input "u_regs.st_tdata\[1\]" eco1_id_bit_1 OR2x2_ASAP7_75t_R B $id_read

puts "eco1: [llength $::added] cells added, [llength $::touched] nets with changed pins"
foreach inst $::added {
  puts "eco1: added [$inst getName] [[$inst getMaster] getName]"
}

# Each new cell starts at the centre of the placed cells that it connects to,
# new ones included once they have a place, and the detailed placer then moves
# it to the nearest free sites. Every other cell is locked meanwhile.
proc connected_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ([lsearch -exact $::added $peer] >= 0 && ![dict exists $placed $peer])} {
        continue
      }
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $::added {
    set centre [connected_centre $inst $placed]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
if {[dict size $placed] != [llength $::added]} {
  error "eco1: [expr {[llength $::added] - [dict size $placed]}] new cells found no place"
}
global_connect

set held {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $::added {
  set box [$inst getBBox]
  puts "eco1: placed [$inst getName] at [$box xMin] [$box yMin]"
}

# Fill goes back ahead of the router, as in the flow (detail_route.tcl).
filler_placement $::env(FILL_CELLS)
global_connect

# new wires for the nets whose pins changed, and for no other net
foreach net $::touched {
  puts "eco1: reroute [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set violations $::env(REPORTS_DIR)/6_0_eco1_drc.rpt
detailed_route -output_drc $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
if {[file exists $violations] && [file size $violations] > 0} {
  error "eco1: the router left violations ($violations)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco1.spef
read_spef $::env(RESULTS_DIR)/6_0_eco1.spef
eco1_report "extracted after the change" $::added
