# Top pins

source $::env(FLOORPLAN_TCL)
foreach entry $::floorplan_pins {
  lassign $entry name layer x y
  set size [expr { $layer eq "M5" ? {0.024 0.2} : {0.2 0.024} }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
puts "pins: [llength $::floorplan_pins] placed in the recorded order"

# Repair at the floorplan without threshold swaps
# The stock floorplan repair's vt_swap ignores set_dont_use: in the fourth build and
# again in the first trial of this one it made u_packet_buffer.u_allocated.read_pointer[0]
# a DFFHQNx1_ASAP7_75t_SL, which the cell list does not approve. This stage's repair
# runs right after this script, in the same session.
set ::env(SKIP_VT_SWAP) 1
