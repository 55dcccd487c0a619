set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: the design has no port scan_en"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# plain flops to their scan twins
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]

  if { [string match "*reset_sync*" $name] } {
    if { [$master isSequential] } {
      lappend kept $name
    }
    continue
  }

  if { [regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([1-4])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [$master isSequential] && [$master isCore] && ![string match "ICG*" $master_name] } {
      lappend refused "$name ($master_name)"
    }
    continue
  }

  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    error "scan swap: no master SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set pin_nets {}
  foreach pin {D CLK QN} {
    lappend pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  set data [dict get $pin_nets D]
  if { $data == "NULL" } {
    error "scan swap: $name has no D connection"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pin_nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status

  # SI joins the flop's own D net until the chains are stitched, so that no
  # input floats and no large tie net pulls the flops together in placement
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $data
  incr swapped
}

if { [llength $refused] > 0 } {
  error "scan swap: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}

puts "scan swap: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops kept"
foreach name $kept {
  puts "scan swap: kept $name"
}
