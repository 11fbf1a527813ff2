# Top clock tree procedures

# The stages after the tree read the SDC that the flow wrote, without the arrival helpers
if { [info commands ::clock_arrival::at_vertex] eq "" } {
  source /opt/signoff/sdc.tcl
}

# Nets of the ungated register tree that clock registers, each with its driver's place
proc top_register_leaves { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^BUFx} $master] && $pin eq "A" } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      } elseif { [regexp {^(SDF|DFF)} $master] && $pin eq "CLK" } {
        set clocks_registers 1
      }
    }
    if { $clocks_registers && $net ne $root } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 880 "no buffered net of [$root getName] clocks a register"
  }
  return $leaves
}

# Net that drives the input of the net's driver
proc top_parent_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  utl::error FLW 881 "clock net [$net getName] has no driver"
}

# Clock cells below a root: buffers, inverters and gates, with the net each drives
proc top_clock_cells { root } {
  set found {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] } {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Swap the tree's SLVT buffers and inverters for their LVT twins
# The tree builder takes its dummy loads from any Vt.
proc top_clock_cells_to_lvt { root } {
  set swapped 0
  foreach inst [top_clock_cells $root] {
    set master [[$inst getMaster] getName]
    if { [regexp {^((BUF|INV|CKINV)\S*_ASAP7_75t_)SL$} $master -> stem] } {
      set twin [[ord::get_db] findMaster ${stem}L]
      if { $twin eq "NULL" } {
        utl::error FLW 882 "no ${stem}L for clock cell [$inst getName]"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "cts: $swapped SLVT clock cells below [$root getName] moved to LVT"
}

# Stop on an SLVT buffer or inverter in the clock network
proc top_check_clock_cells { root } {
  set count 0
  foreach inst [top_clock_cells $root] {
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      continue
    }
    if { [string match *_ASAP7_75t_SL $master] } {
      utl::error FLW 883 "clock cell [$inst getName] of [$root getName] is a $master"
    }
    incr count
  }
  puts "check: $count clock buffers and inverters below [$root getName], none SLVT"
}

# Worst and total slack for setup and hold at each corner
proc top_corner_slack { stage report } {
  set stream [open $report a]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set line [format "%s %-5s %-5s wns %8s tns %10s ps" $stage $corner $check \
        [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
      puts $line
      puts $stream $line
    }
  }
  close $stream
}

# Insertion delay of the partition's model at a corner, from its Liberty file, in ps
# The model gives the earliest and latest arrival at its registers. Their middle is the
# arrival that the top's registers are balanced against; a placed model, whose tree is
# not built, gives only the latest.
proc partition_insertion { corner } {
  set path $::env(PARTITION_ABSTRACT)/lookup_partition_$corner.lib
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> late]
       || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> early] } {
    utl::error FLW 884 "$path has no clock tree path on clk"
  }
  if { $early <= 0.0 } {
    return $late
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Rising clock arrival at a pin, in ps at each corner
proc top_pin_arrival { pin } {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set found {}
  foreach corner $::env(CORNERS) {
    set value ""
    dict for {clock corners} $times {
      if { [dict exists $corners $corner] } {
        set value [expr { [dict get $corners $corner] * 1e12 }]
      }
    }
    if { $value eq "" } {
      utl::error FLW 886 "no clock arrival at [get_full_name $pin] at $corner"
    }
    lappend found $value
  }
  return $found
}

# Mean rising clock arrival at a clock's registers, in ps at each corner
proc top_register_mean { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict size $means] == 0 } {
    utl::error FLW 887 "no propagated arrival at the registers of $clock"
  }
  return [lmap corner $::env(CORNERS) { expr { [dict get $means $corner] * 1e12 } }]
}

# Largest difference between arrivals and targets over the corners, signed
proc top_worst_error { arrivals targets } {
  set worst 0.0
  foreach arrival $arrivals target $targets {
    set error [expr { $arrival - $target }]
    if { abs($error) > abs($worst) } {
      set worst $error
    }
  }
  return $worst
}

# Move loads of a clock net onto a new LVT buffer fed from that net or another
proc top_split_clock { name master feed iterms location } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Put one more LVT buffer in front of a clock buffer, or take the last one out
proc top_add_pad { buffer pads { master BUFx4_ASAP7_75t_L } { name "" } } {
  set block [ord::get_db_block]
  if { $name eq "" } {
    set name "[$buffer getName]_pad_[llength $pads]"
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $pad setLocation {*}[$buffer getLocation]
  $pad setPlacementStatus PLACED
  set input [$buffer findITerm A]
  [$pad findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$pad findITerm Y] connect $net
  return [linsert $pads end $pad]
}

proc top_remove_pad { buffer pads } {
  set pad [lindex $pads end]
  set feed [[$pad findITerm A] getNet]
  set net [[$pad findITerm Y] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $feed
  return [lrange $pads 0 end-1]
}

# Pad a clock buffer until the arrival that measure gives is nearest its targets
# at every corner. The first pad gives the step, the rest follow in one go and are
# then trimmed one at a time.
proc top_balance_clock { label buffer measure targets } {
  set pads {}
  estimate_parasitics -placement
  set arrivals [{*}$measure]
  set error [top_worst_error $arrivals $targets]
  puts [format "cts: %s arrives %s ps, target %s ps" $label [top_format $arrivals] [top_format $targets]]
  if { $error >= 0.0 } {
    return $pads
  }
  set pads [top_add_pad $buffer $pads]
  estimate_parasitics -placement
  set next [{*}$measure]
  set step [expr { [lindex $next 0] - [lindex $arrivals 0] }]
  if { $step <= 1.0 } {
    utl::error FLW 888 "a pad on [$buffer getName] moves $label by only $step ps"
  }
  set more [expr { int(-[top_worst_error $next $targets] / $step) }]
  for { set count 0 } { $count < $more } { incr count } {
    set pads [top_add_pad $buffer $pads]
  }
  estimate_parasitics -placement
  set arrivals [{*}$measure]
  set error [top_worst_error $arrivals $targets]
  while { 1 } {
    if { $error < 0.0 } {
      set pads [top_add_pad $buffer $pads]
    } elseif { [llength $pads] > 0 } {
      set pads [top_remove_pad $buffer $pads]
    } else {
      break
    }
    estimate_parasitics -placement
    set trial [{*}$measure]
    set trial_error [top_worst_error $trial $targets]
    if { abs($trial_error) >= abs($error) } {
      if { $error < 0.0 } {
        set pads [top_remove_pad $buffer $pads]
      } else {
        set pads [top_add_pad $buffer $pads]
      }
      estimate_parasitics -placement
      break
    }
    set arrivals $trial
    set error $trial_error
  }
  puts [format "cts: %s on %d pads of %.1f ps arrives %s ps, %+.1f ps off" $label [llength $pads] $step \
    [top_format $arrivals] $error]
  return $pads
}

proc top_format { values } {
  return [join [lmap value $values { format %.1f $value }] /]
}

# Repeat the wire from a feed point to a clock buffer every 50 um, first upright to the
# buffer's row and then along it, so that the repeaters stay in the strip and the spine
proc top_repeat_clock { buffer from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr { 50 * $dbu }]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr { abs($y1 - $y0) + abs($x1 - $x0) }]
  set count [expr { int($length / $spacing) }]
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { $index * $spacing }]
    if { $along <= abs($y1 - $y0) } {
      set point [list $x0 [expr { $y0 + ($y1 > $y0 ? $along : -$along) }]]
    } else {
      set rest [expr { $along - abs($y1 - $y0) }]
      set point [list [expr { $x0 + ($x1 > $x0 ? $rest : -$rest) }] $y1]
    }
    set repeater [top_add_pad $buffer {} BUFx12_ASAP7_75t_L "[$buffer getName]_repeater_$index"]
    [lindex $repeater 0] setLocation {*}$point
  }
  return $count
}

# Feed each partition's clock pin where the partition's registers, after its
# insertion delay, see the clock when the top's registers do
# The partitions are fed from the clock port over repeaters along the strip, the
# earliest that the far ones can be reached. The register tree is then delayed until it
# arrives no earlier than the latest partition, and the other partitions are padded to it.
proc top_balance_partitions { partitions } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm clk]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port [list [$box xMax] [$box yCenter]]
  set insertion [lmap corner $::env(CORNERS) { partition_insertion $corner }]

  # Put a buffer at the root of the register tree, for its delay
  set loads [lmap iterm [$port_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  set root [top_split_clock clk_delay BUFx4_ASAP7_75t_L $port_net $loads [[[lindex $loads 0] getInst] getLocation]]

  # Feed every partition from the port
  set buffers {}
  foreach entry $partitions {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set place [list $x [expr { $y - 2 * $dbu }]]
    set buffer [top_split_clock "clock_${inst_name}" BUFx12_ASAP7_75t_L $port_net [list $iterm] $place]
    set repeaters [top_repeat_clock $buffer $port $place]
    puts [format "cts: %s fed from the clk port over %d repeaters" $inst_name $repeaters]
    lappend buffers [list $buffer [get_pins $inst_name/$pin_name]]
  }

  # Delay the register tree to the latest partition's registers
  estimate_parasitics -placement
  set latest [lmap corner $::env(CORNERS) { expr 0.0 }]
  foreach entry $buffers {
    lassign $entry buffer pin
    set inside [lmap arrival [top_pin_arrival $pin] delay $insertion { expr { $arrival + $delay } }]
    set latest [lmap value $latest value_inside $inside { expr { max($value, $value_inside) } }]
  }
  top_balance_clock "clk registers" $root [list top_register_mean clk] $latest

  # Pad each partition to the registers' arrival
  set targets [lmap mean [top_register_mean clk] delay $insertion { expr { $mean - $delay } }]
  foreach entry $buffers {
    lassign $entry buffer pin
    top_balance_clock [get_full_name $pin] $buffer [list top_pin_arrival $pin] $targets
  }
}

# Delay the whole of ctrl_clk to the mean arrival of clk
proc top_balance_control_clock {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm ctrl_clk] getNet]
  set loads [lmap iterm [$root getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  set location [[[lindex $loads 0] getInst] getLocation]
  set buffer [top_split_clock ctrl_clk_delay BUFx4_ASAP7_75t_L $root $loads $location]
  estimate_parasitics -placement
  top_balance_clock ctrl_clk $buffer [list top_register_mean ctrl_clk] [top_register_mean clk]
}

# Registers of the top that drive or take a partition's pin, through buffers and inverters
proc top_port_registers { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set queue [list [list $net [$iterm isInputSignal]]]
    set seen {}
    while { [llength $queue] > 0 } {
      set queue [lassign $queue entry]
      lassign $entry net upstream
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell eq $inst || [$other isOutputSignal] != $upstream } {
          continue
        }
        set master [[$cell getMaster] getName]
        if { [regexp {^(SDF|DFF)} $master] } {
          lappend found [$cell getName]
        } elseif { [regexp {^(BUF|INV)} $master] } {
          set next [$cell findITerm [expr { $upstream ? "A" : "Y" }]]
          if { [$next getNet] ne "NULL" } {
            lappend queue [list [$next getNet] $upstream]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Clock arrival inside each partition against the top's registers that it talks to
# The partition's registers see the clock at its pin plus the model's insertion delay.
proc report_partition_balance { stage report } {
  set stream [open $report a]
  set block [ord::get_db_block]
  set insertion [lmap corner $::env(CORNERS) { partition_insertion $corner }]
  foreach partition [get_cells -filter "ref_name == lookup_partition" *] {
    set name [get_full_name $partition]
    set registers [top_port_registers [$block findInst $name]]
    set sums [lmap corner $::env(CORNERS) { expr 0.0 }]
    foreach register $registers {
      set arrival [top_pin_arrival [sta::find_pin "$register/CLK"]]
      set sums [lmap sum $sums value $arrival { expr { $sum + $value } }]
    }
    set top [lmap sum $sums { expr { $sum / max(1, [llength $registers]) } }]
    set pin [top_pin_arrival [get_pins $name/clk]]
    set inside [lmap arrival $pin delay $insertion { expr { $arrival + $delay } }]
    set line [format "%s %s: clk pin %s + insertion %s = %s ps, %d top registers on its ports %s ps" \
      $stage $name [top_format $pin] [top_format $insertion] [top_format $inside] [llength $registers] [top_format $top]]
    puts $line
    puts $stream $line
  }
  close $stream
}

# Mean arrival of each clock's registers, and each SRAM's clock pin
proc report_clock_arrivals { stage report } {
  set stream [open $report a]
  foreach clock {clk ctrl_clk} {
    set line "$stage $clock registers: mean [top_format [top_register_mean $clock]] ps"
    puts $line
    puts $stream $line
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    set line "$stage SRAM [get_full_name $pin]: [top_format [top_pin_arrival $pin]] ps"
    puts $line
    puts $stream $line
  }
  close $stream
}

# Register instances below a clock cell, through buffers, inverters and clock gates
proc top_registers_below { inst } {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend found [$cell getName]
      } elseif { [regexp {^(BUF|INV|CKINV|ICG)} $master] } {
        foreach output [$cell getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Mean clock arrival of the named registers, in ps at each corner
proc top_registers_mean { names } {
  set arrivals [cfix_arrivals]
  set means {}
  foreach corner $::env(CORNERS) {
    set sum 0.0
    set count 0
    foreach name $names {
      if { [dict exists $arrivals $name] } {
        set sum [expr { $sum + [dict get [lindex [dict get $arrivals $name] 1] $corner] }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 889 "no clock arrival at the registers of a branch at $corner"
    }
    lappend means [expr { $sum / $count }]
  }
  return $means
}

# Pad the branches at the root of clk to the latest one's register mean
# The tree builder gives the ungated registers an H-tree over the whole die and the
# 602 clock gates a tree of their own, and does not balance the two: on the first
# routed top the gated registers were clocked up to 187 ps before the ungated ones,
# which failed setup, hold and port skew.
proc top_balance_branches {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]

  # Go down the tree's root buffers to the net where it branches
  while { 1 } {
    set branches {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      set names [top_registers_below $inst]
      if { [llength $names] == 0 } {
        continue
      }
      lappend branches [list $inst $names]
    }
    if { [llength $branches] != 1 } {
      break
    }
    set net [[[lindex $branches 0 0] findITerm Y] getNet]
  }
  if { [llength $branches] < 2 } {
    puts "cts: no branching net below clk, nothing to balance"
    return
  }
  puts "cts: clk branches at [$net getName] into [llength $branches]"
  estimate_parasitics -placement
  set latest ""
  set latest_means {}
  foreach branch $branches {
    lassign $branch inst names
    set means [top_registers_mean $names]
    puts [format "cts: branch %s, %d registers, mean %s ps" [$inst getName] [llength $names] [top_format $means]]
    if { $latest eq "" || [lindex $means 0] > [lindex $latest_means 0] } {
      set latest $inst
      set latest_means $means
    }
  }
  foreach branch $branches {
    lassign $branch inst names
    if { $inst eq $latest } {
      continue
    }
    top_balance_clock "branch [$inst getName]" $inst [list top_registers_mean $names] $latest_means
  }
}

# Put count LVT buffers in front of a clock cell's input pin, at the cell
proc top_pad_input { iterm count name } {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  for { set index 0 } { $index < $count } { incr index } {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${name}_$index"]
    set net [odb::dbNet_create $block "${name}_${index}_net"]
    $net setSigType CLOCK
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    set feed [$iterm getNet]
    $iterm disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    $iterm connect $net
  }
}

# Raise the early leaves of clk toward a late percentile of its registers' arrivals
# The stock tree spreads the registers' arrivals over 100 ps between the 5th and 95th
# percentile (the first routed top: 686 to 786 ps at SS, 667 to 830 ps in all), which
# failed port skew. Each leaf net, or clock gate driving registers directly, whose
# registers' mean arrives more than a pad's delay before the target gets whole pads.
# Trunk nets, which also feed buffers, get none: on the first try a pad there delayed
# the leaves below it, which had pads of their own, and hold missed by 184 ps.
proc top_pad_early_leaves { percentile step_ps } {
  set block [ord::get_db_block]
  set corner [lindex $::env(CORNERS) 0]
  estimate_parasitics -placement
  set arrivals [cfix_arrivals]
  set all {}
  set sums [dict create]
  set counts [dict create]
  dict for {name entry} $arrivals {
    lassign $entry clock corners
    if { $clock ne "clk" } {
      continue
    }
    set time [dict get $corners $corner]
    lappend all $time
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict set sums [$net getName] [expr { ([dict exists $sums [$net getName]] ? [dict get $sums [$net getName]] : 0.0) + $time }]
    dict incr counts [$net getName]
  }
  set sorted [lsort -real $all]
  set target [lindex $sorted [expr { int([llength $sorted] * $percentile) }]]
  set padded 0
  set pads 0
  dict for {net_name sum} $sums {
    set mean [expr { $sum / [dict get $counts $net_name] }]
    set count [expr { int(($target - $mean) / $step_ps + 0.5) }]
    if { $count <= 0 } {
      continue
    }
    # A pad on a trunk net would delay the leaves below it as well
    set net [$block findNet $net_name]
    set driver [cfix_driver $net]
    if { $driver eq "" || [cfix_is_trunk $net] } {
      continue
    }
    set master [[$driver getMaster] getName]
    if { [cfix_is_repeater $master] } {
      set input [$driver findITerm A]
    } elseif { [string match ICG* $master] } {
      set input [$driver findITerm CLK]
    } else {
      continue
    }
    top_pad_input $input $count "leaf_pad_$padded"
    incr padded
    incr pads $count
  }
  puts [format "cts: %d clk leaves below the %.0fth percentile (%.1f ps at %s) padded with %d buffers" \
    $padded [expr { $percentile * 100 }] $target $corner $pads]
  estimate_parasitics -placement
  set after {}
  dict for {name entry} [cfix_arrivals] {
    lassign $entry clock corners
    if { $clock eq "clk" } {
      lappend after [dict get $corners $corner]
    }
  }
  set after [lsort -real $after]
  set n [llength $after]
  puts [format "cts: clk registers now %.1f to %.1f ps at %s, 5th to 95th percentile %.1f to %.1f ps" \
    [lindex $after 0] [lindex $after end] $corner [lindex $after [expr { $n / 20 }]] [lindex $after [expr { $n * 19 / 20 }]]]
}

# Feed each SRAM's clock buffer from higher up the register tree while its clock pin
# arrives more than late_ps after the registers' mean at the slow corner
# After the leaves were padded, the SRAMs, fed two levels above a leaf, were clocked
# 95 to 150 ps after the registers, and their inputs then missed hold by 118 ps after
# repair.
# A feed whose driver stands more than reach_um from the SRAM's buffer reaches it
# through a repeater halfway along, shared by the buffers that it is within reach of.
# In the first clean build three SRAM buffers went four levels up, 204 to 233 um from
# their feed's driver, and read 341 to 345 ps of input slew once extracted (limit
# 320 ps), and their SRAMs' clocks came 90 ps after the launching registers at FF,
# where the placement estimate had them 40 ps early. Refusing such feeds left five
# SRAMs 160 to 190 ps late.
proc top_balance_srams { late_ps reach_um } {
  estimate_parasitics -placement
  set mean [lindex [top_register_mean clk] 0]
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set repeaters 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    set iterm [sta::sta_to_db_pin $pin]
    set buffer [cfix_driver [$iterm getNet]]
    if { $buffer eq "" || ![cfix_is_repeater [[$buffer getMaster] getName]] } {
      utl::error FLW 891 "[get_full_name $pin] has no clock buffer"
    }
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] bx by
    set moves 0
    while { 1 } {
      set arrival [lindex [top_pin_arrival $pin] 0]
      if { $arrival <= $mean + $late_ps } {
        break
      }

      # Step over a repeater of this step to the tree buffer above it
      set feed [$input getNet]
      set driver [cfix_driver $feed]
      if { $driver ne "" && [string match sram_feed_repeater_* [$driver getName]] } {
        set driver [cfix_driver [[$driver findITerm A] getNet]]
      }
      if { $driver eq "" || ![cfix_is_repeater [[$driver getMaster] getName]] } {
        break
      }
      set parent [[$driver findITerm A] getNet]
      set parent_driver [cfix_driver $parent]
      if { $parent_driver eq "" } {
        break
      }

      # Feed the buffer from the parent net, or through a repeater on it
      set target $parent
      lassign [$parent_driver getLocation] px py
      if { abs($px - $bx) + abs($py - $by) > $reach } {
        set target ""
        foreach candidate [$parent getITerms] {
          set cell [$candidate getInst]
          if { [string match sram_feed_repeater_* [$cell getName]] } {
            lassign [$cell getLocation] rx ry
            if { abs($rx - $bx) + abs($ry - $by) <= $reach } {
              set target [[$cell findITerm Y] getNet]
            }
          }
        }
        if { $target eq "" } {
          set repeater [odb::dbInst_create $block $repeater_master "sram_feed_repeater_$repeaters"]
          set target [odb::dbNet_create $block "sram_feed_$repeaters"]
          $target setSigType CLOCK
          $repeater setLocation [expr { ($px + $bx) / 2 }] [expr { ($py + $by) / 2 }]
          $repeater setPlacementStatus PLACED
          [$repeater findITerm A] connect $parent
          [$repeater findITerm Y] connect $target
          incr repeaters
        }
      }
      $input disconnect
      $input connect $target

      # Remove a repeater that this move left without loads
      if { [string match sram_feed_* [$feed getName]] && [llength [$feed getITerms]] == 1 } {
        set idle [cfix_driver $feed]
        odb::dbInst_destroy $idle
        odb::dbNet_destroy $feed
      }
      estimate_parasitics -placement
      incr moves
    }
    puts [format "cts: SRAM %s fed %d levels higher, arrives %.1f ps against the registers' %.1f ps" \
      [get_full_name $pin] $moves $arrival $mean]
  }
  set kept 0
  foreach inst [$block getInsts] {
    if { [string match sram_feed_repeater_* [$inst getName]] } {
      incr kept
    }
  }
  puts "cts: $kept repeaters on SRAM feeds"
}
