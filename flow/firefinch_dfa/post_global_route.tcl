# Global route slack

source $::env(TOP_FLOW)/clock.tcl
set report $::env(REPORTS_DIR)/5_grt_slack.rpt
file delete $report
estimate_parasitics -global_routing
top_corner_slack "grt" $report
report_partition_balance "grt" $report
