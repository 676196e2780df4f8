# BUFFER CHAINS
# Repair at global route strung 34 more buffers into series chains in run 10. They are taken out here and the
# paths repaired again, so that the chains never reach detailed routing (buffer_chains.tcl).
source $::env(FLOW_DIR_PROJECT)/buffer_chains.tcl
log_cmd global_route -start_incremental
remove_buffer_chains
estimate_parasitics -global_routing
repair_timing_helper
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
