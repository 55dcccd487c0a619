read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_TOP)
link_design bwe_top

# the abstract as read
set master [[ord::get_db] findMaster bwe]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
puts "readback: master [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "readback: pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "readback: obs [[$box getTechLayer] getName]\
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach port [get_lib_pins -of_objects [get_lib_cells */bwe]] {
  puts "readback: lib_pin [get_full_name $port] [get_property $port direction]"
}

# arcs, with the clocks at the block's pins and ports without delay. The
# clocks are propagated, because with ideal clocks the timer takes the model's
# clock tree delay off every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fh_clk -period 2560 [get_ports fh_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports {bf_req_* st_tready}]
set_input_delay 0 -clock fh_clk [get_ports {fh_tdata* fh_tvalid fh_tlast}]
set_output_delay 0 -clock core_clk [get_ports {bf_rsp_* st_tdata* st_tvalid st_tlast}]
set_output_delay 0 -clock fh_clk [get_ports fh_tready]
set_load 8 [get_ports {bf_rsp_* st_tdata* st_tvalid st_tlast}]
set_load 4 [get_ports fh_tready]

foreach port $::env(HANDOFF_INPUTS) {
  foreach side {max min} {
    puts "readback: path $side from $port"
    report_checks -path_delay $side -from [get_ports $port] -digits 2
  }
}
foreach port $::env(HANDOFF_OUTPUTS) {
  foreach side {max min} {
    puts "readback: path $side to $port"
    report_checks -path_delay $side -to [get_ports $port] -digits 2
  }
}
puts "readback: done"
