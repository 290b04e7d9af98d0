# sinks as {iterm x y}, halved across their longer side until no part
# holds more than limit or spans more than CLOCK_GROUP_SPAN
proc bisect { sinks limit span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $limit && max($width, $height) <= $span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

proc centroid { sinks } {
  set count [llength $sinks]
  set x [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double($count)) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double($count)) }]
  return [list $x $y]
}

proc located { iterms } {
  set sinks {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# an input of the clock tree whose latest sink arrives more than
# CLOCK_BALANCE_TOLERANCE before the latest of all takes delay cells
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
# less margin; wires are estimated again between rounds unless they were
# extracted
proc balance_inputs { inputs rounds estimate margin } {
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
      set cell [delay_cell_for [expr { $gap - $margin }]]
      if { $cell == "" } {
        continue
      }
      lassign [$input getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set inst [$input getInst]
      set net [$input getNet]
      set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list [$input getName]] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name clock_delay_buffer -net_name clock_delay]
      $inst setDoNotTouch [lindex $held 0]
      $net setDoNotTouch [lindex $held 1]
      incr inserted
    }
    incr added $inserted
    if { $estimate } {
      estimate_parasitics -placement
    }
    if { $inserted == 0 } {
      break
    }
  }
  return $added
}

# gates and drivers, each one level above its registers, and SRAM clock pins
proc clock_driver_inputs { } {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_driver_* [$inst getName]] } {
      lappend inputs [$inst findITerm A]
    } elseif { [string match *dlclkp* [[$inst getMaster] getName]] } {
      lappend inputs [$inst findITerm CLK]
    } elseif { [[$inst getMaster] isBlock] } {
      foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
          lappend inputs $iterm
        }
      }
    }
  }
  return $inputs
}

