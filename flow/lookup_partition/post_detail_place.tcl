# Placement checks and timing

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_sdc_matches $::env(PARTITION_SDC)
check_constrained $::env(REPORTS_DIR)/3_check_setup.rpt
check_macro_placement
check_supplies placement
check_approved_cells "placement repair"

# Report setup at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report the worst setup slack at each macro's address pins
set stream [open $report a]
puts $stream "\nworst setup slack at macro address pins (ps)"
foreach cell [get_cells -hier *u_macro] {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [regexp {addr_in} [get_full_name $pin]] } {
      set slack [get_property $pin slack_max]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst eq "" } {
    utl::error FLW 820 "[get_full_name $cell] has no address pins"
  }
  puts $stream [format "%-45s %8.1f" [get_full_name $cell] $worst]
}
close $stream
puts "place: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack, timing in $report"
