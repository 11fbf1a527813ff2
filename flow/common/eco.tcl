# Timing ECO on the routed database

# ECO_STEP extract writes the parasitics of 5_2_route.odb in a session of its own,
# because extraction drops the router's patches from the database in memory.
# ECO_STEP repair reads them, repairs, routes the changed nets and writes
# 5_3_fillcell.odb in place of the fill stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set step $::env(ECO_STEP)

if { $step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco: wrote $spef"
  exit
}
if { $step ne "repair" } {
  error "eco: ECO_STEP is $step, not extract or repair"
}

# Time the routed layout at both corners
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %-4s setup wns %8s ps, hold wns %8s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}
eco_report before

# Note where every cell stands and what every net connects
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set connections [$net getName] [eco_net_pins $net]
  }
}

# Buffer each switching output port that is driven by anything but a buffer of its own
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $driver eq "" || [string match TIE* [[$driver getMaster] getName]] ||
       ([string match BUF* [[$driver getMaster] getName]] && $loads == 0) } {
    continue
  }
  regsub -all {[][]} [$bterm getName] _ stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}port_buffer"]
  set port_net [odb::dbNet_create $block "${stem}port_net"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] was driven by [[$driver getMaster] getName] beside $loads loads, now by [$buffer getName]"
  incr port_buffers
}

# Buffer each input port that reaches more than a single buffer, clocks aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} ||
       [$bterm getName] in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 ||
       ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]) } {
    continue
  }
  regsub -all {[][]} [$bterm getName] _ stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}port_buffer"]
  set port_net [odb::dbNet_create $block "${stem}port_net"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] reached [llength $loads] loads, now over [$buffer getName]"
  incr port_buffers
}
puts "eco: $port_buffers port buffers added"

# Give a register far from its clock driver a clock buffer of its own
# The tree left a few registers on trunk nets, whose clock pins then see the
# trunk's slew.
set reach [expr { round($::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]) }]
set clock_buffers 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set net [$clock getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  if { abs($x - $dx) + abs($y - $dy) <= $reach } {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "eco_clock_buffer_$clock_buffers"]
  set leaf [odb::dbNet_create $block "eco_clock_net_$clock_buffers"]
  $leaf setSigType CLOCK
  $clock disconnect
  $clock connect $leaf
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$inst getName] was [expr { (abs($x - $dx) + abs($y - $dy)) / [$block getDbUnitsPerMicron] }] um from its clock driver [$driver getName], now behind [$buffer getName]"
  incr clock_buffers
}
puts "eco: $clock_buffers clock buffers added"

# Repair slew and capacitance, then hold, then setup, with approved cells only
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.005 }]
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0 }]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Legalise only new and resized cells
# A resized cell that stayed locked would overlap its neighbours.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
       [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Tear up the wires of every net whose pins changed or moved
set touched [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr new_cells
  } elseif { [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} || [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net] } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $new_cells new cells, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, then fill and connect supplies
source_env_var_if_exists ECO_PRE_ROUTE_TCL
if { [dict size $touched] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -verbose 1
} else {
  puts "eco: nothing changed, so nothing is routed"
}
source_env_var_if_exists POST_DETAIL_ROUTE_TCL
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
eco_report after
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "eco"
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco: wrote 5_3_fillcell.odb"
