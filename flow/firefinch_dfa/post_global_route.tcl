# Global route: hold padding where repair left misses, and slack

source $::env(TOP_FLOW)/clock.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set report $::env(REPORTS_DIR)/5_grt_slack.rpt
file delete $report
estimate_parasitics -global_routing
top_corner_slack "grt repaired" $report

# Pad the data pins that repair could not bring to hold
global_route -start_incremental
cfix_hold_pad_endpoints 12 10 10 3000 grt_hold_pad
global_route -end_incremental
estimate_parasitics -global_routing
top_corner_slack "grt" $report
report_partition_balance "grt" $report
