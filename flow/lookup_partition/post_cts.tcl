# Clock tree: macro clocks, timing repair and checks

source $::env(PROJECT_ROOT)/flow/lookup_partition/backend.tcl

# Clock each macro from an LVT buffer beside its clock pins
# The buffer is fed two levels above the nearest leaf of the register tree. Hung on
# the leaf itself, the macros saw the clock 60 ps after the registers' median, and
# their 50 ps input hold then took over 7,000 hold buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set leaves [register_tree_leaves $clock_net]
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set count 0
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names { $inst findITerm $pin_name }]
  lassign [[lindex $iterms 0] getAvgXY] found x y

  # Find the nearest leaf and the net two levels above it
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  set feed [parent_net [parent_net [lindex $best 0]]]

  # Place the buffer just outside the halo, level with the pins
  set box [$inst getBBox]
  set side [expr { abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1 }]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  $buffer setLocation [expr { $x + $side * 3 * $dbu }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "cts: $inst_name [join $pin_names /] on [$buffer getName], fed from [$feed getName]"
  incr count
}
global_connect
detailed_placement

# The tree builder takes its dummy loads from any Vt
clock_cells_to_lvt $clock_net

# Read the constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reorder the chains along the built tree
# Stitched by location at placement, the release run's partition had 942 of 5,397
# chain links on one leaf and carried about 3,700 hold buffers, mostly on shift paths.
source $::env(PROJECT_ROOT)/scripts/scan_reorder.tcl
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
file delete $::env(REPORTS_DIR)/4_scan_chains.rpt
scan_reorder_chains clk 0 $chain_count {sync} $::env(REPORTS_DIR)/4_scan_chains.rpt clk
global_connect

# Move registers off trunk nets and far leaves, and port registers toward their mean
# The first routed layout had one register on a trunk net 120 um from its driver
# (131.8 ps clock slew at TT, limit 60) and one port register 58.8 ps after the port
# registers' mean (limit 55.6 ps at this period).
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
cfix_rehang_far_registers 60
# The chain-end registers on scan_out count: sign-off's port skew check reads them
# (the release run's partition missed on hit[7], which ends chain 4).
cfix_balance_port_registers 25 60 {scan_in* scan_en test_mode}
global_connect
detailed_placement
estimate_parasitics -placement
file delete $::env(REPORTS_DIR)/4_cts_slack.rpt
report_corner_slack "cts before repair" $::env(REPORTS_DIR)/4_cts_slack.rpt

# Repair slew, capacitance and fanout with the flow constraints' fanout limit, then
# setup and hold, then legalise
repair_design_helper
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
cfix_rehang_far_registers 60

check_clock_cells $clock_net
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "clock tree and repair"

# Report the slack at each corner and the tree
report_corner_slack "cts" $::env(REPORTS_DIR)/4_cts_slack.rpt
report_clock_skew
