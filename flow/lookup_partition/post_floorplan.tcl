# Scan flops

source $::env(PROJECT_ROOT)/scripts/scan_insert.tcl
scan_swap_flops
