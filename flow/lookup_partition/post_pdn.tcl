# Floorplan checks

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_sdc_matches $::env(PARTITION_SDC)
check_constrained $::env(REPORTS_DIR)/2_check_setup.rpt
check_macro_placement
check_supplies floorplan

# Keep signal routing out of the die margin on the west, east and north sides
# The router ran wires up the west margin around a bank, which moved the
# abstract's obstruction edge and would leave the top's wires beside it unchecked.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set margins [list \
  [list [$die xMin] [$core yMin] [$core xMin] [$die yMax]] \
  [list [$core xMax] [$core yMin] [$die xMax] [$die yMax]] \
  [list [$core xMin] [$core yMax] [$core xMax] [$die yMax]]]
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach margin $margins {
    odb::dbObstruction_create $block $layer {*}$margin
  }
}
puts "pdn: routing kept out of the west, east and north margins on M1 to M6"
