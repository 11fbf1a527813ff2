# Floorplan checks

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_sdc_matches $::env(PARTITION_SDC)
check_constrained $::env(REPORTS_DIR)/2_check_setup.rpt
check_macro_placement
check_supplies floorplan

# Keep signal routing out of the die margin on the west, east and north sides
# The router ran wires up the west margin around a bank, which moved the
# abstract's obstruction edge and would leave the top's wires beside it unchecked.
source $::env(PROJECT_ROOT)/flow/lookup_partition/keepouts.tcl
