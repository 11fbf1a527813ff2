# Floorplan checks

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_sdc_matches $::env(PARTITION_SDC)
check_constrained $::env(REPORTS_DIR)/2_check_setup.rpt
check_macro_placement
check_supplies floorplan
