# Partition back-end procedures

# Nets of the ungated register tree that clock registers, each with its driver's place
proc register_tree_leaves { root } {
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
    utl::error FLW 841 "no buffered net of [$root getName] clocks a register"
  }
  return $leaves
}

# Stop on a buffer or inverter in the clock network that is not LVT
proc check_clock_cells { root } {
  set count 0
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { ![regexp {^(BUF|INV|CKINV|ICG)} $master] } {
        continue
      }
      if { ![string match ICG* $master] } {
        if { ![string match *_ASAP7_75t_L $master] } {
          utl::error FLW 842 "clock cell [[$iterm getInst] getName] is a $master, not LVT"
        }
        incr count
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "check: $count clock buffers and inverters, all LVT"
}

# Swap every buffer and inverter of the clock network for its LVT twin
proc clock_cells_to_lvt { root } {
  set swapped 0
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^((BUF|INV|CKINV)\S*_ASAP7_75t_)(R|SL)$} $master -> stem] } {
        set twin [[ord::get_db] findMaster ${stem}L]
        if { $twin eq "NULL" } {
          utl::error FLW 844 "no ${stem}L for clock cell [$inst getName]"
        }
        $inst swapMaster $twin
        incr swapped
      }
      if { [regexp {^(BUF|INV|CKINV|ICG)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  puts "cts: $swapped clock buffers and inverters moved to LVT"
}

# Net that drives the input of the net's driver
proc parent_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  utl::error FLW 843 "clock net [$net getName] has no driver"
}

# Worst and total slack for setup and hold at each corner
proc report_corner_slack { stage report } {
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
