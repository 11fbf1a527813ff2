# Port register clock ECO on the routed database

# The flow's estimates after the tree put a leaf net's arrival up to 60 ps off the
# extracted one, so a port register can pass at the tree and miss the port skew limit
# once routed. This stage reads the extracted parasitics that eco.tcl's extract step
# wrote, moves each port register that stands more than CLOCK_ECO_LIMIT ps off its
# clock's port-register mean at any corner to the nearest leaf net of its clock
# domain (within CLOCK_ECO_REACH um) whose registers come nearer the mean, routes the
# changed clock nets again and writes 5_3_fillcell.odb in place of the fill stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit $::env(CLOCK_ECO_LIMIT)
set reach [expr { round($::env(CLOCK_ECO_REACH) * $units) }]
set skip $::env(CLOCK_ECO_SKIP)

# Read the routed layout's parasitics at each corner
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc clock_eco_slack { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "clock_eco: %s %-4s setup wns %8s ps, hold wns %8s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}
clock_eco_slack before

# Port registers' mean arrival of each clock at each corner
set arrivals [cfix_arrivals]
set registers [cfix_port_registers $skip]
set sums [dict create]
set counts [dict create]
foreach name $registers {
  if { ![dict exists $arrivals $name] } {
    continue
  }
  lassign [dict get $arrivals $name] clock corners
  dict incr counts $clock
  dict for {corner time} $corners {
    dict set sums $clock $corner [expr { ([dict exists $sums $clock $corner] ? [dict get $sums $clock $corner] : 0.0) + $time }]
  }
}
set means [dict create]
dict for {clock corners} $sums {
  dict for {corner sum} $corners {
    dict set means $clock $corner [expr { $sum / [dict get $counts $clock] }]
    puts [format "clock_eco: %d port registers of %s, mean %.1f ps at %s" [dict get $counts $clock] $clock \
      [dict get $means $clock $corner] $corner]
  }
}

# Report the port registers furthest off the mean
set errors {}
foreach name $registers {
  if { ![dict exists $arrivals $name] } {
    continue
  }
  lassign [dict get $arrivals $name] clock corners
  set error 0.0
  set signed 0.0
  dict for {corner time} $corners {
    set offset [expr { $time - [dict get $means $clock $corner] }]
    if { abs($offset) > $error } {
      set error [expr { abs($offset) }]
      set signed $offset
    }
  }
  lappend errors [list $name $error $signed]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $errors] 0 4] {
  lassign $entry name error signed
  puts [format "clock_eco: %s %+.1f ps off the mean" $name $signed]
}

# Mean arrival of each leaf net's registers
set leaves [cfix_leaves]
set leaf_sums [dict create]
set leaf_counts [dict create]
dict for {name entry} $arrivals {
  lassign $entry clock corners
  set clock_pin [[$block findInst $name] findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set net_name [[$clock_pin getNet] getName]
  dict incr leaf_counts $net_name
  dict for {corner time} $corners {
    dict set leaf_sums $net_name $corner [expr { ([dict exists $leaf_sums $net_name $corner] ? [dict get $leaf_sums $net_name $corner] : 0.0) + $time }]
  }
}

# Move each port register over the limit to the best leaf in reach
global_route -start_incremental
set touched [dict create]
set moved 0
foreach name $registers {
  if { ![dict exists $arrivals $name] } {
    continue
  }
  lassign [dict get $arrivals $name] clock corners
  set error 0.0
  dict for {corner time} $corners {
    set error [expr { max($error, abs($time - [dict get $means $clock $corner])) }]
  }
  if { $error <= $limit } {
    continue
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { ![dict exists $leaves [$net getName]] } {
    puts [format "clock_eco: %s is %.1f ps off the mean and its clock net has no buffer driver" $name $error]
    continue
  }
  set domain [lindex [dict get $leaves [$net getName]] 3]
  set best ""
  set best_error $error
  dict for {leaf_name entry} $leaves {
    lassign $entry leaf x y leaf_domain trunk
    if { $trunk || $leaf_domain ne $domain || $leaf_name eq [$net getName] || ![dict exists $leaf_sums $leaf_name] } {
      continue
    }
    if { [cfix_distance $inst $x $y] > $reach } {
      continue
    }
    set leaf_error 0.0
    dict for {corner sum} [dict get $leaf_sums $leaf_name] {
      set mean [expr { $sum / [dict get $leaf_counts $leaf_name] }]
      set leaf_error [expr { max($leaf_error, abs($mean - [dict get $means $clock $corner])) }]
    }
    if { $leaf_error < $best_error - 5.0 } {
      set best $leaf
      set best_error $leaf_error
    }
  }
  if { $best eq "" } {
    puts [format "clock_eco: %s is %.1f ps off the mean, no leaf within %s um comes nearer" $name $error $::env(CLOCK_ECO_REACH)]
    continue
  }
  dict set touched [$net getName] $net
  dict set touched [$best getName] $best
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "clock_eco: %s %.1f ps off the mean, moved from %s to %s (its registers %.1f ps off)" \
    $name $error [$net getName] [$best getName] $best_error]
  incr moved
}
puts "clock_eco: $moved port registers moved"

# Tear up the changed clock nets and route them again
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
source_env_var_if_exists ECO_PRE_ROUTE_TCL

# Route in detail; a pin that loses its access point stops the router (DRT-1231), and
# tearing up that pin's net as well lets it finish
set log $::env(CLOCK_ECO_LOG)
for { set attempt 0 } { $attempt < 6 } { incr attempt } {
  if { [dict size $touched] == 0 } {
    puts "clock_eco: nothing changed, so nothing is routed"
    break
  }
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_eco_drc.rpt \
                   -output_maze $::env(RESULTS_DIR)/maze_clock_eco.log -droute_end_iter 64 -verbose 1 } message] } {
    break
  }
  if { ![string match *DRT-1231* $message] } {
    error "clock_eco: detailed_route stopped: $message"
  }
  flush stdout
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin_name
  }
  set nets 0
  foreach pin_name [lsort -unique $pins] {
    set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
    if { $pin eq "" } {
      error "clock_eco: no pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
      incr nets
    }
  }
  if { $nets == 0 } {
    error "clock_eco: DRT-1231 again, with no routed net left to tear up"
  }
  puts "clock_eco: attempt $attempt stopped with DRT-1231, $nets more nets torn up"
}
if { $attempt == 6 } {
  error "clock_eco: detailed_route stopped six times"
}
source_env_var_if_exists POST_DETAIL_ROUTE_TCL
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
if { ![design_is_routed] } {
  error "clock_eco: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "clock_eco: wrote 5_3_fillcell.odb, [dict size $touched] nets routed again"
