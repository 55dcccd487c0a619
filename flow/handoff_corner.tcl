# Only this corner's libraries are read. With both corners in one session the
# fast model takes the slow clock-to-output, which hides hold at the top.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# parasitics
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The constraints come without set_driving_cell, because the model would count
# the driver of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name bwe_$corner -cell_name bwe $::env(HANDOFF_LIB)
