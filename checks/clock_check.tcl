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

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  fail "$::env(CHECK_DB) has no routed wires"
}
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
set spef [file join [file dirname $::env(CHECK_DB)] clock_check.spef]
write_spef $spef
read_spef $spef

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

if { $failures > 0 } {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check: passed"
