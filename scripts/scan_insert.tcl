# Scan insertion

# Swap every plain flop for its scan twin, with SE on scan_en
# SI takes the flop's own QN until the chains are stitched, which keeps SI
# constrained and gives QN about the load that the chain will give it.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  if { $enable eq "NULL" } {
    utl::error FLW 830 "no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt] } {
      if { [regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master] } {
        utl::error FLW 831 "flop [$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    # No SLVT flop is on the approved list; the stock floorplan repair's threshold swap
    # can still leave one (the fourth top build had DFFHQNx1_ASAP7_75t_SL), so its
    # twin takes LVT
    if { $vt eq "SL" } {
      puts "scan: [$inst getName] is a $master, given an LVT twin"
      set vt L
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin eq "NULL" } {
      utl::error FLW 832 "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    # Move D, CLK and QN to a new instance of the twin
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if { $net ne "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    set output [$scan findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "${name}_scan_out"]
    }
    [$scan findITerm SI] connect [$output getNet]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  if { $swapped == 0 } {
    utl::error FLW 833 "no flop to swap"
  }
  puts "scan: $swapped flops swapped to SDFH, SE on scan_en"
}

# Follow a port's net through port buffers to the net that the chain uses
proc scan_inner_net { net direction } {
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![string match BUF* [$master getName]] } {
        continue
      }
      set io [$iterm getIoType]
      if { $direction eq "in" && $io eq "INPUT" && [llength [$net getITerms]] == 1 } {
        set next [[$inst findITerm Y] getNet]
      } elseif { $direction eq "out" && $io eq "OUTPUT" } {
        set next [[$inst findITerm A] getNet]
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      return $net
    }
    set net $next
  }
}

# Net that a chain takes from a scan input, behind a buffer of the port's own
# The inputs carry no logic before stitching, so the flow's port buffering passed them
# by, and a port that switches needs a buffer.
proc scan_drive_input { bterm } {
  set net [scan_inner_net [$bterm getNet] in]
  if { [llength [$net getBTerms]] == 0 } {
    return $net
  }
  set block [ord::get_db_block]
  regsub -all {[][]} [$bterm getName] _ stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}buffer"]
  set inner [odb::dbNet_create $block "${stem}net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# Cut a scan output from its tie cell and drive it from the chain's last flop
proc scan_drive_output { bterm tail } {
  set net [scan_inner_net [$bterm getNet] out]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
      if { ![string match TIE* [[$driver getMaster] getName]] } {
        utl::error FLW 834 "[$bterm getName] is driven by [$driver getName], not by a tie cell"
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm_on_net [$net getBTerms] {
    lappend sinks $bterm_on_net
  }
  # Drive the port over a buffer of its own, since the last flop also feeds logic
  set block [ord::get_db_block]
  set name [$bterm getName]
  regsub -all {[][]} $name _ stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}buffer"]
  set port_net [odb::dbNet_create $block "${stem}net"]
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $port_net
  set location [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$location xMin] [expr { [[$block getCoreArea] yMin] }]
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    $sink disconnect
    $sink connect $port_net
  }
  if { [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Stitch scan flops by location into one chain a scan_in port
proc scan_stitch_chains { limit report } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  set chains 0
  while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
    incr chains
  }
  if { $chains == 0 } {
    utl::error FLW 835 "no scan_in ports"
  }
  set needed [expr { ($count + $limit - 1) / $limit }]
  if { $needed > $chains } {
    utl::error FLW 836 "$count flops need $needed chains of at most $limit, the ports give $chains"
  }
  if { $needed != $chains } {
    utl::warn FLW 837 "$count flops need $needed chains of at most $limit, the ports give $chains"
  }

  # Order flops in a serpentine over bands 10 um tall
  set dbu [$block getDbUnitsPerMicron]
  set band [expr { 10 * $dbu }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]

  # Split into equal chains and wire each through SI
  set stream [open $report w]
  set first 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set size [expr { ($count - $first) / ($chains - $chain) }]
    set members [lrange $ordered $first [expr { $first + $size - 1 }]]
    incr first $size
    set head [scan_drive_input [$block findBTerm "scan_in\[$chain\]"]]
    set previous $head
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set last [lindex $members end 0]
    if { [regexp {sync} [$last getName]] } {
      utl::error FLW 838 "chain $chain would end on synchroniser [$last getName]"
    }
    scan_drive_output [$block findBTerm "scan_out\[$chain\]"] $previous
    puts $stream "chain $chain flops [llength $members] first [[lindex $members 0 0] getName] last [$last getName]"
    puts "scan: chain $chain of [llength $members] flops"
  }
  close $stream
  puts "scan: $count flops in $chains chains"
}
