# Clock tree setup

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net
# The tree builder would give them a macro tree of their own, clocked well ahead of the
# registers, and balancing that tree against the partitions' insertion delay put 1,700
# delay buffers on it. post_cts.tcl hangs the SRAMs on the register tree and feeds
# each partition where its own insertion delay is allowed for.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set entry [list [$inst getName] [[$iterm getMTerm] getName]]
  if { [$master getName] eq "lookup_partition" } {
    lappend ::partition_clock_pins $entry
  } else {
    lappend ::sram_clock_pins $entry
  }
  $iterm disconnect
}
if { [llength $::sram_clock_pins] != 7 || [llength $::partition_clock_pins] != 4 } {
  utl::error FLW 885 "[llength $::sram_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins on [$clock_net getName], not 7 and 4"
}
puts "cts: 7 SRAM and 4 partition clock pins taken off [$clock_net getName]"
