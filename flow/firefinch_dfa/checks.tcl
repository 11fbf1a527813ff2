# Top floorplan checks

proc top_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Stop unless every pin sits on its recorded edge and layer, in the recorded order,
# with the payload bits in the packet buffer's data pin order
proc check_pin_order { path } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set recorded(south) {}
  set recorded(west) {}
  foreach line $lines {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 3 || [lindex $line 0] ni {south west} } {
      utl::error FLW 860 "$path: cannot read '$line'"
    }
    lassign $line edge layer name
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 861 "$path names $name, which is no port"
    }
    set box [$bterm getBBox]
    set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if { [$pin_layer getName] ne $layer } {
      utl::error FLW 862 "$name is on [$pin_layer getName], not $layer"
    }
    if { $edge eq "south" && [$box yMin] != [$die yMin] } {
      utl::error FLW 863 "$name is not on the south edge"
    }
    if { $edge eq "west" && [$box xMin] != [$die xMin] } {
      utl::error FLW 864 "$name is not on the west edge"
    }
    set position [expr { $edge eq "south" ? [$box xMin] : [$box yMin] }]
    lappend recorded($edge) [list $name $position]
  }
  set count 0
  foreach edge {south west} {
    set previous ""
    foreach entry $recorded($edge) {
      lassign $entry name position
      if { $previous ne "" && $position <= [lindex $previous 1] } {
        utl::error FLW 865 "$name lies before [lindex $previous 0] on the $edge edge, against $path"
      }
      set previous $entry
      incr count
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      incr ports
    }
  }
  if { $count != $ports } {
    utl::error FLW 866 "$path records $count pins, the design has $ports"
  }

  # Payload bits against the packet buffer's wd_in pins, south to north
  set master [[ord::get_db] findMaster fakeram7_256x256]
  set heights {}
  foreach mterm [$master getMTerms] {
    if { [regexp {^wd_in\[(\d+)\]$} [$mterm getName] -> bit] } {
      lappend heights [list $bit [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] yMin]]
    }
  }
  set expected {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $heights]] {
    lappend expected "s_axis_tdata\[[lindex $entry 0]\]"
  }
  set payload {}
  foreach entry $recorded(south) {
    if { [string match {s_axis_tdata*} [lindex $entry 0]] } {
      lappend payload [lindex $entry 0]
    }
  }
  if { $payload ne $expected } {
    utl::error FLW 867 "the payload pins are not in the packet buffer's bit order"
  }
  puts "check: $count pins on their edges in the order of $path, payload in the buffer's bit order"
}

# Stop on a floorplan that leaves the plan: partitions full height above the strip,
# R0 or MY, with channels of at most 12 um; no macro in the strip; M1 to M6 blocked
# over every partition
proc check_top_floorplan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strip [expr { round($::floorplan_strip * [$block getDbUnitsPerMicron]) }]
  set row [expr { round(0.27 * [$block getDbUnitsPerMicron]) }]
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { [$master getName] eq "lookup_partition" && [$inst getOrient] ni {R0 MY} } {
      utl::error FLW 871 "partition [$inst getName] is placed [$inst getOrient], not R0 or MY"
    }
    if { [$box yMin] < $strip } {
      utl::error FLW 870 "macro [$inst getName] reaches into the south strip"
    }
    if { [$master getName] eq "lookup_partition" } {
      if { [$core yMax] - [$box yMax] >= $row } {
        utl::error FLW 872 "partition [$inst getName] stops [top_um [expr { [$core yMax] - [$box yMax] }]] um under the core's top"
      }
      lappend partitions [list [$box xMin] [$box xMax] $box [$inst getName]]
    }
  }
  if { [llength $partitions] != 4 } {
    utl::error FLW 873 "[llength $partitions] partitions, not 4"
  }
  set partitions [lsort -integer -index 0 $partitions]
  foreach {west east} {0 1 2 3} {
    set gap [top_um [expr { [lindex $partitions $east 0] - [lindex $partitions $west 1] }]]
    if { $gap > 12.0 } {
      utl::error FLW 874 "the channel between [lindex $partitions $west 3] and [lindex $partitions $east 3] is $gap um, over 12"
    }
  }
  foreach entry $partitions {
    set box [lindex $entry 2]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if { [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax] } {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
      if { $layer ni $layers } {
        utl::error FLW 875 "no $layer routing blockage over [lindex $entry 3]"
      }
    }
  }
  puts "check: partitions full height above the strip, which ends at [top_um $strip] um, R0 or MY, channels at most 12 um, M1 to M6 blocked over them"
}

# Stop unless every bump's source point lies on an M9 strap of its net
proc check_bump_sources {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach point $::floorplan_bumps($net) {
      set x [expr { round([lindex $point 0] * $dbu) }]
      set y [expr { round([lindex $point 1] * $dbu) }]
      set found 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1 } {
          set found 1
          break
        }
      }
      if { !$found } {
        utl::error FLW 876 "the $net bump at $point has no M9 strap of $net under it"
      }
    }
    puts "check: [llength $::floorplan_bumps($net)] $net bumps each on an M9 strap of $net"
  }
}

# Stop on anything that check_setup reports. Before the chains are stitched, the scan
# inputs of scan flops drive nothing and are the only endpoints left out.
proc check_constrained_top { report unstitched } {
  set block [ord::get_db_block]
  check_setup -verbose > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set waiting [dict create]
  if { $unstitched } {
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" } {
        dict set waiting "[string map {\\ {}} [$inst getName]]/SI" 1
      }
    }
  }
  set heading ""
  set left {}
  set excused 0
  foreach line $lines {
    if { [string match "Warning:*" $line] } {
      set heading $line
    } elseif { [regexp {^\s+(\S+)$} $line -> item] } {
      if { [string match "*unconstrained endpoints*" $heading] && [dict exists $waiting $item] } {
        incr excused
        continue
      }
      lappend left "$heading $item"
    } elseif { [string trim $line] ne "" } {
      utl::error FLW 877 "check_setup: cannot read '$line' in $report"
    }
  }
  if { [llength $left] > 0 } {
    utl::error FLW 878 "check_setup: [llength $left] findings, first: [lindex $left 0] (all in $report)"
  }
  puts "check: check_setup is clean but for $excused scan inputs still to be stitched"
}

# Stop on a supply pin of any instance that global_connect left off VDD or VSS
proc check_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        utl::error FLW 879 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr count
    }
  }
  puts "check: $count supply pins on VDD or VSS"
}
