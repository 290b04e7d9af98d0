# port budgets follow the tree's mean latency, so the constraints are read
# again before any timing repair
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
estimate_parasitics -placement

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

# the builder's leaves start at CLOCK_LEAF_START_CELL and, like the group
# drivers, take the next size only while their clock pins need it
set leaf_start [get_lib_cells */$::env(CLOCK_LEAF_START_CELL)]
set leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![string match *__clkbuf_* [[$inst getMaster] getName]] || [string match clock_* $name] } {
    continue
  }
  set output [$inst findITerm X]
  if { [$output getNet] == "NULL" } {
    continue
  }
  set registers 0
  foreach load [[$output getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if { [$load isInputSignal] && [[$load getMTerm] getName] == "CLK" && ![string match *dlclkp* [$master getName]] } {
      incr registers
    }
  }
  if { $registers > 0 && [[$inst getMaster] getName] != $::env(CLOCK_LEAF_START_CELL) } {
    replace_cell $name $leaf_start
    incr leaves
  }
}
utl::info FLW 963 "$leaves builder leaves set to $::env(CLOCK_LEAF_START_CELL)"
estimate_parasitics -placement

# a gate copy with a builder level below it that the builder left without a
# buffer, and whose clock pins exceed CLOCK_LEAF_SLEW, takes one leaf
set gate_leaves 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver NULL
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max_rise]) }]
    }
  }
  if { $driver == "NULL" || ![string match *dlclkp* [[$driver getMaster] getName]] || \
       [odb::dbBoolProperty_find $driver clock_direct] != "NULL" || $worst <= $::env(CLOCK_LEAF_SLEW) } {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_LEAF_START_CELL) \
    -buffer_name clkbuf_leaf_gate -net_name clknet_leaf_gate
  incr gate_leaves
}
utl::info FLW 964 "$gate_leaves gate copies with no builder level took a leaf"
estimate_parasitics -placement

set resized 0
for {set round 0} {$round < 3} {incr round} {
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
  if { $driver == "NULL" || $worst <= $::env(CLOCK_LEAF_SLEW) || [string match clock_*stage_* [$driver getName]] } {
    continue
  }
  set larger [next_size [[$driver getMaster] getName]]
  if { $larger != "" && ![string match *dlclkp* $larger] } {
    replace_cell [$driver getName] $larger
    incr resized
  }
}
estimate_parasitics -placement
}
utl::info FLW 962 "$resized clock drivers sized up for the slew at their pins"
estimate_parasitics -placement

# the tree is balanced by measured delay: an early branch takes a delay cell
# at its highest input whose sinks are all early
source [file join [file dirname [info script]] clock_balance.tcl]
set delayed_drivers [balance_tree 4 1 0.05 0.0]
utl::info FLW 974 "delay cells: $delayed_drivers ahead of drawn stages, gates, drivers and SRAM clock pins"
set port_delays [balance_ports $::env(CLOCK_PORT_REGISTERS) $::env(CLOCK_PORT_BAND) $::env(CLOCK_PORT_DELAY_CELLS)]
estimate_parasitics -placement
utl::info FLW 975 "$port_delays delay cells ahead of the tracking port registers' gates and drivers"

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

# Hold repair made some tracking output buffers delay cells, which the north revision then
# could not size up to drive the north edge. They are held, so that a hold buffer goes ahead
# of them instead.
source [file join [file dirname [info script]] port_buffers.tcl]
set kept [kept_port_buffers]
set_dont_touch $kept
repair_timing_helper
unset_dont_touch $kept
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
