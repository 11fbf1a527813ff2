# Hold at the partition ports on the partition views

# The top's own timing reads each partition through its Liberty view. This reports the
# worst hold into and out of the partitions that way, for one mode and corner, to set
# against flat timing's figures through the same pins.
proc say { message } {
  puts "ports: $message"
  flush stdout
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "no file $path"
  }
  return $path
}

proc run_ports {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner $::env(PORTS_CORNER)
  set mode $::env(PORTS_MODE)
  set tags [dict create slow SS fast FF]
  if { ![dict exists $tags $corner] } {
    error "no corner $corner; slow or fast"
  }

  # Read the corner's cells, the SRAMs' typical views and the partition's view
  set libraries {}
  foreach vt {L R SL} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_[dict get $tags $corner]_nldm_2*.lib*]
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
    lappend libraries [need_file $platform/lib/NLDM/$macro.lib]
  }
  lappend libraries [need_file $::env(PORTS_ABSTRACT)/lookup_partition_$corner.lib]
  foreach library $libraries {
    read_liberty $library
  }

  # Link the top alone, with its parasitics
  read_verilog [need_file $::env(PORTS_TOP)/6_final.v]
  if { ![link_design firefinch_dfa] } {
    error "firefinch_dfa does not link"
  }
  read_spef [need_file $::env(PORTS_TOP)/6_final.spef]
  set ::clock_tree_built 1
  read_sdc [need_file $::env(PORTS_SDC)]
  set_propagated_clock [all_clocks]
  set partitions [get_cells u_partition_*]
  if { [llength $partitions] != 4 } {
    error "[llength $partitions] partition instances, not 4"
  }

  # Report the worst hold into and out of the partitions, into them from the top's registers
  # Input port budgets count from the register at the clock's mean arrival, which flat
  # timing may find inside a partition, so port paths are left out on both sides.
  foreach direction {input output} {
    set pins [get_pins -of_objects $partitions -filter "direction == $direction"]
    if { $direction eq "input" } {
      set paths [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to $pins -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    }
    if { [llength $paths] != 1 } {
      error "no hold path at the partitions' $direction pins"
    }
    say [format "%-6s %-5s hold through partition %-6s pins %9s ps" $mode $corner $direction \
      [sta::format_time [[lindex $paths 0] slack] 1]]
  }
}

if { [catch { run_ports } message] } {
  say "error: $message"
  exit 1
}
exit 0
