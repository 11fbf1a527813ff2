# Scan chains

source $::env(PROJECT_ROOT)/scripts/scan_chains_top.tcl
scan_stitch_top_chains $::env(REPORTS_DIR)/3_scan_chains.rpt
estimate_parasitics -placement
