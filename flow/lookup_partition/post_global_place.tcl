# Scan chains

source $::env(PROJECT_ROOT)/scripts/scan_insert.tcl
scan_stitch_chains $::env(PART_SCAN_CHAIN_LIMIT) $::env(REPORTS_DIR)/3_scan_chains.rpt
estimate_parasitics -placement
