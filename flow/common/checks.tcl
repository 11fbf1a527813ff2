# Flow stop checks

# Re-read the SDC and stop on any object that it fails to find
proc check_sdc_matches { sdc } {
  global sdc_warnings
  set sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn { id msg } {
    global sdc_warnings
    lappend sdc_warnings "STA-$id $msg"
    ::sta::sta_warn_plain $id $msg
  }
  set failed [catch { read_sdc $sdc } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if { $failed } {
    utl::error FLW 810 "reading $sdc failed: $message"
  }
  if { [llength $sdc_warnings] > 0 } {
    utl::error FLW 811 "$sdc names what the design does not hold: [join $sdc_warnings {; }]"
  }
  puts "check: every object that $sdc names is found"
}

# Stop on unconstrained endpoints, missing clocks, loops and the rest of check_setup
proc check_constrained { report } {
  check_setup -verbose > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if { [regexp -line {^Warning:.*$} $text line] } {
    utl::error FLW 812 "check_setup: $line (all in $report)"
  }
  puts "check: check_setup is clean"
}

# Stop on macros off grid, rotated, overlapping or outside the core
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if { [lsearch -exact {R0 MY MX R180} $orient] < 0 } {
      utl::error FLW 813 "macro $name is placed $orient; only R0, MY, MX and R180 keep its pins on a vertical edge"
    }
    if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      utl::error FLW 814 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if { $value % $grid != 0 } {
        utl::error FLW 815 "macro $name is off the manufacturing grid"
      }
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 816 "macro $name leaves the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
        utl::error FLW 817 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $count == 0 } {
    utl::error FLW 818 "the design holds no macro"
  }
  puts "check: $count macros fixed, on grid, inside the core and apart"
}

# Stop on a supply net that leaves an instance or shape unconnected
# Before placement only the grid and the macros are judged, since cells
# that repair_tie_fanout dropped beside macro pins are not yet on rows.
proc check_supplies { stage } {
  global_connect
  set options {}
  if { $stage eq "floorplan" } {
    set options -floorplanning
  }
  foreach net {VDD VSS} {
    if { ![check_power_grid -net $net {*}$options] } {
      utl::error FLW 819 "$net leaves shapes or instances unconnected"
    }
  }
  puts "check: VDD and VSS reach every [expr { $stage eq "floorplan" ? "macro" : "instance" }]"
}

# Stop on any standard cell outside the approved list
# The fourth top build's stock floorplan repair swapped one flop to SLVT, which no list
# approves, and nothing stopped it before the final cell report. This runs after each
# stage that can change cells. The list is scripts/cell_list.py's approved_cells.txt
# in the flow's work folder; a missing or empty list stops the flow too.
proc check_approved_cells { stage { path "" } } {
  if { $path eq "" } {
    set path $::env(WORK_HOME)/cell_list/approved_cells.txt
  }
  if { [catch { open $path } stream] } {
    utl::error FLW 894 "$stage: cannot read the approved cell list $path"
  }
  set approved [dict create]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { $line ne "" && ![string match "#*" $line] } {
      dict set approved $line 1
    }
  }
  close $stream
  if { [dict size $approved] == 0 } {
    utl::error FLW 895 "$stage: the approved cell list $path is empty"
  }
  set outside [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" } {
      continue
    }
    incr count
    set name [$master getName]
    if { ![dict exists $approved $name] } {
      dict lappend outside $name [$inst getName]
    }
  }
  if { [dict size $outside] > 0 } {
    set listed {}
    dict for {name insts} $outside {
      lappend listed "$name ([llength $insts]: [lindex $insts 0])"
    }
    utl::error FLW 896 "$stage: cells outside the approved list: [join $listed {, }]"
  }
  puts "check: $stage: all $count standard cells are on the approved list"
}
