# Hold buffer count

# Count the repair's hold buffers (named hold*) and the flow's hold pads (*_pad_*),
# and those of them on scan shift paths: walked back from each scan flop's SI pin
# through buffers and delay cells to the flop or port that feeds it.
read_db $::env(HOLD_COUNT_DB)
set block [ord::get_db_block]

proc is_hold_buffer { name } {
  return [expr { [string match hold* $name] || [regexp {_pad_[0-9]+$} $name] }]
}

# Count every hold buffer and every placed standard cell
set total 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [is_hold_buffer [$inst getName]] } {
    incr total
  }
}

# Walk back from every SI pin
set on_shift [dict create]
set links 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr links
  set net [[$inst findITerm SI] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 100 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      break
    }
    if { [is_hold_buffer [$source getName]] } {
      dict set on_shift [$source getName] 1
    }
    set net [[$source findITerm A] getNet]
  }
}
if { $links == 0 } {
  puts "hold buffers: FAIL no scan flop in $::env(HOLD_COUNT_DB)"
  exit 1
}
puts "hold buffers: $::env(HOLD_COUNT_DB)"
puts "hold buffers: $total in all, [dict size $on_shift] on scan shift paths ($links scan inputs), $cells standard cells without fill and tap"
