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

set corner $::env(HANDOFF_CORNER)
puts [format "handoff: %s views sdc: worst setup %.2f ps, hold %.2f ps" $corner \
  [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name bwe_$corner -cell_name bwe $::env(HANDOFF_LIB)

# With the specification's driver on every input again, the slack is timed
# as sign-off times it, and the two can be compared.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
report_checks -path_delay min -group_path_count 2 -digits 1
puts [format "handoff: %s with driver: worst setup %.2f ps, hold %.2f ps" $corner \
  [worst_slack -max] [worst_slack -min]]
