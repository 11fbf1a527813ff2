# Scan chain clock check

# Trace each of the top's own chains from its scan_in port through buffers and
# scan flops, and fail if one chain holds flops of both clk and ctrl_clk. The
# tester may skew the two clock ports, so a chain that crosses between them can
# lose a bit in shift although timing with aligned clocks passes.

set database $::env(SCAN_CHECK_DB)
set sdc $::env(SCAN_CHECK_SDC)

# the top's own chains, from the package
set package [open $::env(SCAN_CHECK_PACKAGE)]
set text [read $package]
close $package
if { ![regexp {TOP_CLK_SCAN_CHAINS = (\d+);} $text -> clk_chains]
     || ![regexp {TOP_CTRL_SCAN_CHAINS = (\d+);} $text -> ctrl_chains] } {
  puts "scan clocks: FAIL no chain counts in $::env(SCAN_CHECK_PACKAGE)"
  exit 1
}
set chains [expr { $clk_chains + $ctrl_chains }]

foreach lib $::env(SCAN_CHECK_LIBS) {
  read_liberty $lib
}
read_db $database
read_sdc $sdc
puts "scan clocks: read $database"

# collect the registers of each clock
set clock_of [dict create]
foreach clock {clk ctrl_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}

# find the scan inputs that a net reaches through buffers and inverters
proc next_scan_inputs { net } {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while { [llength $frontier] > 0 } {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found $inst
      } elseif { [string match "BUF*" $master] || [string match "INV*" $master] || [string match "HB*" $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set failures 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    puts "scan clocks: FAIL no port scan_in\[$chain\]"
    incr failures
    continue
  }

  # walk the chain from flop to flop and note each flop's clock
  set net [$bterm getNet]
  set clocks {}
  set flops 0
  while { $flops < 100000 } {
    set next [next_scan_inputs $net]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      puts "scan clocks: FAIL chain $chain forks after $flops flops"
      incr failures
      break
    }
    set inst [lindex $next 0]
    set name [string map {\\ {}} [$inst getName]]
    if { ![dict exists $clock_of $name] } {
      puts "scan clocks: FAIL chain $chain flop $name has no clock"
      incr failures
    } elseif { [lsearch $clocks [dict get $clock_of $name]] < 0 } {
      lappend clocks [dict get $clock_of $name]
    }
    incr flops
    set net [[$inst findITerm QN] getNet]
  }

  puts "scan clocks: chain $chain, $flops flops on [join $clocks { and }]"
  if { $flops == 0 } {
    puts "scan clocks: FAIL chain $chain holds no flop"
    incr failures
  }
  if { [llength $clocks] > 1 } {
    puts "scan clocks: FAIL chain $chain mixes [join $clocks { and }]"
    incr failures
  }
}

if { $failures > 0 } {
  puts "scan clocks: FAIL, $failures faults"
  exit 1
}
puts "scan clocks: PASS, $chains chains each on one clock"
