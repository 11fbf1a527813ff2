# Netlist for the scan shift simulation

read_db $::env(SCAN_DB)

# Drop cells without a function
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] || $type eq "COVER" } {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan netlist: dropped $dropped physical cells of [$block getName]"

write_verilog $::env(SCAN_NETLIST)
