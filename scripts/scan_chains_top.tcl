# Top-level scan chains

set ::scan_chain_limit 1200

# Read an integer localparam of the package
proc package_value { name } {
  set path $::env(TOP_PACKAGE)
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { ![regexp "localparam int $name = (\[0-9\]+);" $text -> value] } {
    error "scan: $path declares no integer $name"
  }
  return $value
}

# Swap every plain flop for its scan twin, with SE on scan_en. The reset
# synchronisers' asynchronous flops have no twin and stay out of the chains.
proc scan_swap_top_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  if { $enable eq "NULL" } {
    utl::error FLW 850 "no scan_en net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match DFFASRHQN* $master] } {
      if { ![regexp {^u_(core|control)_reset\.stage[12]_n} $name] } {
        utl::error FLW 851 "asynchronous flop $name is not in a reset synchroniser"
      }
      incr kept
      continue
    }
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt] } {
      if { [regexp {^(DFF|SDF)} $master] } {
        utl::error FLW 852 "flop $name is a $master, which has no scan twin"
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
      utl::error FLW 853 "no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }

    # Move D, CLK and QN to a new instance of the twin
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if { $net ne "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  if { $swapped == 0 } {
    utl::error FLW 854 "no flop to swap"
  }
  puts "scan: $swapped flops swapped to SDFH, SE on scan_en; $kept synchroniser flops kept"
}

# Order flops in a serpentine over bands 10 um tall
proc scan_serpentine { insts } {
  set block [ord::get_db_block]
  set band [expr { 10 * [$block getDbUnitsPerMicron] }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    lappend keyed [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set result {}
  foreach entry $ordered {
    lappend result [lindex $entry 0]
  }
  return $result
}

# Stitch one clock's scan flops into the chains from scan_in[first] on. A chain that
# would end on a reset synchroniser's flop starts with it instead.
proc scan_stitch_clock { clock first chains stream } {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  set needed [expr { ($count + $::scan_chain_limit - 1) / $::scan_chain_limit }]
  if { $count == 0 || $needed > $chains } {
    utl::error FLW 855 "$count $clock flops need $needed chains of at most $::scan_chain_limit, the package gives $chains"
  }
  set ordered [scan_serpentine $flops]
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set size [expr { ($count - $start) / ($chains - $chain) }]
    set members [lrange $ordered $start [expr { $start + $size - 1 }]]
    incr start $size
    if { [regexp {_reset\.} [[lindex $members end] getName]] } {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set port [expr { $first + $chain }]
    set previous [scan_drive_input [$block findBTerm "scan_in\[$port\]"]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }
    scan_drive_output [$block findBTerm "scan_out\[$port\]"] $previous
    puts $stream "chain $port clock $clock flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    puts "scan: chain $port on $clock, [llength $members] flops"
  }
  return $count
}

# Stitch the top's own chains: clk flops first, then ctrl_clk flops, never mixed
proc scan_stitch_top_chains { report } {
  source $::env(PROJECT_ROOT)/scripts/scan_insert.tcl
  set clk_chains [package_value TOP_CLK_SCAN_CHAINS]
  set ctrl_chains [package_value TOP_CTRL_SCAN_CHAINS]
  set stream [open $report w]
  set clk_flops [scan_stitch_clock clk 0 $clk_chains $stream]
  set ctrl_flops [scan_stitch_clock ctrl_clk $clk_chains $ctrl_chains $stream]
  close $stream

  # Every scan flop must be on exactly one of the two clocks
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr total
      if { [[$inst findITerm SI] getNet] eq "NULL" } {
        utl::error FLW 856 "scan flop [$inst getName] is on no chain"
      }
    }
  }
  if { $total != $clk_flops + $ctrl_flops } {
    utl::error FLW 857 "$total scan flops, $clk_flops on clk and $ctrl_flops on ctrl_clk"
  }
  puts "scan: $clk_flops clk flops in $clk_chains chains, $ctrl_flops ctrl_clk flops in $ctrl_chains"
}
