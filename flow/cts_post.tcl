# SCAN CHAINS BY CLOCK LEAF
# The spare flip-flops join their leaves first, so that the chains take them
# in with the rest.
source $::env(FLOW_DIR)/spare_keep.tcl
attach_spare_clocks
source $::env(FLOW_DIR)/scan_restitch.tcl
mark_spare_flops 1

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, which the
# constraints compute once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
estimate_parasitics -placement

# CLOCK REPORT
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
file delete $report
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
  report_clock_skew -corner $corner -hold -digits 1 >> $report
}
report_clock_latency -corner slow -digits 1
report_clock_skew -corner slow -digits 1

# REPAIR AND RECOVERY
# Setup first. Buffers and drive that the sizing of setup repair left without
# a use come out next, while the setup margin and the slew limit hold. A
# second setup repair would size the whole design again, so none follows.
# Hold comes last, with the delay cells. CTS_HOLD_ARGS holds the router's
# options for the hold step.
repair_timing_helper -setup
source $::env(FLOW_DIR)/buffer_recovery.tcl
recover_buffers $::env(SETUP_SLACK_MARGIN) $::env(HOLD_REPAIR_MARGIN) $::env(RECOVERY_SLEW)
source $::env(FLOW_DIR)/size_recovery.tcl
recover_sizes $::env(SETUP_SLACK_MARGIN) $::env(HOLD_REPAIR_MARGIN) $::env(RECOVERY_SLEW)
source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold {*}$::env(CTS_HOLD_ARGS)
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
