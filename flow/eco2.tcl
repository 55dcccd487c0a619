# libraries and the routed spare base
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(BWE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set ::block [ord::get_db_block]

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

proc eco2_report {title {cells {}}} {
  puts "eco2: $title"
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
eco2_report "extracted start"

# objects by name: registers by their RTL names, nets of ECO 1 by theirs
set ::registers [dict create]
foreach inst [$::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$_[A-Z0-9_]+$} $name -> register]} {
    dict set ::registers $register $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "eco2: no register $name"
  }
  return [dict get $::registers $name]
}

proc named_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: net [$net getName] has no cell driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The configuration clock gate is enabled by the reset term and the two write
# decodes of GAIN and SLOT_ENABLE. The decodes are the two enable terms whose
# drivers share inputs: the high address bits and the write header, which
# alone reads the packet type (FIFO bit 63) directly.
set gate_enable [pin_net [named_inst u_regs.u_config_gate.u_cell] ENA]
set terms [input_nets [driver_of $gate_enable]]
set type_bit [pin_net [register_inst "u_fifo.read_data\[63\]"] QN]
set pairs {}
for {set i 0} {$i < [llength $terms]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $terms]} {incr j} {
    set first [input_nets [driver_of [lindex $terms $i]]]
    set second [input_nets [driver_of [lindex $terms $j]]]
    foreach net $first {
      if {$net in $second && $type_bit in [input_nets [driver_of $net]]} {
        lappend pairs [list [lindex $terms $i] [lindex $terms $j] $net]
      }
    }
  }
}
if {[llength $pairs] != 1} {
  error "eco2: [llength $pairs] pairs of enable terms share a write header, one expected"
}
lassign [lindex $pairs 0] config_write_a config_write_b write_header
set errors_write [$::block findNet eco1_clear_write_out]
if {$errors_write eq "NULL"} {
  error "eco2: no net eco1_clear_write_out"
}
foreach net [list $config_write_a $config_write_b $write_header $errors_write] {
  puts "eco2: found [$net getName], driven by [[driver_of $net] getName]"
}

set type_error [register_inst u_parser.type_error]
set old_event [pin_net $type_error D]
set id_bit [named_inst eco1_id_bit_0]
set id_bit_out [pin_net $id_bit Y]
set id_bit_old [pin_net $id_bit A]
if {[lsearch -exact [$id_bit_out getITerms] [[register_inst "u_regs.st_tdata\[0\]"] findITerm D]] < 0} {
  error "eco2: eco1_id_bit_0 does not drive u_regs.st_tdata\[0\]"
}

# The cluster nearest to the type-error register and the four decodes, by the
# sum of Manhattan distances from its tie cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors [list [centre $type_error]]
foreach net [list $config_write_a $config_write_b $write_header $errors_write] {
  lappend anchors [centre [driver_of $net]]
}
set best {}
set best_cost {}
foreach inst [$::block getInsts] {
  if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    continue
  }
  lassign [centre $inst] x y
  set cost 0
  foreach anchor $anchors {
    lassign $anchor ax ay
    set cost [expr {$cost + abs($x - $ax) + abs($y - $ay)}]
  }
  if {$best_cost eq {} || $cost < $best_cost} {
    set best $cluster
    set best_cost $cost
  }
}
if {$best eq {}} {
  error "eco2: no spare cluster"
}
puts "eco2: cluster $best, [expr {$best_cost / 1000.0}] um to the five anchors"

# The router follows every change from here on. The detailed router keeps
# the flow's layer range, since a lower top layer reroutes every net above it.
global_route -start_incremental

set ::touched {}
set ::used {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# A spare leaves its tie net and is wired by its pins; its output gets a new net.
proc use_spare {name inputs} {
  set inst [named_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block eco2_[string range $name [string length spare_] end]]
  [$inst findITerm Y] connect $output
  touch $output
  lappend ::used $inst
  return $output
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# bad write: a write header that is none of the three write decodes
set prefix spare_$best
set config_none [use_spare ${prefix}_nor2_0 [list A $config_write_a B $config_write_b]]
set header_n [use_spare ${prefix}_inv_0 [list A $write_header]]
set other_write [use_spare ${prefix}_nor2_1 [list A $errors_write B $header_n]]
set event_n [use_spare ${prefix}_aoi21 [list A1 $config_none A2 $other_write B $old_event]]
set event [use_spare ${prefix}_inv_1 [list A $event_n]]
move_pin [$type_error findITerm D] $event

# ID bit 0 reads 1 again, as before ECO 1: the register takes the AND gate's input
move_pin [[register_inst "u_regs.st_tdata\[0\]"] findITerm D] $id_bit_old

puts "eco2: [llength $::used] spares used, [llength $::touched] nets with changed pins"
foreach inst $::used {
  set box [$inst getBBox]
  puts "eco2: used [$inst getName] [[$inst getMaster] getName] at [$box xMin] [$box yMin]"
}
foreach net $::touched {
  puts "eco2: reroute [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# new wires for the nets whose pins changed, and for no other net
global_route -end_incremental
set violations $::env(REPORTS_DIR)/6_0_eco2_drc.rpt
detailed_route -output_drc $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
if {[file exists $violations] && [file size $violations] > 0} {
  error "eco2: the router left violations ($violations)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco2.spef
read_spef $::env(RESULTS_DIR)/6_0_eco2.spef
eco2_report "extracted after the change" $::used
