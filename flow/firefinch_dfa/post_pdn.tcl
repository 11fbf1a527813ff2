# Bump pins and floorplan checks

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(TOP_FLOW)/checks.tcl
source $::env(FLOORPLAN_TCL)

# Make the bumps the only supply pins, one on the M9 strap at each. pdngen leaves pins
# where the straps meet the die's edge, which would feed the grid all round.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr { round([lindex $::floorplan_m9 0] * $dbu / 2) }]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr { $net eq "VDD" ? "POWER" : "GROUND" }]
  foreach point $::floorplan_bumps($net) {
    set x [expr { round([lindex $point 0] * $dbu) }]
    set y [expr { round([lindex $point 1] * $dbu) }]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
    $pin setPlacementStatus FIRM
  }
  puts "bumps: [llength $::floorplan_bumps($net)] $net pins on M9"
}

# Cut the rows just below each partition whose rails no strap reaches
# The M5 straps stop short of the partition's pin band, so the top row under a partition
# has a rail fed only from the channels beside it, about 100 um away. On the first routed
# top the clock buffers in such a row saw 491 mV of drop (70%). The row is cut under the
# partition with its taps and end cells, so that no cell or filler lands there.
set m5 [[ord::get_db_tech] findLayer M5]
set bands {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lookup_partition" } {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr { [$box yMin] - round($::floorplan_halo * $dbu) }]
  set reach 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] ne $m5 } {
          continue
        }
        if { [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMax] <= $bottom } {
          set reach [expr { max($reach, [$wire yMax]) }]
        }
      }
    }
  }
  if { $reach == 0 } {
    utl::error FLW 890 "no M5 strap ends below [$inst getName]"
  }
  set x0 [expr { [$box xMin] - round($::floorplan_halo * $dbu) }]
  set x1 [expr { [$box xMax] + round($::floorplan_halo * $dbu) }]
  lappend bands [list $x0 $reach $x1 $bottom]
  puts [format "pdn: rows cut from %.3f to %.3f um below [$inst getName], above its straps' end" \
    [expr { double($reach) / $dbu }] [expr { double($bottom) / $dbu }]]
}
proc pdn_in_band { bands x0 y0 x1 y1 } {
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} &&
       ![string match PHY_EDGE_ROW_* [$inst getName]] && ![string match TAP_TAPCELL_ROW_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [pdn_in_band $bands [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ![pdn_in_band $bands [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    continue
  }
  # Keep the parts of the row outside every band, on whole sites
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set y [$box yMin]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if { $y >= $by1 || [$box yMax] <= $by0 } {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span a b
      if { $bx0 > $a } {
        lappend next [list $a [expr { min($b, $bx0) }]]
      }
      if { $bx1 < $b } {
        lappend next [list [expr { max($a, $bx1) }] $b]
      }
    }
    set free $next
  }
  set origin [$box xMin]
  odb::dbRow_destroy $row
  foreach span $free {
    lassign $span a b
    set first [expr { $origin + (($a - $origin + $width - 1) / $width) * $width }]
    # A piece in a channel between partitions (about 7 um) has no tap of its own, and
    # the second routed top failed sign-off's tap check on 16 cells placed there; keep
    # only pieces wide enough to hold taps (the flow's taps stand 25 um apart)
    set count [expr { ($b - $first) / $width }]
    if { $count * $width < 50 * $dbu } {
      continue
    }
    odb::dbRow_create $block "${name}_part$pieces" $site $first $y $orient $direction $count $width
    incr pieces
  }
}
puts "pdn: $removed taps and end cells removed, [llength $bands] bands, $pieces row pieces kept"

check_sdc_matches $::env(TOP_SDC)
check_constrained_top $::env(REPORTS_DIR)/2_check_setup.rpt 1
check_macro_placement
check_top_floorplan
check_pin_order $::env(TOP_PIN_ORDER)
check_bump_sources
check_supplies floorplan
check_supply_pins
