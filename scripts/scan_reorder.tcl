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

# Loads on a net: input pins and ports
proc scan_reorder_load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

# The input pin that a chain's last flop drives toward scan_out[port], cut where the
# buffers toward the port serve that port alone
# Repair may buffer a tail flop's output for its functional loads and the scan port
# together: on the second top build on the derated views, chain 5's old tail
# (u_config_bridge.rdata_in[2][24]) fed the port's buffers and, through the first of
# them, its functional loads, and moving that buffer to the new tail changed the
# configuration bridge's logic (equivalence failed on response_data[24] and
# table_data[24]). The cut is made at the net nearest the port that has other loads.
proc scan_reorder_tail_sink { port tail } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set sink ""
  set cut ""
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set driver [scan_reorder_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { $inst eq $tail } {
      return [expr { $cut ne "" ? $cut : $sink }]
    }
    if { ![scan_reorder_is_buffer $inst] } {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
    if { $cut eq "" && [scan_reorder_load_count $net] > 1 } {
      set cut $sink
    }
  }
  utl::error FLW 863 "scan_out\[$port\] is not driven over buffers from [$tail getName]"
}

# Every functional load of the given flops, through buffers, as load -> flop: input
# pins other than scan flops' SI, and ports other than scan_out
proc scan_reorder_functional_loads { flops } {
  set loads [dict create]
  foreach flop $flops {
    set output [$flop findITerm QN]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set frontier [list [$output getNet]]
    set seen [dict create]
    while { [llength $frontier] > 0 } {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if { ![string match {scan_out*} [$bterm getName]] } {
          dict set loads "port [$bterm getName]" [$flop getName]
        }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { [scan_reorder_is_buffer $inst] && $pin eq "A" } {
          set next [[$inst findITerm Y] getNet]
          if { $next ne "NULL" } {
            lappend frontier $next
          }
        } elseif { !([scan_reorder_is_flop $inst] && $pin eq "SI") } {
          dict set loads "[$inst getName] $pin" [$flop getName]
        }
      }
    }
  }
  return $loads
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

# Manhattan distance, in database units, from a flop to a location
proc scan_reorder_distance { inst location } {
  lassign [$inst getLocation] x y
  return [expr { abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
}

# Where the net that feeds a chain's head comes from: its port or its driver
proc scan_reorder_net_source_location { net } {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  set driver [scan_reorder_driver $net]
  if { $driver eq "" } {
    utl::error FLW 865 "scan head net [$net getName] has no driver"
  }
  return [[$driver getInst] getLocation]
}

# Chain index for each stretch of the walk, in walk order: a matching of chains to the
# stretches cut at the mean chain length that minimises the largest distance from a
# chain's ends to its head's source and its tail's sink (either direction)
proc scan_reorder_assign { order sizes heads tails } {
  set count [llength $sizes]
  set ends {}
  set start 0
  foreach size $sizes {
    lappend ends [list [lindex $order $start] [lindex $order [expr { $start + $size - 1 }]]]
    incr start $size
  }
  set costs {}
  set values {}
  foreach head $heads sink $tails {
    set head_at [scan_reorder_net_source_location $head]
    set tail_at [[$sink getInst] getLocation]
    set row {}
    foreach pair $ends {
      lassign $pair first last
      set forward [expr { max([scan_reorder_distance $first $head_at], [scan_reorder_distance $last $tail_at]) }]
      set backward [expr { max([scan_reorder_distance $last $head_at], [scan_reorder_distance $first $tail_at]) }]
      set cost [expr { min($forward, $backward) }]
      lappend row $cost
      lappend values $cost
    }
    lappend costs $row
  }
  # The smallest limit that still admits a perfect matching; every edge admits one
  set values [lsort -integer -unique $values]
  set low 0
  set high [expr { [llength $values] - 1 }]
  while { $low < $high } {
    set middle [expr { ($low + $high) / 2 }]
    if { [scan_reorder_match $costs [lindex $values $middle]] ne "" } {
      set high $middle
    } else {
      set low [expr { $middle + 1 }]
    }
  }
  set best [scan_reorder_match $costs [lindex $values $low]]
  if { $best eq "" } {
    utl::error FLW 866 "no matching of scan chains to stretches"
  }
  # best: stretch index for each chain; return the chain for each stretch
  set chain_of [lrepeat $count -1]
  set chain 0
  foreach stretch $best {
    lset chain_of $stretch $chain
    incr chain
  }
  return $chain_of
}

# A perfect matching of chains to stretches over edges of cost at most limit (Kuhn's
# augmenting paths), as the stretch of each chain, or "" if there is none
proc scan_reorder_match { costs limit } {
  set count [llength $costs]
  set owner [lrepeat $count -1]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set seen [lrepeat $count 0]
    if { ![scan_reorder_augment $chain $costs $limit owner seen] } {
      return ""
    }
  }
  set stretch_of [lrepeat $count -1]
  for { set stretch 0 } { $stretch < $count } { incr stretch } {
    lset stretch_of [lindex $owner $stretch] $stretch
  }
  return $stretch_of
}

proc scan_reorder_augment { chain costs limit owner_name seen_name } {
  upvar $owner_name owner $seen_name seen
  set count [llength $costs]
  for { set stretch 0 } { $stretch < $count } { incr stretch } {
    if { [lindex $costs $chain $stretch] > $limit || [lindex $seen $stretch] } {
      continue
    }
    lset seen $stretch 1
    set holder [lindex $owner $stretch]
    if { $holder < 0 || [scan_reorder_augment $holder $costs $limit owner seen] } {
      lset owner $stretch $chain
      return 1
    }
  }
  return 0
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

  # The functional loads of every chain flop, which the reorder must leave as they are
  set chain_flops {}
  foreach members $chains {
    lappend chain_flops {*}$members
  }
  set functional_before [scan_reorder_functional_loads $chain_flops]

  # Cut the old links
  foreach members $chains {
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
  }
  foreach sink $tails {
    $sink disconnect
  }

  # Give each chain the stretch of the walk, and the direction along it, that puts its
  # ends nearest its ports' wires
  # Sliced in port order, the walk's last stretch ended chain 8 at the configuration
  # bridge, about 500 um from the buffers that lead to scan_out[8]: its functional path
  # to the port read -44.6 ps at SS at global route on a build of commit 5ddb464.
  # Chains keep their lengths, and the stretches are assigned so that the farthest end
  # over all chains is as near as can be (a bottleneck matching).
  set chain_order [scan_reorder_assign $order $sizes $heads $tails]
  set assigned [dict create]
  set start 0
  foreach index $chain_order {
    set size [lindex $sizes $index]
    dict set assigned $index [lrange $order $start [expr { $start + $size - 1 }]]
    incr start $size
  }
  set new_chains {}
  set distances {}
  set index 0
  foreach head $heads sink $tails size $sizes {
    set members [dict get $assigned $index]
    incr index
    set head_at [scan_reorder_net_source_location $head]
    set tail_at [[$sink getInst] getLocation]
    set forward [expr { max([scan_reorder_distance [lindex $members 0] $head_at], [scan_reorder_distance [lindex $members end] $tail_at]) }]
    set backward [expr { max([scan_reorder_distance [lindex $members end] $head_at], [scan_reorder_distance [lindex $members 0] $tail_at]) }]
    if { $backward < $forward } {
      set members [lreverse $members]
    }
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
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lappend distances [list [expr { round([scan_reorder_distance [lindex $members 0] $head_at] / double($units)) }] \
      [expr { round([scan_reorder_distance [lindex $members end] $tail_at] / double($units)) }]]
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

  # No functional load may have changed its flop or been lost
  set functional_after [scan_reorder_functional_loads $chain_flops]
  set changed {}
  dict for {load flop} $functional_before {
    if { ![dict exists $functional_after $load] || [dict get $functional_after $load] ne $flop } {
      lappend changed "$load ($flop)"
    }
  }
  dict for {load flop} $functional_after {
    if { ![dict exists $functional_before $load] } {
      lappend changed "$load (new, $flop)"
    }
  }
  if { [llength $changed] > 0 } {
    utl::error FLW 867 "the scan reorder changed [llength $changed] functional loads of chains $first to [expr { $first + $count - 1 }], first [lrange $changed 0 3]"
  }
  puts "scan: [dict size $functional_before] functional loads of the chain flops unchanged"

  # Report
  lassign [scan_reorder_shared_leaves $new_chains] shared_after links_after length_after
  set stream [open $report a]
  set port $first
  foreach members $new_chains distance $distances {
    puts $stream "chain $port clock $label flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName] head [lindex $distance 0] um tail [lindex $distance 1] um"
    incr port
  }
  close $stream
  puts "scan: chains $first to [expr { $first + $count - 1 }] on $label reordered by the tree: $shared_before of $links links on one leaf before ($length_before um of links), $shared_after of $links_after after ($length_after um); $removed link buffers removed"
  return [list $shared_before $shared_after $links]
}
