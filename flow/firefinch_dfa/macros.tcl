# Top macros

source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::floorplan_halo * $dbu) }]
set row_halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]

# Place each macro, found by master and instance name, and keep cells out of its halo.
# Row cutting takes the instance's own halo, which is therefore as wide as the row halo.
# The halo's blockage stops at the core: past the die it reached the GDS as a layer
# that the kit does not map.
set core [$block getCoreArea]
foreach entry $::floorplan_macros {
  lassign $entry role index master name x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
    utl::error FLW 840 "no $master named $name for $role $index"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $row_halo $halo $row_halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { max([$box xMin] - $halo, [$core xMin]) }] \
    [expr { max([$box yMin] - $halo, [$core yMin]) }] [expr { min([$box xMax] + $halo, [$core xMax]) }] \
    [expr { min([$box yMax] + $halo, [$core yMax]) }]
  puts "macros: $role $index [$inst getName] at $x $y $orient"
}

# The channels between neighbouring partitions get no rows, since the row halo is half a
# channel wide (floorplan.mk)
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lookup_partition" } {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}

# The partitions own M1 to M6 over their area, so top routing crosses them on M7 only.
# M4 to M6 stay open at the south edge, where the partition's pins are reached.
# On M4 to M6 the blockage reaches 0.2 um past the west and east edges. Flush with the
# edge, it let the fourth build's router land an M7 via on M6 beside partition 2's
# west edge, within end-of-line spacing of the blockage, and the two markers stood
# from the sixth pass to the last.
set pin_band [expr { round(($::floorplan_pin_depth + 0.5) * $dbu) }]
set edge_margin [expr { round(0.2 * $dbu) }]
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    if { $layer in {M4 M5 M6} } {
      set x0 [expr { $x0 - $edge_margin }]
      set x1 [expr { $x1 + $edge_margin }]
      set y0 [expr { $y0 + $pin_band }]
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 [$box yMax]
  }
}
puts "macros: routing blockages on M1 to M6 over [llength $partitions] partitions"

# ORFS runs the macro placer after this script even when every macro is fixed, and it
# then stops with MPL-0065. Every macro is placed above, so skip it.
proc rtl_macro_placer { args } {
  puts "macros: every macro is fixed, the macro placer is skipped"
}
