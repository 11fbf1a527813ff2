# Margin keep-outs removed after routing

# The keep-outs only steer the router. The way 1 banks' rd_out[0] wires run
# within M4 spacing of the north one, which the router reports as markers
# although no metal is there, so the saved layout carries none of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMin] >= [$core yMax] } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if { $removed != 18 } {
  utl::error FLW 850 "found $removed margin keep-outs, not 18"
}
puts "route: $removed margin keep-outs removed"
