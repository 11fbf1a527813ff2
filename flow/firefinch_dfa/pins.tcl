# Top pins

source $::env(FLOORPLAN_TCL)
foreach entry $::floorplan_pins {
  lassign $entry name layer x y
  set size [expr { $layer eq "M5" ? {0.024 0.2} : {0.2 0.024} }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
puts "pins: [llength $::floorplan_pins] placed in the recorded order"
