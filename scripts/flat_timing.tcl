# Flat timing of the top with its partitions

proc say { message } {
  puts "flat: $message"
  flush stdout
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "no file $path"
  }
  return $path
}

proc run_flat {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set tags [dict create slow SS fast FF]
  if { ![dict exists $tags $corner] } {
    error "no corner $corner; slow or fast"
  }

  # Read the corner's cells and every SRAM's typical view
  set libraries {}
  foreach vt {L R SL} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_[dict get $tags $corner]_nldm_2*.lib*]
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    lappend libraries [need_file $platform/lib/NLDM/$macro.lib]
  }
  foreach library [lsort $libraries] {
    read_liberty $library
  }
  say "$mode $corner: [llength $libraries] Liberty files"

  # Link both levels; the partition's netlist gives the module body
  set top_netlist [need_file $::env(FLAT_TOP)/6_final.v]
  set partition_netlist [need_file $::env(FLAT_PARTITION)/6_final.v]
  read_verilog $partition_netlist
  read_verilog $top_netlist
  if { ![link_design firefinch_dfa] } {
    error "firefinch_dfa does not link"
  }
  set partitions [get_cells u_partition_*]
  if { [llength $partitions] != 4 } {
    error "[llength $partitions] partition instances, not 4"
  }
  say "linked $top_netlist and $partition_netlist, [llength [get_cells -hierarchical *]] cells"

  # Clock gates opened by the test enable
  # sta 3.1.0 disables the rising CLK to GCLK arc of the ASAP7 clock gate once its SE pin
  # is held at 1 (GCLK is the state function CLK & IQ of the gate's latch), and every
  # register behind the gate then goes untimed: a netlist of one gate and two registers
  # shows it, and on the top it left the match stage's registers out of the shift mode.
  # Every gate passes the clock while SE is 1, so in the shift mode, which holds test_mode
  # at 1, the SE pins that test_mode holds are disconnected here, before the parasitics
  # and constraints are read, and read unknown. The gates' enable checks, which apply
  # only while SE is 0, are then timed in that mode too: a pessimism.
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if { $mode eq "shift" } {
    set_case_analysis 1 [get_ports test_mode]
    set held {}
    foreach gate $gates {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
      if { [sta::pin_sim_logic_value $pin] eq "1" } {
        lappend held $pin
      }
    }
    unset_case_analysis [get_ports test_mode]
    if { [llength $held] == 0 } {
      error "no clock gate's SE pin follows test_mode"
    }
    foreach pin $held {
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
    say "disconnected the SE pins of [llength $held] of [llength $gates] clock gates from test_mode"
  }

  # Parasitics of the top, and of each partition under its instance
  read_spef [need_file $::env(FLAT_TOP)/6_final.spef]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need_file $::env(FLAT_PARTITION)/6_final.spef]
  }
  say "read the top's SPEF and the partition's under [llength $partitions] instances"

  # Constraints with the built tree
  # The partition's SRAMs have a typical view only and take twice the cell derate, as in
  # the partition's own constraints.
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FLAT_SDC)]
  set_propagated_clock [all_clocks]
  set partition_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
  set_timing_derate -cell_delay -early 0.90 $partition_srams
  set_timing_derate -cell_delay -late 1.10 $partition_srams

  # No clock gate may be held at 1 on its SE or ENA pin, since sta then times nothing
  # behind it (above)
  set constant {}
  foreach gate $gates {
    foreach name {SE ENA} {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
      if { [sta::pin_sim_logic_value $pin] eq "1" } {
        lappend constant [get_full_name $pin]
      }
    }
  }
  if { [llength $constant] > 0 } {
    error "[llength $constant] clock gate pins held at 1, behind which sta times nothing, first [lrange $constant 0 4]"
  }
  say "no pin of the [llength $gates] clock gates held at 1"

  # Every net with a load must carry parasitics; the tree's dummy loads drive nothing
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
    error "cannot read the parasitic annotation report: [lindex [split $annotation "\n"] 0]"
  }
  set unannotated {}
  set partial {}
  set section ""
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { [regexp {^Found \d+ (partially )?unannotated drivers} $name -> partly] } {
      set section [expr { $partly ne "" ? "partial" : "unannotated" }]
      continue
    }
    if { $name eq "" } {
      continue
    }
    if { $section eq "partial" } {
      lappend partial $name
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      error "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend unannotated $name
    }
  }
  if { [llength $partial] > 0 } {
    error "[llength $partial] drivers with parasitics on only some of their loads, first [lrange $partial 0 4]"
  }
  if { [llength $unannotated] > 0 } {
    error "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
  }
  say "every loaded net carries parasitics, [expr { $listed }] unloaded drivers aside"

  # Report setup and hold
  set report [open $::env(FLAT_REPORT) w]
  set failed 0
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set line [format "%-6s %-5s %-5s wns %9s tns %11s ps" $mode $corner $check \
      [sta::format_time $worst 1] [sta::format_time $total 1]]
    say $line
    puts $report $line
    if { $worst < 0.0 } {
      set failed 1
    }
  }

  # Report hold across the partitions' ports, to set against the top's timing on the partition views
  # Paths into the partitions start at the top's own registers. An input port's budget
  # counts from the register at the clock's mean arrival, which here may be a partition's
  # and on the views cannot be, so port paths would differ by that alone.
  set top_registers {}
  foreach pin [all_registers -clock_pins] {
    if { ![string match u_partition_* [get_full_name $pin]] } {
      lappend top_registers $pin
    }
  }
  foreach direction {input output} {
    set pins [get_pins -of_objects $partitions -filter "direction == $direction"]
    if { $direction eq "input" } {
      set paths [find_timing_paths -path_delay min -from $top_registers -through $pins -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    }
    if { [llength $paths] != 1 } {
      error "no hold path through the partitions' $direction pins"
    }
    set line [format "%-6s %-5s hold through partition %-6s pins %9s ps" $mode $corner $direction \
      [sta::format_time [[lindex $paths 0] slack] 1]]
    say $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)
  return $failed
}

if { [catch { run_flat } failed] } {
  say "error: $failed"
  exit 1
}
if { $failed } {
  say "FAIL: negative slack in $::env(FLAT_MODE) at $::env(FLAT_CORNER), paths in $::env(FLAT_REPORT)"
  exit 1
}
say "pass: $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
exit 0
