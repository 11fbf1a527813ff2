# Clock ECO on the routed top

# Sourced by flow/common/eco.tcl (ECO_STEP clock) with the routed layout's parasitics
# read at each corner. The tree is balanced on placement estimates, and once routed the
# ingress beat registers' gated branch came 50 to 80 ps after the registers' mean at
# SS: its clock gate (ICGx1) drove 40 um of wire at 90 ps of slew, and one of its
# leaves carried 36 registers over 130 um (115 ps of clock slew at TT). A few ungated
# port registers sat on padded or distant leaves. The branch is not fed from higher
# up: its registers write the packet buffer's SRAMs, whose data hold (+2.4 ps at FF)
# would then miss by the same step, 33 ps a buffer at SS. The edits below work on the
# extracted arrivals, and the flow's repair and routing follow in eco.tcl.
source $::env(PROJECT_ROOT)/flow/firefinch_dfa/clock.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_slew $::env(ECO_GATE_SLEW)
set leaf_slew $::env(ECO_LEAF_SLEW)
set port_limit $::env(ECO_PORT_LIMIT)
set port_reach [expr { round($::env(ECO_PORT_REACH) * $units) }]

# Mean of a list of {corner ps} dicts, at each corner
proc eco_clock_mean { entries } {
  set sums [dict create]
  foreach corners $entries {
    dict for {corner time} $corners {
      dict set sums $corner [expr { ([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time }]
    }
  }
  return [dict map {corner sum} $sums { expr { $sum / [llength $entries] } }]
}

# Largest signed offset of one set of arrivals from another, over the corners
proc eco_clock_offset { arrivals means } {
  set worst 0.0
  dict for {corner time} $arrivals {
    set offset [expr { $time - [dict get $means $corner] }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  return $worst
}

# Take out a buffer left without loads, and the buffers above it that fed only it
proc eco_clock_prune { net } {
  set block [ord::get_db_block]
  set removed 0
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [cfix_driver $net]
    if { $driver eq "" || ![cfix_is_repeater [[$driver getMaster] getName]] } {
      break
    }
    set feed [[$driver findITerm A] getNet]
    puts "eco_clock: [$driver getName] drives nothing now and is taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $feed eq "NULL" } {
      break
    }
    set net $feed
  }
  return $removed
}

# Registers' mean arrival of each clock
set arrivals [cfix_arrivals]
set by_clock [dict create]
dict for {name entry} $arrivals {
  lassign $entry clock times
  dict lappend by_clock $clock $times
}
set means [dict create]
dict for {clock entries} $by_clock {
  dict set means $clock [eco_clock_mean $entries]
  puts "eco_clock: $clock registers' mean [dict map {corner time} [dict get $means $clock] { format %.1f $time }]"
}

# Size up clock gates whose output slew is over the limit at the first corner
set changed_domains [dict create]
set sized_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} $master -> vt] } {
    continue
  }
  set slew [expr { [get_property [get_pins "[$inst getName]/GCLK"] slew_max] }]
  if { $slew <= $gate_slew } {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_$vt]
  dict set changed_domains [[[$inst findITerm GCLK] getNet] getName] 1
  puts [format "eco_clock: %s had %.1f ps of output slew, now ICGx2" [$inst getName] $slew]
  incr sized_gates
}
puts "eco_clock: $sized_gates clock gates sized up"

# Split each leaf whose registers see more than the slew limit at the first corner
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
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set worst [expr { max($worst, [get_property [get_pins $pin] slew_max]) }]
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
  set buffer [top_split_clock "eco_leaf_$split_leaves" [[$driver getMaster] getName] \
    [[$driver findITerm A] getNet] [lmap sink $far { lindex $sink 0 }] $location]
  puts [format "eco_clock: %s had %d registers at up to %.1f ps of slew, %d of them now on %s" \
    $leaf_name [llength $sinks] $worst [llength $far] [$buffer getName]]
  dict set changed_domains $domain 1
  incr split_leaves
}
puts "eco_clock: $split_leaves leaves split"

# Move each ungated port register still off the mean to the leaf in reach nearest it
set leaves [cfix_leaves]
set leaf_times [dict create]
dict for {name entry} $arrivals {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
    dict lappend leaf_times [[$clock_pin getNet] getName] [lindex $entry 1]
  }
}
set moved_registers 0
foreach name [cfix_port_registers $::env(ECO_PORT_SKIP)] {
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
  if { [dict exists $changed_domains $domain] } {
    continue
  }
  set offset [eco_clock_offset $times [dict get $means $clock]]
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
    set leaf_offset [eco_clock_offset [eco_clock_mean [dict get $leaf_times $leaf_name]] [dict get $means $clock]]
    if { abs($leaf_offset) < abs($best_offset) - 5.0 } {
      set best $leaf
      set best_offset $leaf_offset
    }
  }
  if { $best eq "" } {
    puts [format "eco_clock: %s %+.1f ps off the mean, no leaf within %s um comes nearer" $name $offset \
      $::env(ECO_PORT_REACH)]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "eco_clock: %s %+.1f ps off the mean, moved from %s to %s (%+.1f ps)" $name $offset \
    [$net getName] [$best getName] $best_offset]
  eco_clock_prune $net
  incr moved_registers
}
puts "eco_clock: $moved_registers port registers moved"
