# Top cell and flop counts

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(TOP_NETLIST)
source $::env(PROJECT_ROOT)/scripts/scan_chains_top.tcl
set limit $::scan_chain_limit

# Read the slow views and the netlist
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design firefinch_dfa
puts "counts: read $netlist"

# Clocks as the ports give them
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ctrl_clk -period 2222 [get_ports ctrl_clk]

# Count own cells, leaving out macros and partitions
set cells 0
set area 0.0
set macros {}
set partitions {}
foreach inst [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  set master [get_property $inst ref_name]
  if { $master eq "lookup_partition" } {
    lappend partitions [get_full_name $inst]
  } elseif { [string match fakeram* $master] } {
    lappend macros [get_full_name $inst]
  } elseif { $lib_cell eq "" } {
    error "counts: [get_full_name $inst] is a $master, which no Liberty file holds"
  } else {
    incr cells
    set area [expr { $area + [get_property $lib_cell area] }]
  }
}
if { [llength $partitions] != 4 } {
  error "counts: [llength $partitions] lookup_partition instances, not 4"
}

# Sort flops by clock; asynchronous ones are the reset synchronisers' and get no scan twin
proc count_flops { clock } {
  set plain 0
  set async 0
  foreach reg [all_registers -clock $clock -edge_triggered -cells] {
    set master [get_property $reg ref_name]
    if { [string match DFFASRHQN* $master] } {
      incr async
    } elseif { [regexp {^DFFHQNx[123]_} $master] } {
      incr plain
    } elseif { [regexp {^(DFF|SDF)} $master] } {
      error "counts: [get_full_name $reg] is a $master, which has no scan twin"
    }
  }
  return [list $plain $async]
}
lassign [count_flops clk] clk_flops clk_async
lassign [count_flops ctrl_clk] ctrl_flops ctrl_async
set all_flops 0
foreach reg [all_registers -edge_triggered -cells] {
  if { [regexp {^(DFF|SDF)} [get_property $reg ref_name]] } {
    incr all_flops
  }
}
set sorted [expr { $clk_flops + $clk_async + $ctrl_flops + $ctrl_async }]
if { $sorted != $all_flops } {
  error "counts: $all_flops flops, of which only $sorted are on clk or ctrl_clk"
}
set clk_chains [expr { ($clk_flops + $limit - 1) / $limit }]
set ctrl_chains [expr { ($ctrl_flops + $limit - 1) / $limit }]

# Report
puts [format "counts: %d own cells, %.1f um2, %d SRAM macros, %d partitions" $cells $area [llength $macros] [llength $partitions]]
puts "counts: clk flops $clk_flops scan, $clk_async synchroniser"
puts "counts: ctrl_clk flops $ctrl_flops scan, $ctrl_async synchroniser"
puts "counts: chains of at most $limit: $clk_chains on clk and $ctrl_chains on ctrl_clk"
set declared_clk [package_value TOP_CLK_SCAN_CHAINS]
set declared_ctrl [package_value TOP_CTRL_SCAN_CHAINS]
puts "counts: the package declares $declared_clk on clk and $declared_ctrl on ctrl_clk"
if { $clk_chains > $declared_clk || $ctrl_chains > $declared_ctrl } {
  error "counts: the package declares fewer chains than the flops need"
}
