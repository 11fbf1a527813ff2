# Partition macros and pins

# Give a macro its halo, and keep cells out of it
proc partition_halo { inst halo } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { round($halo * $dbu) }]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set x0 [expr { max([$box xMin] - $margin, [$core xMin]) }]
  set y0 [expr { max([$box yMin] - $margin, [$core yMin]) }]
  set x1 [expr { min([$box xMax] + $margin, [$core xMax]) }]
  set y1 [expr { min([$box yMax] + $margin, [$core yMax]) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Move a placed macro down until its M4 pins sit on the M4 tracks
proc partition_snap_to_tracks { inst } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set phases {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if { [lsort -unique $layers] ne "M4" } {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend phases [expr { ($centre - $origin) % $step }]
  }
  set phases [lsort -unique -integer $phases]
  if { [llength $phases] != 1 } {
    utl::error FLW 802 "[$inst getName]: M4 pins at track phases {$phases}, not one"
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr { $y - $phases }]
  utl::info FLW 803 "[$inst getName] [$inst getOrient]: moved down [lindex $phases 0] to the M4 tracks (origin $origin, pitch $step)"
}

source $::env(FLOORPLAN_TCL)
floorplan_macros
floorplan_pins

# Fix the macros, so the macro placer leaves them alone
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    $inst setPlacementStatus FIRM
  }
}
