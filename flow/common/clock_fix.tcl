# Clock tree fixes after the tree is built, shared by both levels
#
# The tree builder leaves a few registers on nets far from their driver, some of them
# trunk nets, whose clock pins then see the trunk's slew; and a few registers on port
# paths clocked well off the others. These procedures move such a register's clock pin
# to another net of the same gating domain (the same clock gate, or the ungated tree),
# or give it a clock buffer of its own. They need the SDC read and clocks propagated.

if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc cfix_is_repeater { master } {
  return [regexp {^(BUF|INV|CKINV)} $master]
}

proc cfix_is_register { master } {
  return [regexp {^(SDF|DFF)} $master]
}

proc cfix_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Name of the net at the top of a net's run of buffers and inverters: a clock gate's
# output or the clock port's net
proc cfix_domain { net } {
  while { 1 } {
    set driver [cfix_driver $net]
    if { $driver eq "" || ![cfix_is_repeater [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
}

# A net that also feeds a repeater with loads of its own; a repeater without a load on
# its output is one of the tree's dummy loads
proc cfix_is_trunk { net } {
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if { ![$iterm isInputSignal] || ![cfix_is_repeater [[$cell getMaster] getName]] } {
      continue
    }
    set output [$cell findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
      return 1
    }
  }
  return 0
}

# Nets driven by a buffer or inverter that clock registers:
# name -> {net driver_x driver_y domain trunk}, trunk when the net also feeds a repeater
proc cfix_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![cfix_is_register [[$inst getMaster] getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    set net [$clock getNet]
    if { [dict exists $leaves [$net getName]] } {
      continue
    }
    set driver [cfix_driver $net]
    if { $driver eq "" || ![cfix_is_repeater [[$driver getMaster] getName]] } {
      continue
    }
    # A repeater without a load on its output is one of the tree's dummy loads
    set trunk 0
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { ![$iterm isInputSignal] || ![cfix_is_repeater [[$cell getMaster] getName]] } {
        continue
      }
      set output [$cell findITerm Y]
      if { $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
        set trunk 1
      }
    }
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $net $x $y [cfix_domain $net] $trunk]
  }
  return $leaves
}

proc cfix_distance { inst x y } {
  lassign [$inst getLocation] ix iy
  return [expr { abs($ix - $x) + abs($iy - $y) }]
}

# Nearest leaf net of a domain within reach of a register, other than the one it is on
proc cfix_nearest_leaf { leaves inst domain skip reach } {
  set best ""
  set best_distance 0
  dict for {name entry} $leaves {
    lassign $entry net x y leaf_domain trunk
    if { $trunk || $leaf_domain ne $domain || $name eq $skip } {
      continue
    }
    set distance [cfix_distance $inst $x $y]
    if { $distance <= $reach && ($best eq "" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Move each register whose clock driver stands more than reach_um away, or a third of
# that on a trunk net, to the nearest leaf net of its domain; without one in reach,
# give it an LVT buffer of its own beside it. Returns the number of registers moved.
proc cfix_rehang_far_registers { reach_um { prefix cfix } } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set leaves [cfix_leaves]
  set moved 0
  set buffered 0
  foreach inst [$block getInsts] {
    if { ![cfix_is_register [[$inst getMaster] getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    set net [$clock getNet]
    if { ![dict exists $leaves [$net getName]] } {
      continue
    }
    lassign [dict get $leaves [$net getName]] - x y domain trunk
    set distance [cfix_distance $inst $x $y]
    if { $distance <= ($trunk ? $reach / 3 : $reach) } {
      continue
    }
    set target [cfix_nearest_leaf $leaves $inst $domain [$net getName] $reach]
    if { $target ne "" } {
      $clock disconnect
      $clock connect $target
      puts [format "cfix: %s %.1f um from its clock driver%s, moved to %s" [$inst getName] \
        [expr { double($distance) / [$block getDbUnitsPerMicron] }] [expr { $trunk ? " on a trunk net" : "" }] [$target getName]]
      incr moved
    } elseif { $distance > $reach } {
      set name "${prefix}_clock_buffer_$buffered"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      $clock disconnect
      $clock connect $leaf
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "cfix: %s %.1f um from its clock driver, now behind %s" [$inst getName] \
        [expr { double($distance) / [$block getDbUnitsPerMicron] }] $name]
      incr buffered
    }
  }
  puts "cfix: $moved far registers moved to a nearer leaf, $buffered given a clock buffer"
  return [expr { $moved + $buffered }]
}

# Registers on the paths of a level's data ports, by instance name
# Ports whose names match a pattern in skip (scan ports, held by case analysis in the
# functional mode) are left out.
proc cfix_port_registers { skip } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skip {
      if { [string match $pattern $name] } {
        set keep 0
      }
    }
    if { $keep } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skip {
      if { [string match $pattern $name] } {
        set keep 0
      }
    }
    if { $keep } {
      lappend outputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if { [get_property $pin is_port] } {
      continue
    }
    lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }
  set block [ord::get_db_block]
  set found {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [cfix_is_register [[$inst getMaster] getName]] } {
      lappend found $name
    }
  }
  return $found
}

# Register clock arrivals: instance name -> {clock {corner ps}}
proc cfix_arrivals {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set found $name [list $clock [dict map {corner time} $corners { expr { $time * 1e12 } }]]
    }
  }
  return $found
}

# Move each port register clocked more than limit_ps off its clock's port-register mean
# at any corner to the leaf net of its domain within reach_um whose registers come
# nearest that mean; with no such leaf in reach, within far_factor times reach. Returns
# the number moved.
proc cfix_balance_port_registers { limit_ps reach_um skip { far_factor 2.5 } } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  estimate_parasitics -placement
  set arrivals [cfix_arrivals]
  set registers [cfix_port_registers $skip]

  # Mean at each corner of each clock's port registers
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
      puts [format "cfix: %d port registers of %s, mean %.1f ps at %s" [dict get $counts $clock] $clock \
        [dict get $means $clock $corner] $corner]
    }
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

  set moved 0
  set worst 0.0
  set worst_name ""
  foreach name $registers {
    if { ![dict exists $arrivals $name] } {
      continue
    }
    lassign [dict get $arrivals $name] clock corners
    set error 0.0
    dict for {corner time} $corners {
      set error [expr { max($error, abs($time - [dict get $means $clock $corner])) }]
    }
    if { $error > $worst } {
      set worst $error
      set worst_name $name
    }
    if { $error <= $limit_ps } {
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if { ![dict exists $leaves [$net getName]] } {
      puts [format "cfix: port register %s is %.1f ps off the mean and its clock net has no buffer driver" $name $error]
      continue
    }
    set domain [lindex [dict get $leaves [$net getName]] 3]
    # Look within reach first, then far_factor times as far
    set best ""
    set best_error $error
    foreach limit [lsort -unique -integer [list $reach [expr { round($reach * $far_factor) }]]] {
      dict for {leaf_name entry} $leaves {
        lassign $entry leaf x y leaf_domain trunk
        if { $trunk || $leaf_domain ne $domain || $leaf_name eq [$net getName] || ![dict exists $leaf_sums $leaf_name] } {
          continue
        }
        if { [cfix_distance $inst $x $y] > $limit } {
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
      if { $best ne "" } {
        break
      }
    }
    if { $best eq "" } {
      puts [format "cfix: port register %s is %.1f ps off the mean, no leaf within %s um comes nearer" $name $error $reach_um]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "cfix: port register %s %.1f ps off the mean, moved to %s (its registers %.1f ps off)" \
      $name $error [$best getName] $best_error]
    incr moved
  }
  puts [format "cfix: %d port registers moved; the worst was %.1f ps off its mean (%s)" $moved $worst $worst_name]
  estimate_parasitics -placement
  return $moved
}

# Put delay buffers right before each data pin that still misses hold after repair
# repair_timing left some scan inputs of registers on late leaves missing hold by up to
# 96 ps (RSZ-0064), where the launching flop's output also feeds logic. Each such pin
# gets a chain of RVT buffers of its own, enough for margin_ps of slack at the
# worst corner, at most max_per_pin of them. A hardened block's input pin reached
# from an input port of the level gets port_margin_ps instead, its buffers beside the
# net's driver: the top's scan inputs into a partition lost 52 ps of hold from global
# route to the extracted layout (port budgets follow a register's clock pin). path_args
# narrows the search, for example to the paths from some ports. Returns the number of
# buffers added.
proc cfix_hold_pad_endpoints { step_ps margin_ps max_per_pin max_total prefix { port_margin_ps "" } \
                               { path_args {} } { block_paths 0 } } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if { $port_margin_ps eq "" } {
    set port_margin_ps $margin_ps
  }
  set search_margin [expr { max($margin_ps, $port_margin_ps) }]
  set added 0
  for { set round 0 } { $round < 3 } { incr round } {
    set worst [dict create]
    set wanted [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $search_margin -sort_by_slack {*}$path_args] {
      set pin [$path pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        continue
      }
      set margin $margin_ps
      if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
        # A port's path into the block takes the block margin; any other path into
        # it is left to repair_timing unless block_paths asks for margin_ps there
        if { [get_property [get_property $path startpoint] is_port] } {
          set margin $port_margin_ps
        } elseif { !$block_paths } {
          continue
        }
      }
      # The path's slack is in seconds
      set slack [expr { [$path slack] * 1e12 }]
      if { $slack >= $margin } {
        continue
      }
      if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
        dict set worst $name $slack
        dict set wanted $name $margin
      }
    }
    if { [dict size $worst] == 0 } {
      break
    }
    if { $added + [dict size $worst] > $max_total } {
      utl::warn FLW 892 "[dict size $worst] pins under their hold margin, more than the $max_total buffers allowed; none padded"
      break
    }
    set pins 0
    dict for {name slack} $worst {
      set margin [dict get $wanted $name]
      set count [expr { min($max_per_pin, int(ceil(($margin - $slack) / $step_ps))) }]
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        # Beside the net's driver: a location on the block's edge stops the legaliser
        # with a floating-point exception
        set driver [cfix_driver [$iterm getNet]]
        if { $driver eq "" } {
          utl::warn FLW 893 "$name is driven by no cell; not padded"
          continue
        }
        set location [$driver getLocation]
      } else {
        set location [$inst getLocation]
      }
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
          -buffer_name "${prefix}_$added" -net_name "${prefix}_${added}_net" \
          -location [lmap value $location { expr { $value / double($units) } }]
        incr added
      }
      puts [format "cfix: %s %.1f ps of hold, %d buffers for %s ps" $name $slack $count $margin]
      incr pins
    }
    puts "cfix: hold round $round, $pins pins under their hold margin padded, $added buffers in all"
    detailed_placement
    estimate_parasitics -global_routing
  }
  return $added
}
