# Clock tree: SRAM clocks, timing repair and checks

source $::env(TOP_FLOW)/clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/4_cts_slack.rpt
file delete $report

# Clock each SRAM from an LVT buffer beside its clock pin
# The buffer is fed two levels above the nearest leaf of the register tree, which puts
# the SRAM near the registers' arrival instead of ahead of it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set leaves [top_register_leaves $clock_net]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y

  # Find the nearest leaf and the net two levels above it
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  set feed [top_parent_net [top_parent_net [lindex $best 0]]]

  # Place the buffer just outside the halo, level with the pin
  set box [$inst getBBox]
  set side [expr { abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1 }]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  $buffer setLocation [expr { $x + $side * 3 * $dbu }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "cts: $inst_name/$pin_name on [$buffer getName], fed from [$feed getName]"
  incr count
}
global_connect
detailed_placement

# Move dummy loads and other SLVT clock cells to LVT
foreach port {clk ctrl_clk} {
  top_clock_cells_to_lvt [[$block findBTerm $port] getNet]
}

# Read the constraints again with the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Balance the ungated register tree and the clock gates' tree against each other
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
top_balance_branches
top_pad_early_leaves 0.75 24

# Feed the partitions where their insertion delay is allowed for
top_balance_partitions $::partition_clock_pins

# Delay ctrl_clk to the arrival of clk
# Both clocks leave the same source with aligned edges, and their tree of 98 registers
# is 430 ps shorter than that of clk's 10,000.
top_balance_control_clock
top_balance_srams 20 120
detailed_placement

# Read the constraints once more, since the port budgets count from the balanced tree
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reorder the chains along the built tree, each clock's own
# Stitched by location at placement, the fourth build had 1,645 of 10,124 clk chain
# links on one leaf and carried 16,759 hold buffers, mostly on shift paths.
source $::env(PROJECT_ROOT)/scripts/scan_chains_top.tcl
source $::env(PROJECT_ROOT)/scripts/scan_reorder.tcl
set clk_chains [package_value TOP_CLK_SCAN_CHAINS]
set ctrl_chains [package_value TOP_CTRL_SCAN_CHAINS]
file delete $::env(REPORTS_DIR)/4_scan_chains.rpt
scan_reorder_chains clk 0 $clk_chains {_reset\.} $::env(REPORTS_DIR)/4_scan_chains.rpt clk
scan_reorder_chains ctrl_clk $clk_chains $ctrl_chains {_reset\.} $::env(REPORTS_DIR)/4_scan_chains.rpt ctrl_clk
global_connect

# Move registers off trunk nets and far leaves, and port registers toward their mean,
# within 60 um only: the second build moved 31 of them to leaves up to 150 um away, and
# once extracted the worst came 126 ps after the mean with 113 ps of clock slew
cfix_rehang_far_registers 60
# The chain-end registers on scan_out count: sign-off's port skew check reads them
# (the release run's partition missed on hit[7], which ends chain 4).
cfix_balance_port_registers 25 60 {scan_in* scan_en test_mode} 1
global_connect
detailed_placement
estimate_parasitics -placement
top_corner_slack "cts before repair" $report
report_clock_arrivals "cts" $report
report_partition_balance "cts" $report

# Repair slew, capacitance and fanout with the flow constraints' fanout limit, then
# setup and hold, then legalise
# The default limit of 20% of the instances stopped hold repair at 10,800 buffers with
# 2.7 ns of hold still to mend, nearly all of it on scan shift paths.
repair_design_helper
repair_timing_helper -max_buffer_percent 40

# Size up buffers that drive a partition pin 100 um away or more, at over 150 ps
# Such a net crosses a partition on M7, where no buffer can stand. In the fourth build
# place10897 (BUFx3) drove cfg_wdata[26] of partitions 2 and 3 over 220 um. It read
# 215 ps on that build's routed database with placement estimates, under the flow's
# 208 ps target, and 329 ps against the 320 ps limit once extracted. The swaps go
# round the resizer, which is why they are made here: at global route the next
# estimate stopped with EST-0104 (inconsistent parasitics state).
set sized 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lookup_partition" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [cfix_driver $net]
    if { $driver eq "" || ![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> drive vt] } {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $drive >= 12 || abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < 100 * $dbu } {
      continue
    }
    set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    if { [get_property $output slew_max] < 150 } {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    incr sized
  }
}
puts "cts: $sized buffers driving distant partition pins sized to BUFx12f"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
cfix_rehang_far_registers 60

foreach port {clk ctrl_clk} {
  top_check_clock_cells [[$block findBTerm $port] getNet]
}
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "clock tree and repair"

# Report the slack at each corner, the balance and the tree
top_corner_slack "cts" $report
report_clock_arrivals "cts repaired" $report
report_partition_balance "cts repaired" $report
report_clock_skew >> $report
