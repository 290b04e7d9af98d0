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

# the rising edge at the pin reaches a pin behind an odd count of inverters
# as a fall
proc arrival_at { iterm } {
  set inverted 0
  foreach input [upstream $iterm] {
    if { [string match *clkinv* [[[$input getInst] getMaster] getName]] } {
      incr inverted
    }
  }
  set edge [expr { $inverted % 2 ? "fall" : "rise" }]
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_$edge]
}

# per last drawn stage, its latest sink: the arrival at the stage's input,
# the stage and wire to the gate or driver, the gate or driver to the
# register, and the drawn inverters and delay cells on the way; a sink
# behind an odd count of inverters is clocked on the falling edge
set groups [dict create]
set odd 0
dict for {name pin} $sinks {
  if { [lmap c [get_property $pin clocks] { get_name $c }] != "smp_clk" } {
    continue
  }
  set sink [[ord::get_db_block] findITerm $name]
  set last ""
  set driver ""
  set inverters 0
  set delays 0
  foreach input [upstream $sink] {
    set inst_name [[$input getInst] getName]
    set master_name [[[$input getInst] getMaster] getName]
    if { $driver == "" && ([string match clock_driver_* $inst_name] || [string match *dlclkp* $master_name]) } {
      set driver $input
    } elseif { $last == "" && [string match clock_last_stage_* $inst_name] } {
      set last $input
    }
    if { [string match *clkinv* $master_name] } {
      incr inverters
    } elseif { [string match *clkdlybuf* $master_name] } {
      incr delays
    }
  }
  if { $inverters % 2 != 0 } {
    incr odd
  }
  if { ![string match *u_sram* $name] && $driver == "" || $last == "" } {
    fail "$name is not below a last drawn stage and a gate or driver"
    continue
  }
  if { $driver == "" } {
    set driver $sink
  }
  set arrival [get_property $pin arrival_max_rise]
  set region [[$last getInst] getName]
  if { ![dict exists $groups $region] || $arrival > [lindex [dict get $groups $region] end] } {
    dict set groups $region [list $name $inverters $delays [arrival_at $last] [arrival_at $driver] $arrival]
  }
}
if { $odd > 0 } {
  fail "$odd smp_clk sinks are behind an odd number of inverters"
}
puts "smp_clk by last drawn stage, latest sink (ns): inverters and delay cells above it, pin to the stage, stage to gate or driver, gate or driver to register"
set rows {}
dict for {region row} $groups {
  lappend rows [concat [list $region] $row]
}
foreach row [lsort -real -decreasing -index end $rows] {
  lassign $row region latest_pin inverters delays stage driver latest
  puts [format "  %-22s %2d %2d %6.3f %6.3f %6.3f   %6.3f  %s" $region $inverters $delays $stage \
    [expr { $driver - $stage }] [expr { $latest - $driver }] $latest $latest_pin]
}

# drawn stages against their limits: at most CHECK_STAGE_FANOUT drawn
# stages and CHECK_STAGE_LOAD of pins and wire on each, at most
# CHECK_LAST_STAGE_LOADS gates, drivers and SRAM pins on a last stage; gates
# and drivers that drive their registers directly are listed by load
set stage_fanout $::env(CHECK_STAGE_FANOUT)
set stage_load $::env(CHECK_STAGE_LOAD)
set last_loads $::env(CHECK_LAST_STAGE_LOADS)
set worst_load 0
set worst_fanout 0
set worst_last 0
set stages 0
set direct [dict create]
set direct_gate_load $::env(CHECK_DIRECT_GATE_LOAD)
set ring_gates $::env(CHECK_RING_GATES)
set ring_copies 0
set delay_cells [dict create]
set builder [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set inst_name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  if { $output == "" } {
    continue
  }
  set net [$output getNet]
  set load [get_property [get_nets [$net getName]] capacitance]
  if { [string match clock_*stage_* $inst_name] } {
    incr stages
    set fanout 0
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr count
        if { [string match clock_*stage_* [[$iterm getInst] getName]] } {
          incr fanout
        }
      }
    }
    if { $count == 0 } {
      fail "$inst_name drives nothing"
    }
    if { [string match clock_last_stage_* $inst_name] } {
      set worst_last [expr { max($worst_last, $count) }]
      if { $count > $last_loads } {
        fail "$inst_name drives $count loads, over $last_loads"
      }
    }
    set worst_fanout [expr { max($worst_fanout, $fanout) }]
    set worst_load [expr { max($worst_load, $load) }]
    if { $fanout > $stage_fanout } {
      fail "$inst_name drives $fanout drawn stages, over $stage_fanout"
    }
    if { $load > $stage_load } {
      fail [format "%s drives %.3f pF, over %.3f pF" $inst_name $load $stage_load]
    }
  } elseif { [odb::dbBoolProperty_find $inst clock_direct] != "NULL" } {
    dict lappend direct $master_name $load
    if { [string match *dlclkp* $master_name] && $load > $direct_gate_load } {
      fail [format "%s drives its registers directly with %.3f pF, over %.3f pF" $inst_name $load $direct_gate_load]
    }
    if { [string match $ring_gates $inst_name] } {
      incr ring_copies
    }
  } elseif { [string match clock_delay_buffer* $inst_name] || [string match clock_port_delay* $inst_name] } {
    dict incr delay_cells $master_name
  } elseif { [string match *__clkbuf_* $master_name] && [$net getSigType] == "CLOCK" } {
    dict incr builder $master_name
  }
}
puts [format "drawn stages: %d, largest load %.3f pF, most drawn stages on one %d, most loads on a last stage %d" \
  $stages $worst_load $worst_fanout $worst_last]
dict for {master loads} $direct {
  puts [format "  %s driving registers directly: %d, load %.3f to %.3f pF" $master [llength $loads] \
    [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}
dict for {master count} $builder {
  puts [format "  %s elsewhere in the clock trees: %d" $master $count]
}
dict for {master count} $delay_cells {
  puts [format "  %s as clock delay cells: %d" $master $count]
}
puts [format "ring gate copies driving their registers directly: %d" $ring_copies]
if { $ring_copies < $::env(CHECK_RING_COPIES) } {
  fail "$ring_copies ring gate copies, under $::env(CHECK_RING_COPIES)"
}

# tracking port registers against the mean arrival, which the port budgets
# count from
set total 0
set count 0
set port [dict create]
dict for {name pin} $sinks {
  if { [lmap c [get_property $pin clocks] { get_name $c }] != "smp_clk" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set total [expr { $total + $arrival }]
  incr count
  if { [string match u_track_port.* $name] } {
    dict set port $name $arrival
  }
}
set mean [expr { $total / $count }]
set offsets [lmap arrival [dict values $port] { expr { $arrival - $mean } }]
puts [format "smp_clk mean arrival %.3f ns; %d tracking port registers %+.3f to %+.3f ns from it" \
  $mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
foreach offset $offsets {
  if { abs($offset) > $::env(CHECK_PORT_OFFSET) } {
    fail [format "tracking port registers lie %+.3f ns from the mean arrival, over %.3f ns" $offset $::env(CHECK_PORT_OFFSET)]
    break
  }
}

if { $failures > 0 } {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check: passed"
