read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# netlist without physical-only cells (taps, fill, decaps)
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
    puts "handoff: $count $name left out"
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# The functional constraints are written back behind the tree, so that the
# port delays name the reference registers that this layout gives them.
extract_parasitics -for_timing -ext_model_file $::env(HANDOFF_RULES)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_WRITTEN_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
