# RECOVERY ON THE GLOBAL ROUTES
# Repair on the global routes sizes the whole design again while any endpoint
# misses the setup margin, so the buffer and size recovery of the clock tree
# step runs once more, now on the routes' parasitics. The nets that it changes
# are routed again before detailed routing takes the guides.
global_route -start_incremental
source $::env(FLOW_DIR)/buffer_recovery.tcl
recover_buffers $::env(SETUP_SLACK_MARGIN) $::env(HOLD_REPAIR_MARGIN) $::env(RECOVERY_SLEW)
source $::env(FLOW_DIR)/size_recovery.tcl
recover_sizes $::env(SETUP_SLACK_MARGIN) $::env(HOLD_REPAIR_MARGIN) $::env(RECOVERY_SLEW)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_DIR)/clock_report.tcl
