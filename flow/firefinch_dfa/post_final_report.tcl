# Final slack at each corner

source $::env(TOP_FLOW)/clock.tcl

# Annotate every corner, since the stock report reads the SPEF once
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_slack.rpt
file delete $report
top_corner_slack "final" $report
report_partition_balance "final" $report
report_design_area >> $report
report_clock_skew >> $report
