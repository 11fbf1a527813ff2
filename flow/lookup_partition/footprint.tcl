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

source $::env(FLOORPLAN_TCL)
floorplan_macros
floorplan_pins

# Fix the macros, so the macro placer leaves them alone
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    $inst setPlacementStatus FIRM
  }
}
