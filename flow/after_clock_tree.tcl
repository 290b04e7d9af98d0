# port budgets follow the tree's mean latency, so the constraints are read
# again before any timing repair
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
estimate_parasitics -placement

# taps and then drivers are balanced by measured delay: each one whose
# latest sink arrives more than CLOCK_BALANCE_TOLERANCE before the latest
# of the clock takes delay cells ahead of its input
proc clock_sinks_below { iterm } {
  set sinks {}
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [[$iterm getMTerm] getName] == "CLK" && ![string match *dlclkp* [$master getName]] } {
    return [list $iterm]
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend sinks {*}[clock_sinks_below $load]
      }
    }
  }
  return $sinks
}

proc latest_arrival { iterms } {
  set latest -1e9
  foreach iterm $iterms {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return $latest
}

proc delay_cell_for { gap } {
  foreach {cell delay} $::env(CLOCK_DELAY_CELLS) {
    if { $delay <= $gap } {
      return $cell
    }
  }
  return ""
}

# each round delays every early input by the largest cell that fits its gap
proc balance_inputs { inputs rounds } {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set latest -1e9
    set arrivals {}
    foreach input $inputs {
      set arrival [latest_arrival [clock_sinks_below $input]]
      lappend arrivals $arrival
      set latest [expr { max($latest, $arrival) }]
    }
    set inserted 0
    foreach input $inputs arrival $arrivals {
      set gap [expr { $latest - $arrival }]
      if { $gap <= $::env(CLOCK_BALANCE_TOLERANCE) } {
        continue
      }
      set cell [delay_cell_for $gap]
      if { $cell == "" } {
        continue
      }
      lassign [$input getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list [$input getName]] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name clock_delay -net_name clock_delay]
      incr inserted
    }
    incr added $inserted
    estimate_parasitics -placement
    if { $inserted == 0 } {
      break
    }
  }
  return $added
}

set block [ord::get_db_block]
set tap_inputs {}
set driver_inputs {}
foreach inst [$block getInsts] {
  if { [string match clock_tap_* [$inst getName]] } {
    lappend tap_inputs [$inst findITerm A]
  } elseif { [string match clock_group_* [$inst getName]] } {
    lappend driver_inputs [$inst findITerm A]
  } elseif { [string match *dlclkp* [[$inst getMaster] getName]] } {
    lappend driver_inputs [$inst findITerm CLK]
  }
}
set branch_ends [concat [lmap input $tap_inputs { [$input getNet] getName }] \
  [lmap input $tap_inputs { [$input getInst] getName }]]
unset_dont_touch $branch_ends
set delayed_taps [balance_inputs $tap_inputs 4]
set_dont_touch $branch_ends
set delayed_drivers [balance_inputs $driver_inputs 3]
utl::info FLW 974 "delay cells: $delayed_taps ahead of [llength $tap_inputs] taps, $delayed_drivers ahead of [llength $driver_inputs] drivers"

# leaf drivers whose clock pins see more than CLOCK_LEAF_SLEW at ss take the
# next larger size of their kind: sign-off allows 0.15 ns at typical, about
# 0.55 of the figure at ss
proc next_size { master_name } {
  if { ![regexp {^(.*_)([0-9]+)$} $master_name -> family size] } {
    return ""
  }
  foreach larger {2 4 6 8 12 16} {
    if { $larger > $size && [[ord::get_db] findMaster $family$larger] != "NULL" } {
      return $family$larger
    }
  }
  return ""
}

set resized 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set worst 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max_rise]
      set worst [expr { max($worst, $slew) }]
    }
  }
  if { $driver == "NULL" || $worst <= $::env(CLOCK_LEAF_SLEW) } {
    continue
  }
  set larger [next_size [[$driver getMaster] getName]]
  if { $larger != "" && ![string match *dlclkp* $larger] } {
    replace_cell [$driver getName] $larger
    incr resized
  }
}
utl::info FLW 962 "$resized clock drivers sized up for the slew at their pins"
estimate_parasitics -placement

# the tree keeps its cells as built: repair sizes every cell it may touch
# for slack and area, and clock buffers would go with them
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
