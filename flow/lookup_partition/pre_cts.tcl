# Clock tree setup

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of
# the registers. post_cts.tcl hangs them on the register tree instead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if { [llength $::sram_clock_pins] == 0 } {
  utl::error FLW 840 "no macro clock pin on net [$clock_net getName]"
}
puts "cts: [llength $::sram_clock_pins] macro clock pins taken off [$clock_net getName]"
