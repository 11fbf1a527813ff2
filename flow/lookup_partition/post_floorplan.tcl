# Scan flops

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "floorplan repair"
source $::env(PROJECT_ROOT)/scripts/scan_insert.tcl
scan_swap_flops
check_approved_cells "scan swap"
