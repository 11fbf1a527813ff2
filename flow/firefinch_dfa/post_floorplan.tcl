# Scan flops

source $::env(PROJECT_ROOT)/scripts/scan_chains_top.tcl
scan_swap_top_flops
