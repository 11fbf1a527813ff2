# Margin keep-outs for routing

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
puts "keepouts: routing kept out of the west, east and north margins on M1 to M6"
