# Cross a clk chain into a ctrl_clk chain
# deliberate test bug: the first ctrl_clk flop of chain 9 takes its scan input from the
# last clk flop of chain 8, so scripts/check_scan_clocks.tcl must fail on the copy.

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

# last flop of chain 8, back from scan_out[8] through buffers
set net [[$block findBTerm "scan_out\[8\]"] getNet]
while { 1 } {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if { [[$driver getMTerm] getName] == "QN" } {
    break
  }
  set net [[$inst findITerm A] getNet]
}
set last_clk_flop $inst

# first flop of chain 9, forward from scan_in[9] through buffers
set net [[$block findBTerm "scan_in\[9\]"] getNet]
set first_ctrl_flop "NULL"
while { $first_ctrl_flop == "NULL" } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SI" } {
      set first_ctrl_flop [$iterm getInst]
      break
    }
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# rewire its scan input
set scan_input [$first_ctrl_flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$last_clk_flop findITerm QN] getNet]
puts "fault: [$first_ctrl_flop getName] now shifts from [$last_clk_flop getName]"
write_db $::env(FAULT_DB_OUT)
