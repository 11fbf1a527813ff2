# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set reread_report $::env(REPORTS_DIR)/5_eco_reread_drc.rpt
set step $::env(ECO_STEP)

# Check and extract the routed layout in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# edits run in a second session (ECO_STEP repair, hold or route).
if { $step eq "extract" } {
  # Check the routed layout as the router reads it in a new session
  # The router's own check runs on the database as it stands, so it comes first.
  # On the whole partition at once it took 35 GB, so it goes in strips 12 um
  # high that overlap by a micron.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strip [expr { 12 * $dbu }]
  set markers {}
  for { set y [$die yMin] } { $y < [$die yMax] } { incr y $strip } {
    set part $reread_report.part
    file delete $part
    drt::check_drc -output_file $part -box [list [$die xMin] [expr { max($y - $dbu, [$die yMin]) }] \
      [$die xMax] [expr { min($y + $strip + $dbu, [$die yMax]) }]]
    set stream [open $part]
    append markers [read $stream]
    close $stream
    file delete $part
    puts "eco: checked the routed layout up to y [expr { min($y + $strip, [$die yMax]) / $dbu }] um"
  }
  set stream [open $reread_report w]
  puts -nonewline $stream $markers
  close $stream
  puts "eco: wrote $reread_report, [regexp -all {violation type:} $markers] markers"

  # Extract
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco: wrote $spef"
  exit
}
if { $step ni {repair clock hold route} } {
  utl::error FLW 940 "ECO_STEP is $step, not extract, repair, clock, hold or route"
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

# Track the edits for the global router
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Mend the clock tree, then repair; or only repair, or buffer hold endpoints
# ECO_STEP route makes no edit, which shows what the stage does to nets that it
# did not touch.
if { $step eq "clock" } {
  source $::env(ECO_CLOCK_TCL)
}
if { $step in {repair clock} } {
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
  repair_design
  set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.005 }]
  set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0 }]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}

if { $step eq "hold" } {
  # Buffer the worst hold endpoints of standard cells, one buffer each
  set wanted $::env(ECO_HOLD_BUFFERS)
  set hold_buffers 0
  foreach path [find_timing_paths -path_delay min -group_path_count [expr { 20 * $wanted }] \
                  -endpoint_path_count 1 -sort_by_slack] {
    if { $hold_buffers == $wanted } {
      break
    }
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    set slack [format %.1f [get_property $path slack]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name eco_hold_buffer_$hold_buffers -net_name eco_hold_net_$hold_buffers
    puts "eco: [get_full_name $pin] had $slack ps of hold, now behind eco_hold_buffer_$hold_buffers"
    incr hold_buffers
  }
  puts "eco: $hold_buffers hold buffers added"
}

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

# Find every net whose pins changed or moved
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
puts "eco: $new_cells new cells, [dict size $touched] nets changed"

# Tear up their wires and route them globally
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set unguided {}
foreach net [dict values $touched] {
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 941 "global route left [llength $unguided] changed nets without guides: [lrange $unguided 0 9]"
}

# Tear up the wires that the router reads back with markers
# In a new session the router finds some hundred markers on a routed layout that
# it saved clean and that sign-off passed. Nearly all lie within one net, as if a
# short piece of wire between two vias were not there, and most on a 3.99 um
# grid, the size of its routing windows. With them in place its first pass on this
# partition stopped with DRT-1231, and with their nets torn up it did not. The
# check ran in the extraction session, because a router once loaded keeps its
# own copy of the layout for the session.
if { ![file exists $reread_report] || [file mtime $reread_report] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb] } {
  utl::error FLW 947 "$reread_report is missing or older than 5_2_route.odb: run ECO_STEP extract first"
}
set stream [open $reread_report]
set text [read $stream]
close $stream
set reread [regexp -all -inline {net:(\S+)} $text]
set reread_nets [dict create]
foreach {match name} $reread {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 942 "$reread_report names net $name, which the block does not hold"
  }
  dict set reread_nets $name $net
}
foreach net [dict values $reread_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
}
puts "eco: [regexp -all {violation type:} $text] markers on [dict size $reread_nets] nets read back, [dict size $touched] nets to route"

# Keep out what the flow's route kept out
source_env_var_if_exists ECO_PRE_ROUTE_TCL
set core [$block getCoreArea]
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMin] >= [$core yMax] } {
    lappend keepouts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Route with the flow's own arguments
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set arguments $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete $drc_report
set attempts [expr { [info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4 }]

# Tear up the nets of the pins that lost their access points, and route again
# The router names every such pin before it stops (DRT-1231), two in the first top
# ECO, so all of their nets go at once.
for { set attempt 1 } { 1 } { incr attempt } {
  puts "eco: detailed route, attempt $attempt"
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report {*}$arguments } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] { set pin }]]
  if { [llength $pins] == 0 || $attempt == $attempts } {
    utl::error FLW 943 "detailed route stopped in attempt $attempt: $message"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr { $slash - 1 }]]] findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin had no access point, so [$net getName] is torn up too"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 944 "the design has unrouted nets"
}

# Fail on any marker but those against the margin keep-outs
# The keep-outs go after routing (POST_DETAIL_ROUTE_TCL), so a marker between a
# wire and a keep-out has no metal on one side. Any other marker stops the stage.
proc eco_router_markers { report keepouts dbu } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set real 0
  set keepout 0
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if { ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $marker -> x0 y0 x1 y1 layer] } {
      utl::error FLW 945 "no box in the marker [string trim $marker]"
    }
    regexp {srcs:([^\n]*)} $marker -> sources
    set nets [regexp -all {net:} $sources]
    set others [expr { [llength [regexp -all -inline {\m[a-z]+:} $sources]] - $nets - [regexp -all {obstruction:} $sources] }]
    set beside 0
    set reach [expr { 0.2 * $dbu }]
    foreach box $keepouts {
      lassign $box name kx0 ky0 kx1 ky1
      if { $name eq $layer && $x1 * $dbu >= $kx0 - $reach && $x0 * $dbu <= $kx1 + $reach &&
           $y1 * $dbu >= $ky0 - $reach && $y0 * $dbu <= $ky1 + $reach } {
        set beside 1
      }
    }
    if { $beside && $nets == 1 && $others == 0 && [regexp {obstruction:} $sources] } {
      incr keepout
    } else {
      incr real
      puts "eco: marker [string trim [lindex [split $marker \n] 0]] on $layer at ($x0, $y0) - ($x1, $y1), $sources"
    }
  }
  return [list $real $keepout]
}
if { ![file exists $drc_report] } {
  if { [detailed_route_num_drvs] > 0 } {
    utl::error FLW 948 "the router counts [detailed_route_num_drvs] markers but wrote no $drc_report"
  }
  close [open $drc_report w]
}
lassign [eco_router_markers $drc_report $keepouts [$block getDbUnitsPerMicron]] markers keepout_markers
if { $markers + $keepout_markers != [detailed_route_num_drvs] } {
  utl::error FLW 949 "$drc_report lists [expr { $markers + $keepout_markers }] markers, the router counts [detailed_route_num_drvs]"
}
puts "eco: $markers router markers, $keepout_markers more against the margin keep-outs"
if { $markers > 0 } {
  utl::error FLW 946 "the router left $markers markers, listed in $drc_report"
}

# Fill and connect supplies
source_env_var_if_exists POST_DETAIL_ROUTE_TCL
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
eco_report "after, parasitics from before,"
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "eco"
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco: wrote 5_3_fillcell.odb"
