# Scan chain order from the clock tree

# Chains are stitched by location before the tree exists, so neighbours in a chain
# can hang on branches that part high in the tree, and every such shift path then
# needs hold buffers. Once the tree is built, each clock's flops are put in the order
# of a walk down the tree, so that consecutive flops share a leaf or a low branch.
# Each chain keeps its ports, its length and its clock.

proc scan_reorder_is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB*x* $name] }]
}

proc scan_reorder_is_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_reorder_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Walk back from a scan input through buffers to the flop or port that feeds it
proc scan_reorder_source { net buffers_name } {
  upvar $buffers_name buffers
  for { set depth 0 } { $depth < 50 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver [scan_reorder_driver $net]
    if { $driver eq "" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [scan_reorder_is_flop $inst] } {
      return [list flop $inst]
    }
    if { ![scan_reorder_is_buffer $inst] } {
      return [list cell $inst]
    }
    dict set buffers [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# The chains of scan_in[first] to scan_in[first + count - 1], each as a list of flops
proc scan_reorder_trace { first count } {
  set block [ord::get_db_block]
  set next [dict create]
  set heads [dict create]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if { ![scan_reorder_is_flop $inst] } {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 860 "scan flop [$inst getName] has no scan input"
    }
    lassign [scan_reorder_source $net buffers] kind source
    if { $kind eq "flop" } {
      dict set next [$source getName] $inst
    } elseif { $kind eq "port" } {
      dict set heads [$source getName] $inst
    }
  }
  set chains {}
  for { set port $first } { $port < $first + $count } { incr port } {
    set name "scan_in\[$port\]"
    if { ![dict exists $heads $name] } {
      utl::error FLW 861 "no scan flop is fed from $name"
    }
    set inst [dict get $heads $name]
    set members [list $inst]
    while { [dict exists $next [$inst getName]] } {
      set inst [dict get $next [$inst getName]]
      lappend members $inst
      if { [llength $members] > 100000 } {
        utl::error FLW 862 "chain $port does not end"
      }
    }
    lappend chains $members
  }
  return [list $chains $buffers]
}

# The input pin that a chain's last flop drives toward scan_out[port]
proc scan_reorder_tail_sink { port tail } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set sink ""
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set driver [scan_reorder_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { $inst eq $tail } {
      return $sink
    }
    if { ![scan_reorder_is_buffer $inst] } {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  utl::error FLW 863 "scan_out\[$port\] is not driven over buffers from [$tail getName]"
}

# Clock nets and scan flops that a clock net feeds
proc scan_reorder_children { net } {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [scan_reorder_is_flop $inst] && $pin eq "CLK" } {
      lappend sinks $inst
    } elseif { [string match BUF* $master] && $pin eq "A" } {
      lappend children [[$inst findITerm Y] getNet]
    } elseif { [string match ICG* $master] && $pin eq "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
      if { $output ne "NULL" } {
        lappend children $output
      }
    }
  }
  return [list $children $sinks]
}

# Walk the tree from a clock net, nearest item first, and append the wanted flops
proc scan_reorder_walk { net wanted_name order_name position_name } {
  upvar $wanted_name wanted $order_name order $position_name position
  lassign [scan_reorder_children $net] children sinks
  set items {}
  foreach sink $sinks {
    if { [dict exists $wanted [$sink getName]] } {
      lappend items [list sink $sink {*}[$sink getLocation]]
    }
  }
  foreach child $children {
    if { $child eq "NULL" } {
      continue
    }
    set centre [scan_reorder_centre $child $wanted]
    if { $centre ne "" } {
      lappend items [list net $child {*}$centre]
    }
  }
  while { [llength $items] > 0 } {
    lassign $position x y
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    if { $kind eq "sink" } {
      lappend order $object
      set position [list $item_x $item_y]
    } else {
      scan_reorder_walk $object wanted order position
    }
  }
}

# Mean location of the wanted flops below a clock net, cached by net
proc scan_reorder_centre { net wanted } {
  global scan_reorder_centres
  set key [$net getName]
  if { [dict exists $scan_reorder_centres $key] } {
    return [dict get $scan_reorder_centres $key]
  }
  set total_x 0
  set total_y 0
  set count 0
  set frontier [list $net]
  set seen [dict create]
  while { [llength $frontier] > 0 } {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    lassign [scan_reorder_children $current] children sinks
    foreach sink $sinks {
      if { [dict exists $wanted [$sink getName]] } {
        lassign [$sink getLocation] x y
        set total_x [expr { $total_x + $x }]
        set total_y [expr { $total_y + $y }]
        incr count
      }
    }
    foreach child $children {
      if { $child ne "NULL" } {
        lappend frontier $child
      }
    }
  }
  set centre ""
  if { $count > 0 } {
    set centre [list [expr { $total_x / $count }] [expr { $total_y / $count }]]
  }
  dict set scan_reorder_centres $key $centre
  return $centre
}

# Count chain links whose two flops share a leaf net, and their length in um
proc scan_reorder_shared_leaves { chains } {
  set shared 0
  set links 0
  set length 0
  foreach members $chains {
    set previous ""
    foreach inst $members {
      set leaf [[$inst findITerm CLK] getNet]
      lassign [$inst getLocation] x y
      if { $previous ne "" } {
        incr links
        if { $leaf eq $previous } {
          incr shared
        }
        set length [expr { $length + abs($x - $previous_x) + abs($y - $previous_y) }]
      }
      set previous $leaf
      set previous_x $x
      set previous_y $y
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $shared $links [expr { round($length / double($units)) }]]
}

# Reorder chains scan_in[first] onward, all on one clock, in the order of its tree.
# A chain that would end on a flop whose name matches end_pattern starts with it.
proc scan_reorder_chains { clock_port first count end_pattern report label } {
  global scan_reorder_centres
  set scan_reorder_centres [dict create]
  set block [ord::get_db_block]
  lassign [scan_reorder_trace $first $count] chains buffers
  lassign [scan_reorder_shared_leaves $chains] shared_before links length_before

  # Note each chain's head net and tail sink
  set wanted [dict create]
  set heads {}
  set tails {}
  set sizes {}
  set port $first
  foreach members $chains {
    lappend heads [[[lindex $members 0] findITerm SI] getNet]
    lappend tails [scan_reorder_tail_sink $port [lindex $members end]]
    lappend sizes [llength $members]
    foreach inst $members {
      dict set wanted [$inst getName] $inst
    }
    incr port
  }

  # Walk the tree
  set root [[$block findBTerm $clock_port] getNet]
  set order {}
  set position [[lindex $chains 0 0] getLocation]
  scan_reorder_walk $root wanted order position
  if { [llength $order] != [dict size $wanted] } {
    utl::error FLW 864 "the $clock_port tree reaches [llength $order] of the [dict size $wanted] flops of chains $first to [expr { $first + $count - 1 }]"
  }

  # Cut the old links
  foreach members $chains {
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
  }
  foreach sink $tails {
    $sink disconnect
  }

  # Stitch the new chains with the old lengths
  set start 0
  set new_chains {}
  foreach head $heads sink $tails size $sizes {
    set members [lrange $order $start [expr { $start + $size - 1 }]]
    incr start $size
    if { [regexp $end_pattern [[lindex $members end] getName]] } {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set previous $head
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }
    $sink connect $previous
    lappend new_chains $members
  }

  # Remove buffers that only served old links
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    dict for {name inst} $buffers {
      if { [$block findInst $name] eq "NULL" } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      if { $input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0 } {
        odb::dbNet_destroy $input
      }
      dict unset buffers $name
      incr removed
      set changed 1
    }
  }

  # Report
  lassign [scan_reorder_shared_leaves $new_chains] shared_after links_after length_after
  set stream [open $report a]
  set port $first
  foreach members $new_chains {
    puts $stream "chain $port clock $label flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr port
  }
  close $stream
  puts "scan: chains $first to [expr { $first + $count - 1 }] on $label reordered by the tree: $shared_before of $links links on one leaf before ($length_before um of links), $shared_after of $links_after after ($length_after um); $removed link buffers removed"
  return [list $shared_before $shared_after $links]
}
