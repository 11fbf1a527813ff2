# Global route: hold padding where repair left misses, slew repair after the stage's
# hold repair, and slack

source $::env(TOP_FLOW)/clock.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set report $::env(REPORTS_DIR)/5_grt_slack.rpt
file delete $report
estimate_parasitics -global_routing
top_corner_slack "grt repaired" $report

global_route -start_incremental
# The stage's hold repair comes after its slew repair: in the second build its 1,308
# hold buffers left drivers at 270 to 290 ps of slew here (over the flow's target),
# which the extracted layout put at up to 400 ps against the 320 ps limit. Repair slew
# and load again with these parasitics, then setup and hold once more, since the new
# buffers and sizes cost setup (25 ps on a trial of the second build's database).
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper

# Legalise the new buffers
# Without this, the release run's new buffers overlapped their neighbours and left
# 19 M1 shorts and spacing markers that detailed routing could not clear.
detailed_placement
check_placement -verbose

# Pad the data pins that repair could not bring to hold; a partition's pins fed from a
# top input port get 60 ps. In the second build, scan_in[12] to u_partition_0/scan_in[2]
# read +46.4 ps of hold here at SS and -5.6 ps once extracted: the input delay's
# reference register (at the mean arrival of the clock's registers) came 73 ps earlier
# on the routed tree, the partition's clock pin only 31 ps earlier.
estimate_parasitics -global_routing
cfix_hold_pad_endpoints 12 10 10 3000 grt_hold_pad 60
global_route -end_incremental
estimate_parasitics -global_routing
top_corner_slack "grt" $report
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "global route repair"
report_partition_balance "grt" $report
