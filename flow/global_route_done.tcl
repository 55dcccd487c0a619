source $::env(BWE_FLOW)/keepout.tcl
source $::env(BWE_FLOW)/modes.tcl

# Repair on global routes runs here rather than in the flow's step, so that
# the engines' cells are kept clear of the inner corner at each legalization.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
global_route -start_incremental
bwe_keep_engines_clear
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
bwe_keep_engines_clear
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
