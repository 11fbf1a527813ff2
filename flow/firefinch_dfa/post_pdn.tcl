# Bump pins and floorplan checks

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(TOP_FLOW)/checks.tcl
source $::env(FLOORPLAN_TCL)

# Make the bumps the only supply pins, one on the M9 strap at each. pdngen leaves pins
# where the straps meet the die's edge, which would feed the grid all round.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr { round([lindex $::floorplan_m9 0] * $dbu / 2) }]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr { $net eq "VDD" ? "POWER" : "GROUND" }]
  foreach point $::floorplan_bumps($net) {
    set x [expr { round([lindex $point 0] * $dbu) }]
    set y [expr { round([lindex $point 1] * $dbu) }]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
    $pin setPlacementStatus FIRM
  }
  puts "bumps: [llength $::floorplan_bumps($net)] $net pins on M9"
}

check_sdc_matches $::env(TOP_SDC)
check_constrained_top $::env(REPORTS_DIR)/2_check_setup.rpt 1
check_macro_placement
check_top_floorplan
check_pin_order $::env(TOP_PIN_ORDER)
check_bump_sources
check_supplies floorplan
check_supply_pins
