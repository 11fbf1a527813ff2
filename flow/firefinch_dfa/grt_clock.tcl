# Global route: clock edits and partition pin drivers, judged on global-route estimates

# Sourced by post_global_route.tcl inside its incremental global route, before its
# repair, with the tree built, clocks propagated and global-route parasitics estimated.
# The changed nets are routed twice on the way, so that the port register moves and the
# last report read routed estimates; the caller's incremental route goes on from here.
# These are the edits that the clock ECO stage (eco_clock.tcl) made on the routed top of
# the clean run of e1a11fc, where each miss of the top sign-off of e71cc23 was found:
# the ingress beat clock gate (ICGx1) at 90.4 ps of output slew, one of its leaves with
# 36 registers at up to 121.2 ps, port registers up to 81.5 ps off the registers' mean
# (u_ingress.ready), and an INVx1 at 321.8 ps driving a partition pin. Made here, they
# are routed once with everything else and the repair that follows sees them, where the
# ECO's route took the whole top through the router's passes again. config.mk gives the
# thresholds and why.
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_slew $::env(GRT_GATE_SLEW)
set leaf_slew $::env(GRT_LEAF_SLEW)
set port_limit $::env(GRT_PORT_LIMIT)
set port_reach [expr { round($::env(GRT_PORT_REACH) * $units) }]
set pin_slew $::env(GRT_PARTITION_PIN_SLEW)

# Mean of a list of {corner ps} dicts, at each corner
proc grt_clock_mean { entries } {
  set sums [dict create]
  foreach corners $entries {
    dict for {corner time} $corners {
      dict set sums $corner [expr { ([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time }]
    }
  }
  return [dict map {corner sum} $sums { expr { $sum / [llength $entries] } }]
}

# Largest signed offset of one set of arrivals from another, over the corners
proc grt_clock_offset { arrivals means } {
  set worst 0.0
  dict for {corner time} $arrivals {
    set offset [expr { $time - [dict get $means $corner] }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  return $worst
}

# Note a clock buffer left without loads. It is deleted by the caller after its
# incremental global route has ended (grt_clock_delete_emptied): deleting a cell and its
# net inside the incremental global route crashed OpenROAD (signal 11 in
# GlobalRouter::addDirtyNet on the next dbITerm::connect).
set ::grt_clock_emptied {}
proc grt_clock_prune { net } {
  global grt_clock_emptied
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [cfix_driver $net]
    if { $driver ne "" } {
      puts "grt_clock: [$driver getName] drives nothing now"
      lappend grt_clock_emptied [$driver getName]
    }
  }
}

# Delete the clock buffers and inverters noted by grt_clock_prune, with their output
# nets, and then each repeater that this leaves without loads, up the tree. Called with
# no incremental global route open; the deleted nets' route guides go with them.
proc grt_clock_delete_emptied {} {
  global grt_clock_emptied
  set block [ord::get_db_block]
  set pending $grt_clock_emptied
  set deleted 0
  while { [llength $pending] > 0 } {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![cfix_is_repeater [[$inst getMaster] getName]] } {
      continue
    }
    set input_net "NULL"
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      } elseif { [$iterm isOutputSignal] } {
        set output_net [$iterm getNet]
      }
    }
    if { $output_net ne "NULL" &&
         ([llength [$output_net getITerms]] != 1 || [llength [$output_net getBTerms]] != 0) } {
      puts "grt_clock: [$inst getName] has loads again and stays"
      continue
    }
    set output_name [expr { $output_net eq "NULL" ? "" : [$output_net getName] }]
    delete_instance [get_cells $name]
    if { $output_name ne "" } {
      delete_net [get_nets $output_name]
    }
    puts "grt_clock: deleted $name and its net $output_name, which drove nothing"
    incr deleted
    if { $input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0 } {
      set driver [cfix_driver $input_net]
      if { $driver ne "" } {
        lappend pending [$driver getName]
      }
    }
  }
  puts "grt_clock: $deleted cells that drove nothing deleted"
}

# Slew at a pin at the first corner, in ps
proc grt_clock_slew { pin } {
  return [expr { [get_property [get_pins $pin] slew_max] }]
}

# Input pins of the partitions
proc grt_clock_partition_inputs {} {
  set partitions [get_cells -quiet u_partition_*]
  if { [llength $partitions] == 0 } {
    return {}
  }
  return [get_pins -of_objects $partitions -filter "direction == input"]
}

# Print the worst clock gates, leaves, port registers and partition pins, for the record
proc grt_clock_report { label } {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend rows [list [$inst getName] [grt_clock_slew "[$inst getName]/GCLK"]]
    }
  }
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 2] {
    puts [format "grt_clock: %s gate %s %.1f ps of output slew" $label {*}$row]
  }
  set rows {}
  dict for {leaf_name entry} [cfix_leaves] {
    set worst 0.0
    set count 0
    foreach iterm [[lindex $entry 0] getITerms] {
      if { [$iterm isInputSignal] } {
        incr count
        set worst [expr { max($worst, [grt_clock_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) }]
      }
    }
    lappend rows [list $leaf_name $count $worst]
  }
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 4] {
    puts [format "grt_clock: %s leaf %s %d sinks, up to %.1f ps of slew" $label {*}$row]
  }
  set arrivals [cfix_arrivals]
  set by_clock [dict create]
  dict for {name entry} $arrivals {
    dict lappend by_clock [lindex $entry 0] [lindex $entry 1]
  }
  set rows {}
  foreach name [cfix_port_registers $::env(GRT_PORT_SKIP)] {
    if { [dict exists $arrivals $name] } {
      lassign [dict get $arrivals $name] clock times
      lappend rows [list $name [grt_clock_offset $times [grt_clock_mean [dict get $by_clock $clock]]]]
    }
  }
  foreach row [lrange [lsort -real -decreasing -index 2 [lmap row $rows { list {*}$row [expr { abs([lindex $row 1]) }] }]] 0 5] {
    puts [format "grt_clock: %s port register %s %+.1f ps off the mean" $label [lindex $row 0] [lindex $row 1]]
  }
  set rows {}
  foreach pin [grt_clock_partition_inputs] {
    lappend rows [list [get_full_name $pin] [expr { [get_property $pin slew_max] }]]
  }
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
    puts [format "grt_clock: %s partition pin %s %.1f ps of slew" $label {*}$row]
  }
}
grt_clock_report before

# Size up clock gates whose output slew is over the threshold
# replace_cell keeps the estimated parasitics consistent, where swapMaster does not.
set sized_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^ICGx1_ASAP7_75t_(L|R)$} $master -> vt] } {
    continue
  }
  set slew [grt_clock_slew "[$inst getName]/GCLK"]
  if { $slew <= $gate_slew } {
    continue
  }
  replace_cell [get_cells [$inst getName]] ICGx2_ASAP7_75t_$vt
  puts [format "grt_clock: %s had %.1f ps of output slew, now ICGx2" [$inst getName] $slew]
  incr sized_gates
}
puts "grt_clock: $sized_gates clock gates sized up"

# Split each leaf whose registers see more than the threshold
# The registers furthest from the leaf's driver go to a new buffer of the same kind at
# their centre, fed from the same net as the driver.
set split_leaves 0
dict for {leaf_name entry} [cfix_leaves] {
  lassign $entry net x y domain trunk
  if { $trunk } {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set worst [expr { max($worst, [grt_clock_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) }]
    lappend sinks [list $iterm [cfix_distance [$iterm getInst] $x $y]]
  }
  if { $worst <= $leaf_slew || [llength $sinks] < 4 } {
    continue
  }
  set driver [cfix_driver $net]
  set far [lrange [lsort -integer -decreasing -index 1 $sinks] 0 [expr { [llength $sinks] / 2 - 1 }]]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign [[[lindex $sink 0] getInst] getLocation] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  set location [list [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]]
  set buffer [top_split_clock "grt_leaf_$split_leaves" [[$driver getMaster] getName] \
    [[$driver findITerm A] getNet] [lmap sink $far { lindex $sink 0 }] $location]
  puts [format "grt_clock: %s had %d registers at up to %.1f ps of slew, %d of them now on %s" \
    $leaf_name [llength $sinks] $worst [llength $far] [$buffer getName]]
  incr split_leaves
}
puts "grt_clock: $split_leaves leaves split"

# Route the changed clock nets, so that the arrivals below see the split leaves, then
# track the next edits for the caller's incremental route
# After a netlist edit inside the incremental route, repair_design and repair_timing
# stop with EST-0104 (inconsistent parasitics state) however the global-route estimate
# is repeated, until parasitics have been estimated once from placement; the
# global-route estimate then replaces that one (trials on the 4_cts database of the
# clean run of 8983a0e: one clock pin reconnected; repair_design failed with and without
# ending the route first, and ran with this order).
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental

# Registers' mean arrival of each clock, after the edits above
set arrivals [cfix_arrivals]
set by_clock [dict create]
dict for {name entry} $arrivals {
  lassign $entry clock times
  dict lappend by_clock $clock $times
}
set means [dict create]
dict for {clock entries} $by_clock {
  dict set means $clock [grt_clock_mean $entries]
  puts "grt_clock: $clock registers' mean [dict map {corner time} [dict get $means $clock] { format %.1f $time }]"
}

# Move each port register off the mean to the leaf of its domain in reach nearest the mean
# The arrivals are those after the edits above, so a domain that they changed counts too.
set leaves [cfix_leaves]
set leaf_times [dict create]
dict for {name entry} $arrivals {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
    dict lappend leaf_times [[$clock_pin getNet] getName] [lindex $entry 1]
  }
}
set moved_registers 0
foreach name [cfix_port_registers $::env(GRT_PORT_SKIP)] {
  if { ![dict exists $arrivals $name] } {
    continue
  }
  lassign [dict get $arrivals $name] clock times
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { ![dict exists $leaves [$net getName]] } {
    continue
  }
  set domain [lindex [dict get $leaves [$net getName]] 3]
  set offset [grt_clock_offset $times [dict get $means $clock]]
  if { abs($offset) <= $port_limit } {
    continue
  }
  set best ""
  set best_offset $offset
  dict for {leaf_name entry} $leaves {
    lassign $entry leaf x y leaf_domain trunk
    if { $trunk || $leaf_domain ne $domain || $leaf_name eq [$net getName] || ![dict exists $leaf_times $leaf_name] ||
         [cfix_distance $inst $x $y] > $port_reach } {
      continue
    }
    set leaf_offset [grt_clock_offset [grt_clock_mean [dict get $leaf_times $leaf_name]] [dict get $means $clock]]
    if { abs($leaf_offset) < abs($best_offset) - 5.0 } {
      set best $leaf
      set best_offset $leaf_offset
    }
  }
  if { $best eq "" } {
    puts [format "grt_clock: %s %+.1f ps off the mean, no leaf within %s um comes nearer" $name $offset \
      $::env(GRT_PORT_REACH)]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "grt_clock: %s %+.1f ps off the mean, moved from %s to %s (%+.1f ps)" $name $offset \
    [$net getName] [$best getName] $best_offset]
  grt_clock_prune $net
  incr moved_registers
}
puts "grt_clock: $moved_registers port registers moved"

# Drive each partition input pin whose slew reads over the threshold from a stronger cell
# Such a net crosses a partition on M7. The inverter of the e71cc23 top on fill_data[48]
# of partition 3 read under the repair's target here and 321.8 ps once extracted.
set stronger {INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx8 INVx5 INVx8 INVx6 INVx11
              BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f BUFx8 BUFx12f BUFx10 BUFx12f}
set sized_drivers 0
foreach pin [grt_clock_partition_inputs] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set slew [expr { [get_property $pin slew_max] }]
  if { $slew <= $pin_slew } {
    continue
  }
  set driver [cfix_driver $net]
  if { $driver eq "" || ![regexp {^((INV|BUF)x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> kind - vt] } {
    puts [format "grt_clock: %s reads %.1f ps, its driver is no inverter or buffer that can be sized" [get_full_name $pin] $slew]
    continue
  }
  if { ![dict exists $stronger $kind] } {
    puts [format "grt_clock: %s reads %.1f ps, its driver %s is the strongest of its kind" [get_full_name $pin] $slew [$driver getName]]
    continue
  }
  set master "[dict get $stronger $kind]_ASAP7_75t_$vt"
  replace_cell [get_cells [$driver getName]] $master
  puts [format "grt_clock: %s read %.1f ps, its driver %s is now %s" [get_full_name $pin] $slew [$driver getName] $master]
  incr sized_drivers
}
puts "grt_clock: $sized_drivers partition pin drivers sized up"
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
grt_clock_report after
global_route -start_incremental
