# Top power grid

source $::env(FLOORPLAN_TCL)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the mesh up to the bumps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $::floorplan_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}

# VDD straps on M9 under the VDD bumps, VSS straps under the VSS bumps
lassign $::floorplan_m9 width spacing pitch offset
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -starts_with POWER -extend_to_boundary

# Vias; above M6 the stock cut arrays break the via spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins are joined from the M7 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lookup_partition \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins are joined from the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
