# Match stream port registers and scan chains

source $::env(FLOORPLAN_TCL)
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr { round($::floorplan_strip * $dbu) }]
set core [$block getCoreArea]

# Move the match stream's port registers into the strip below their pins
# The fourth build placed u_match_merge.read_held, which takes m_axis_tready, beside
# the match FIFO SRAM 230 um north of its pin. Every leaf of the tree there came late,
# and it missed port skew by 49 ps. A register of the merge unit on the stream that
# the placer leaves above the strip goes to the strip's middle, under the mean of the
# stream's pins. The core reset synchroniser, which m_axis_tvalid also reads, stays.
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set registers {}
foreach pin [get_fanout -from $stream_inputs -flat -endpoints_only] {
  lappend registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $stream_outputs -flat -startpoints_only] {
  if { ![get_property $pin is_port] } {
    lappend registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
set pin_x 0
set pin_count 0
foreach port [concat $stream_inputs $stream_outputs] {
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set pin_x [expr { $pin_x + ([$box xMin] + [$box xMax]) / 2 }]
  incr pin_count
}
set target_x [expr { $pin_x / $pin_count }]
set target_y [expr { ([$core yMin] + $strip) / 2 }]
set moved 0
foreach inst [lsort -unique $registers] {
  if { ![string match u_match_merge.* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y + [[$inst getMaster] getHeight] <= $strip } {
    continue
  }
  $inst setLocation $target_x $target_y
  puts [format "place: %s moved from (%.1f, %.1f) into the strip" [$inst getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  incr moved

  # Move the gates between the stream's input and this register with it
  # Left behind, they made the path from m_axis_tready run north to them and back,
  # 40.7 ps short after the trial build's clock-tree repair.
  set input_cone [get_cells -of_objects [get_fanout -from $stream_inputs -flat]]
  foreach cell [get_cells -of_objects [get_fanin -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] -flat]] {
    set gate [sta::sta_to_db_inst $cell]
    if { $gate eq $inst || [lsearch -exact $input_cone $cell] < 0 || [cfix_is_register [[$gate getMaster] getName]] } {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    if { $gate_y + [[$gate getMaster] getHeight] > $strip } {
      $gate setLocation $target_x $target_y
      puts "place: [$gate getName] moved with it"
      incr moved
    }
  }
}
puts "place: [llength [lsort -unique $registers]] match stream port registers, $moved cells moved into the strip"

# Put each port buffer beside its pin
# The placer pulls a port buffer toward its logic. In the sixth build output493 stood
# 29 um from m_axis_tvalid, and the top's timing view, whose tables leave out most of
# what the load costs behind such a wire, read that output's clock to output 17 ps
# early at SS. A buffer more than 5 um from its pin goes to the core edge next to it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { ![regexp {^BUF} [[$buffer getMaster] getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lassign [$buffer getLocation] x y
  if { abs($x - $pin_x) + abs($y - $pin_y) <= 5 * $dbu } {
    continue
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set new_x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set new_y [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
  $buffer setLocation $new_x $new_y
  incr port_buffers
}
puts "place: $port_buffers port buffers moved beside their pins"

# Scan chains
source $::env(PROJECT_ROOT)/scripts/scan_chains_top.tcl
scan_stitch_top_chains $::env(REPORTS_DIR)/3_scan_chains.rpt
estimate_parasitics -placement
