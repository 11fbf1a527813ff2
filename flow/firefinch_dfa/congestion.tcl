# South strip congestion at global route

read_db $::env(CONGESTION_DB)
source $::env(FLOORPLAN_TCL)
set out $::env(CONGESTION_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route as the flow will, on M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Cut the strip beside every partition edge and in both channels
set core [$block getCoreArea]
set bottom [$core yMin]
set top [expr { round($::floorplan_strip * $dbu) }]
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lookup_partition" } {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
set cuts [list [expr { ([lindex $edges 1] + [lindex $edges 2]) / 2 }] [expr { [lindex $edges 3] + 1000 }] \
  [expr { [lindex $edges 4] - 1000 }] [expr { ([lindex $edges 5] + [lindex $edges 6]) / 2 }]]

# Count the nets whose route guides cross each cut on each horizontal layer
set layers {M2 M4 M6}
foreach cut $cuts {
  foreach layer $layers {
    set crossing($cut,$layer) 0
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if { $layer ni $layers } {
      continue
    }
    set box [$guide getBox]
    if { [$box yMax] <= $bottom || [$box yMin] >= $top } {
      continue
    }
    foreach cut $cuts {
      if { [$box xMin] < $cut && [$box xMax] > $cut && "$cut,$layer" ni $seen } {
        lappend seen "$cut,$layer"
        incr crossing($cut,$layer)
      }
    }
  }
}

# Report wires against tracks at each cut
set height [expr { double($top - $bottom) / $dbu }]
set report [open $out/strip_congestion.rpt w]
puts $report "South strip, [format %.2f $height] um tall: nets whose global route crosses each cut, against the tracks"
puts $report [format "%10s %6s %6s %6s %8s %8s" "cut (um)" M2 M4 M6 "M4+M6" "tracks"]
set tracks 0
foreach layer {M4 M6} {
  set tracks [expr { $tracks + int($height / ([[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu))) }]
}
foreach cut $cuts {
  set pair [expr { $crossing($cut,M4) + $crossing($cut,M6) }]
  set line [format "%10.1f %6d %6d %6d %8d %8d %5.1f%%" [expr { double($cut) / $dbu }] $crossing($cut,M2) \
    $crossing($cut,M4) $crossing($cut,M6) $pair $tracks [expr { 100.0 * $pair / $tracks }]]
  puts $report $line
  puts "congestion: $line"
}
close $report

# Save the congestion map of the whole top
save_image -width 1400 -display_option {{Heat Maps/Routing Congestion} true} $out/congestion.png
puts "congestion: wrote $out/strip_congestion.rpt, $out/congestion.rpt and $out/congestion.png"
