# Placement checks and timing

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(TOP_FLOW)/checks.tcl
source $::env(FLOORPLAN_TCL)
check_sdc_matches $::env(TOP_SDC)
check_constrained_top $::env(REPORTS_DIR)/3_check_setup.rpt 0
check_macro_placement
check_top_floorplan
check_supplies place
check_supply_pins
check_approved_cells "placement repair"

# Report setup at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Paths into and out of the partitions
set partition_pins [get_pins -of_objects [get_cells u_partition_*]]
set report $::env(REPORTS_DIR)/3_place_partition_paths.rpt
report_checks -path_delay max -to [get_pins $partition_pins -filter "direction == input"] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $report
report_checks -path_delay max -through [get_pins $partition_pins -filter "direction == output"] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
puts "place: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack, timing in $::env(REPORTS_DIR)/3_place_timing.rpt"
