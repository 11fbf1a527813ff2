# Reroute named nets of the routed partition in detail
#
# The detailed route of a58e471's successor left two M4 spacing markers between the
# wires into two SRAM data pins and the SRAMs' obstruction, unchanged over its last 58
# iterations. This stage tears up those nets' wires on 5_2_route.odb and lets the
# router route them again, with the margin keep-outs in place as in the first route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/lookup_partition/keepouts.tcl
set block [ord::get_db_block]
# Names are given without the escapes of the database's bus brackets
set wanted [dict create]
foreach name $::env(REROUTE_NETS) {
  dict set wanted $name ""
}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $wanted $name] } {
    dict set wanted $name $net
  }
}
dict for {name net} $wanted {
  if { $net eq "" } {
    error "reroute: no net $name"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: wires of $name torn up"
}
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_reroute_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(PROJECT_ROOT)/flow/lookup_partition/post_detail_route.tcl
if { ![design_is_routed] } {
  error "reroute: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "reroute: wrote 5_2_route.odb"
