# insertion delay and skew of each functional clock at ss, over every
# register and SRAM clock pin, on the routed database with extracted wires
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set max_latency $::env(CHECK_MAX_LATENCY)
set max_skew $::env(CHECK_MAX_SKEW)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# a placed tree is judged on estimated wires, a routed one on extracted wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    incr routed
  }
}
if { [info exists ::env(CHECK_PLACED)] } {
  source $::env(CHECK_PLACED)
  estimate_parasitics -placement
} else {
  if { $routed == 0 } {
    fail "$::env(CHECK_DB) has no routed wires"
  }
  extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
  set spef [file join [file dirname $::env(CHECK_DB)] clock_check.spef]
  write_spef $spef
  read_spef $spef
}

# the figures are the tree's own, so the derates come off; on-chip
# variation is judged by the timing checks
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# sinks: register clock pins and SRAM clock pins, clock gates aside
set sinks [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins {*u_sram/clk0 *u_sram/clk1}]] {
  if { [string match *dlclkp* [get_property [get_property $pin instance] ref_name]] } {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}

foreach clock {smp_clk reg_clk} {
  set latest -1e9
  set earliest 1e9
  set count 0
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      continue
    }
    set clocks [lmap c [get_property $pin clocks] { get_name $c }]
    if { $clocks != $clock } {
      continue
    }
    incr count
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin $name
    }
    set early [get_property $pin arrival_min_rise]
    if { $early < $earliest } {
      set earliest $early
      set earliest_pin $name
    }
  }
  if { $count == 0 } {
    fail "$clock reaches no sink"
    continue
  }
  set skew [expr { $latest - $earliest }]
  puts [format "%s: %d sinks, insertion delay %.3f to %.3f ns, skew %.3f ns" \
    $clock $count $earliest $latest $skew]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
  if { $latest > $max_latency } {
    fail [format "%s insertion delay %.3f ns is over %.3f ns" $clock $latest $max_latency]
  }
  if { $skew > $max_skew } {
    fail [format "%s skew %.3f ns is over %.3f ns" $clock $skew $max_skew]
  }
}

# the drawn levels of the sample clock: the sink's arrival at the branch,
# at the tap, at its gate or group driver, and its own
proc upstream { iterm } {
  set chain {}
  while { $iterm != "NULL" } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    lappend chain $input
    set iterm $input
  }
  return $chain
}

proc arrival_at { iterm } {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

set taps [dict create]
set tap_earliest [dict create]
dict for {name pin} $sinks {
  if { [lmap c [get_property $pin clocks] { get_name $c }] != "smp_clk" } {
    continue
  }
  set sink [[ord::get_db_block] findITerm $name]
  set branch ""
  set tap ""
  set driver ""
  foreach input [upstream $sink] {
    set inst_name [[$input getInst] getName]
    set master_name [[[$input getInst] getMaster] getName]
    if { $driver == "" && ([string match clock_group_* $inst_name] || [string match *dlclkp* $master_name]) } {
      set driver $input
    } elseif { [string match clock_tap_* $inst_name] } {
      set tap $input
    } elseif { [string match clock_branch_* $inst_name] } {
      set branch $input
    }
  }
  if { $branch == "" || $tap == "" || $driver == "" } {
    fail "$name is not below a drawn branch, tap and driver"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  regsub {^clock_tap_buffer_} [[$tap getInst] getName] {} region
  if { ![dict exists $taps $region] || $arrival > [lindex [dict get $taps $region] end] } {
    dict set taps $region [list $name [arrival_at $branch] [arrival_at $tap] [arrival_at $driver] $arrival]
  }
  if { ![dict exists $tap_earliest $region] || $early < [dict get $tap_earliest $region] } {
    dict set tap_earliest $region $early
  }
}
puts "smp_clk by tap, latest sink (ns): pin and trunk, branch, tap to driver, driver to register; earliest to latest"
foreach region [lsort [dict keys $taps]] {
  lassign [dict get $taps $region] latest_pin branch tap driver latest
  set earliest [dict get $tap_earliest $region]
  puts [format "  %-18s %6.3f %6.3f %6.3f %6.3f   %6.3f to %6.3f  %s" $region $branch \
    [expr { $tap - $branch }] [expr { $driver - $tap }] [expr { $latest - $driver }] $earliest $latest $latest_pin]
}

if { $failures > 0 } {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check: passed"
