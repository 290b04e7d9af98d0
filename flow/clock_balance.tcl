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

# the latest sink arrival below an input, remembered for the round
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
    if { [string is double -strict $arrival] } {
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
# each gate or driver above them whose earliest port register lies more than band before the
# mean takes the delay cell of cells {cell delay ...} that brings its port registers nearest
# the mean, if one brings them nearer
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

proc balance_ports { pattern band cells } {
  set mean [clock_mean_arrival]
  set added 0
  foreach input [clock_driver_inputs] {
    set arrivals [port_arrivals $input $pattern]
    if { [llength $arrivals] == 0 } {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if { $mean - $earliest <= $band } {
      continue
    }
    set best ""
    set best_error [expr { max($mean - $earliest, $latest - $mean) }]
    foreach {cell delay} $cells {
      set error [expr { max(abs($earliest + $delay - $mean), abs($latest + $delay - $mean)) }]
      if { $error < $best_error } {
        set best $cell
        set best_error $error
      }
    }
    if { $best == "" } {
      utl::warn FLW 968 [format "%s: port registers %.3f ns before the mean arrival, and no cell fits" \
        [[$input getInst] getName] [expr { $mean - $earliest }]]
      continue
    }
    lassign [$input getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [$input getInst]
    set net [$input getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set before [port_error $arrivals $mean]
    set buffer [insert_buffer -buffer_cell $best -load_pins [list [$input getName]] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clock_port_delay -net_name clock_port_delay]
    set after [port_error [port_arrivals $input $pattern] $mean]
    # the figures are taken ahead of a light load: each other cell is timed in its place too
    set chosen $best
    foreach {cell delay} $cells {
      if { $cell == $chosen } {
        continue
      }
      replace_cell $buffer [get_lib_cells */$cell]
      set error [port_error [port_arrivals $input $pattern] $mean]
      if { $error < $after } {
        set after $error
        set best $cell
      }
    }
    replace_cell $buffer [get_lib_cells */$best]
    if { $after >= $before } {
      undo_delay_cell [get_full_name $buffer] $input
      utl::info FLW 967 [format "%s: %s ahead of it would leave its port registers %.3f ns from the mean arrival, against %.3f ns without" \
        [$inst getName] $best $after $before]
    } else {
      utl::info FLW 969 [format "%s: %s ahead of it brings its port registers from %.3f to %.3f ns of the mean arrival" \
        [$inst getName] $best $before $after]
      incr added
    }
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
  }
  return $added
}
