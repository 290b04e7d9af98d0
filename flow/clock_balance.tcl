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

# the largest cell of a list {cell delay ...} whose delay fits the gap
proc delay_cell_for { cells gap } {
  foreach {cell delay} $cells {
    if { $delay <= $gap } {
      return $cell
    }
  }
  return ""
}

# the inputs that may take delay: every drawn stage and, below them, every
# gate, driver and SRAM clock pin
proc is_drawn_stage { inst } {
  return [string match clock_*stage_* [$inst getName]]
}

proc clock_tree_inputs { } {
  set inputs [clock_driver_inputs]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_drawn_stage $inst] } {
      lappend inputs [$inst findITerm A]
    }
  }
  return $inputs
}

# the candidate inputs directly below a candidate, through any cell that is
# not one (delay cells and the builder's buffers)
proc candidates_below { iterm candidate } {
  upvar 1 $candidate is_candidate
  set found {}
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return {}
  }
  if { [[$iterm getMTerm] getName] == "CLK" && ![string match *dlclkp* [[$inst getMaster] getName]] } {
    return {}
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [info exists is_candidate([$load getName])] } {
        lappend found $load
      } else {
        lappend found {*}[candidates_below $load is_candidate]
      }
    }
  }
  return $found
}

# the latest sink arrival below an input, remembered for the round; the
# tracking port registers are left out, since they are brought to the mean
# arrival on their own
proc latest_below { iterm } {
  set name [$iterm getName]
  if { [info exists ::latest_memo($name)] } {
    return $::latest_memo($name)
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [[$iterm getMTerm] getName] == "CLK" && ![string match *dlclkp* [$master getName]] } {
    set latest -1e9
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if { [string is double -strict $arrival] && ![string match $::env(CLOCK_PORT_REGISTERS) [$inst getName]] } {
      set latest $arrival
    }
  } else {
    set latest -1e9
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          set latest [expr { max($latest, [latest_below $load]) }]
        }
      }
    }
  }
  set ::latest_memo($name) $latest
  return $latest
}

# delay goes at the highest input whose every sink is early by more than
# CLOCK_BALANCE_TOLERANCE: ahead of a drawn stage one of CLOCK_STAGE_DELAY_CELLS,
# which drive a stage input within the slew limit, and ahead of a gate,
# driver or SRAM pin one of CLOCK_DELAY_CELLS; below an input that is not
# that early, or where no cell fits its gap less margin, the inputs below
# it are tried
proc balance_visit { iterm latest margin stage_margin } {
  upvar 1 is_candidate is_candidate
  if { [latest_below $iterm] < -1e8 } {
    return 0
  }
  set gap [expr { $latest - [latest_below $iterm] }]
  set inst [$iterm getInst]
  set cell ""
  if { $gap <= $::env(CLOCK_BALANCE_TOLERANCE) } {
  } elseif { [is_drawn_stage $inst] } {
    set cell [delay_cell_for $::env(CLOCK_STAGE_DELAY_CELLS) [expr { $gap - $stage_margin }]]
  } else {
    set cell [delay_cell_for $::env(CLOCK_DELAY_CELLS) [expr { $gap - $margin }]]
  }
  if { $cell == "" } {
    set added 0
    foreach child [candidates_below $iterm is_candidate] {
      incr added [balance_visit $child $latest $margin $stage_margin]
    }
    return $added
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins [list [$iterm getName]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name clock_delay_buffer -net_name clock_delay
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  return 1
}

# each round starts from the inputs with no candidate above them; wires are
# estimated again between rounds unless they were extracted. A cell ahead of
# a drawn stage leaves stage_margin of the gap, less than the margin of a cell
# ahead of a gate or driver, since one cell there spares many below it
proc balance_tree { rounds estimate margin stage_margin } {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    array unset ::latest_memo
    array unset is_candidate
    set inputs [clock_tree_inputs]
    foreach iterm $inputs {
      set is_candidate([$iterm getName]) 1
    }
    set below {}
    foreach iterm $inputs {
      foreach child [candidates_below $iterm is_candidate] {
        dict set below [$child getName] 1
      }
    }
    set roots [lmap iterm $inputs { if { [dict exists $below [$iterm getName]] } continue; set iterm }]
    set latest -1e9
    foreach iterm $roots {
      set latest [expr { max($latest, [latest_below $iterm]) }]
    }
    set inserted 0
    foreach iterm $roots {
      incr inserted [balance_visit $iterm $latest $margin $stage_margin]
    }
    utl::info FLW 966 [format "balance round %d: latest sink %.3f ns, %d delay cells" $round $latest $inserted]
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


# The tracking port registers' budgets count from the mean arrival of the sample clock, so
# each gate or driver above them whose port registers lie more than band from the mean is
# brought nearer it. Delay cells come in steps of about 0.25 ns, too coarse for the 0.1 ns
# that the port registers keep, so a group driver also tries the other sizes of
# CLOCK_PORT_DRIVER_SIZES, each within CLOCK_LEAF_SLEW at its pins, with and without each
# delay cell of cells {cell delay ...}; every choice is timed in place and the nearest kept.
proc clock_mean_arrival { } {
  set total 0
  set count 0
  foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet {*u_sram/clk0 *u_sram/clk1}]] {
    if { [string match *dlclkp* [get_property [get_property $pin instance] ref_name]] } {
      continue
    }
    if { [lmap c [get_property $pin clocks] { get_name $c }] != "smp_clk" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $count > 0 ? $total / $count : 0 }]
}

proc port_arrivals { input pattern } {
  set arrivals {}
  foreach output [[$input getInst] getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && [string match $pattern [[$load getInst] getName]] } {
        set arrival [get_property [sta::find_pin [$load getName]] arrival_max_rise]
        if { [string is double -strict $arrival] } {
          lappend arrivals $arrival
        }
      }
    }
  }
  return $arrivals
}

proc port_error { arrivals mean } {
  return [expr { max($mean - [tcl::mathfunc::min {*}$arrivals], [tcl::mathfunc::max {*}$arrivals] - $mean) }]
}

# a delay cell that did not bring the port registers nearer the mean is taken out again
proc undo_delay_cell { cell_name input } {
  set block [ord::get_db_block]
  set cell [$block findInst $cell_name]
  set feed [[$cell findITerm A] getNet]
  set inner [$input getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $inner
}

proc worst_pin_slew { inst } {
  set worst 0
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        set worst [expr { max($worst, [get_property [sta::find_pin [$load getName]] slew_max_rise]) }]
      }
    }
  }
  return $worst
}

# the port registers' last drawn stages and the drivers below them
proc port_stages { pattern } {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_last_stage_* [$inst getName]] && [llength [port_register_arrivals $inst $pattern]] > 0 } {
      lappend stages $inst
    }
  }
  return $stages
}

proc port_register_arrivals { inst pattern } {
  set arrivals {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set next [$load getInst]
      if { [string match $pattern [$next getName]] } {
        set arrival [get_property [sta::find_pin [$load getName]] arrival_max_rise]
        if { [string is double -strict $arrival] } {
          lappend arrivals $arrival
        }
      } elseif { [regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)_} [[$next getMaster] getName]] } {
        lappend arrivals {*}[port_register_arrivals $next $pattern]
      }
    }
  }
  return $arrivals
}

# the gate and driver inputs below a stage, through the delay cells of an earlier pass
proc port_driver_inputs { stage pattern } {
  set inputs {}
  foreach load [[[$stage findITerm Y] getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [string match clock_port_delay* [$inst getName]] } {
      set load [lindex [lmap next [[[$inst findITerm X] getNet] getITerms] { if { ![$next isInputSignal] } continue; set next }] 0]
    }
    if { [llength [port_arrivals $load $pattern]] > 0 } {
      lappend inputs $load
    }
  }
  return $inputs
}

# a driver goes back to the size it had when the pass began, without its port delay cell
proc reset_port_driver { input master } {
  set inst [$input getInst]
  set feeder [[$input getNet] getFirstOutput]
  if { $feeder != "NULL" && [string match clock_port_delay* [[$feeder getInst] getName]] } {
    undo_delay_cell [[$feeder getInst] getName] $input
  }
  if { [[$inst getMaster] getName] != $master } {
    replace_cell [$inst getName] [get_lib_cells */$master]
  }
}

# each size of the driver of CLOCK_PORT_DRIVER_SIZES within CLOCK_LEAF_SLEW at
# its pins, with and without each delay cell, is timed in place, and the
# nearest to the mean is kept
proc choose_port_driver { input master pattern mean cells } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$input getInst]
  set name [$inst getName]
  set sizes [list $master]
  if { [lsearch -exact $::env(CLOCK_PORT_DRIVER_SIZES) $master] >= 0 } {
    set sizes $::env(CLOCK_PORT_DRIVER_SIZES)
  }
  set best [list 1e9 $master ""]
  foreach size $sizes {
    replace_cell $name [get_lib_cells */$size]
    if { [worst_pin_slew $inst] <= $::env(CLOCK_LEAF_SLEW) || $size == $master } {
      set error [port_error [port_arrivals $input $pattern] $mean]
      if { $error < [lindex $best 0] } {
        set best [list $error $size ""]
      }
    }
  }
  lassign [$input getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list [$input getName]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name clock_port_delay -net_name clock_port_delay]
  foreach {cell delay} $cells {
    replace_cell $buffer [get_lib_cells */$cell]
    foreach size $sizes {
      replace_cell $name [get_lib_cells */$size]
      if { [worst_pin_slew $inst] <= $::env(CLOCK_LEAF_SLEW) || $size == $master } {
        set error [port_error [port_arrivals $input $pattern] $mean]
        if { $error < [lindex $best 0] } {
          set best [list $error $size $cell]
        }
      }
    }
  }
  lassign $best error size cell
  replace_cell $name [get_lib_cells */$size]
  if { $cell == "" } {
    undo_delay_cell [get_full_name $buffer] $input
  } else {
    replace_cell $buffer [get_lib_cells */$cell]
  }
  return $best
}

# The last stages above the port registers try each of CLOCK_PORT_STAGE_SIZES,
# whose delays differ by less than a delay cell's, each with the best choice
# for every driver below, and keep the size that leaves the largest error of
# its port registers smallest
proc balance_ports { pattern band cells } {
  set mean [clock_mean_arrival]
  set changed 0
  foreach stage [port_stages $pattern] {
    if { [port_error [port_register_arrivals $stage $pattern] $mean] <= $band } {
      continue
    }
    set held [list [$stage isDoNotTouch] [[[$stage findITerm Y] getNet] isDoNotTouch]]
    $stage setDoNotTouch 0
    [[$stage findITerm Y] getNet] setDoNotTouch 0
    set inputs [port_driver_inputs $stage $pattern]
    set masters {}
    foreach input $inputs {
      lappend masters [[[$input getInst] getMaster] getName]
      [$input getInst] setDoNotTouch 0
      if { [[$input getNet] getFirstOutput] != "NULL" } {
        [[[$input getNet] getFirstOutput] getInst] setDoNotTouch 0
      }
    }
    set stage_master [[$stage getMaster] getName]
    set best [list 1e9 $stage_master]
    foreach size $::env(CLOCK_PORT_STAGE_SIZES) {
      foreach input $inputs master $masters {
        reset_port_driver $input $master
      }
      $stage swapMaster [[ord::get_db] findMaster $size]
      set worst 0
      foreach input $inputs master $masters {
        set worst [expr { max($worst, [lindex [choose_port_driver $input $master $pattern $mean $cells] 0]) }]
      }
      if { $worst < [lindex $best 0] } {
        set best [list $worst $size]
      }
    }
    foreach input $inputs master $masters {
      reset_port_driver $input $master
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    foreach input $inputs master $masters {
      lassign [choose_port_driver $input $master $pattern $mean $cells] error size cell
      if { $size != $master || $cell != "" } {
        incr changed
      }
      utl::info FLW 969 [format "%s: %s%s below %s %s, port registers within %.3f ns of the mean arrival" \
        [[$input getInst] getName] $size [expr { $cell == "" ? "" : " behind $cell" }] [$stage getName] \
        [lindex $best 1] $error]
      [$input getInst] setDoNotTouch 1
    }
    $stage setDoNotTouch [lindex $held 0]
    [[$stage findITerm Y] getNet] setDoNotTouch [lindex $held 1]
  }
  return $changed
}
