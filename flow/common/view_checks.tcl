# Setup and hold of a timing view's inputs, measured the way write_timing_model takes them
#
# write_timing_model gives each input's setup and hold check as one number, at the input
# transition that the constraints set and without the derates. These procedures measure
# the same figures in sta, so that scripts/merge_view_slews.py can check them against the
# written model and then replace each check with a table over the data pin's transition,
# measured with the derates: flat timing derates a block's clock tree late and its input
# paths early for hold, and the level above cannot derate a check.
#
# For each clock: an input delay of 0 on every data port against that clock, no clock
# uncertainty (the level above applies its own), and for each port and edge the worst
# path captured by that clock. Hold = -(hold slack); setup = period - (setup slack). A
# port with no path of one kind to a clock writes "none" for it. One line per transition,
# port, clock and edge: transition port clock edge hold setup. The derates do not change
# which paths exist, so the derated measurement takes the triples of the underated one.

proc view_worst_slack { ends clock } {
  set worst {}
  foreach end $ends {
    # Ends without a capturing clock (output ports, unclocked pins) are not checks.
    set capture [get_property $end endpoint_clock]
    if { $capture eq "NULL" || $capture eq "" || [get_name $capture] ne $clock } {
      continue
    }
    set slack [sta::format_time [$end slack] 5]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc view_measure_checks { path transitions ports { known {} } } {
  # known: an earlier measurement's file; only its port, clock and edge triples are
  # measured again, which saves the searches that find nothing.
  set wanted {}
  if { $known ne {} } {
    set stream [open $known]
    foreach line [split [string trim [read $stream]] "\n"] {
      lassign $line transition name clock edge
      dict set wanted "$name $clock $edge" 1
    }
    close $stream
    if { [dict size $wanted] == 0 } {
      error "view checks: nothing measured in $known"
    }
  }
  set stream [open $path w]
  set clocks [all_clocks]
  set_clock_uncertainty 0 $clocks
  set lines 0
  foreach transition $transitions {
    set_input_transition $transition $ports
    foreach clock $clocks {
      set clock_name [get_name $clock]
      set period [get_property $clock period]
      set_input_delay -clock $clock 0 $ports
      foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          if { $known ne {} && ![dict exists $wanted "$name $clock_name $edge"] } {
            continue
          }
          # A path end is freed by the next search: read each at once.
          set ends [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
          set hold [view_worst_slack $ends $clock_name]
          set ends [find_timing_paths -path_delay max -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
          set setup [view_worst_slack $ends $clock_name]
          if { $hold eq {} && $setup eq {} } {
            if { $known ne {} } {
              error "view checks: $name to $clock_name ($edge) has no path at $transition ps"
            }
            continue
          }
          set hold [expr { $hold eq {} ? "none" : [format %.5f [expr { -$hold }]] }]
          set setup [expr { $setup eq {} ? "none" : [format %.5f [expr { $period - $setup }]] }]
          puts $stream [format "%g %s %s %s %s %s" $transition $name $clock_name $edge $hold $setup]
          incr lines
        }
      }
    }
  }
  close $stream
  if { $lines == 0 } {
    error "view checks: no input reaches a register"
  }
  return $lines
}
