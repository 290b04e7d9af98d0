# port arcs of each corner's timing model, read into a wrapper that holds
# one instance of the block, and the order of the corners' clock-to-output
set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# corners
set corners {}
foreach {corner lib} $::env(CHECK_LIBS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner lib} $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
}

# wrapper with the model's ports
set model [lindex [get_lib_cells */quail_acq] 0]
if { $model eq "" } {
  puts "FAIL: no timing model has a cell quail_acq"
  exit 1
}
set declarations {}
set connections {}
set widths [dict create]
foreach port [get_lib_pins [get_full_name $model]/*] {
  set name [get_name $port]
  if { [$port is_bus] } {
    continue
  }
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    if { ![dict exists $widths $bus] || [dict get $widths $bus] <= $bit } {
      dict set widths $bus [expr { $bit + 1 }]
    }
    dict set directions $bus [get_property $port direction]
  } else {
    dict set widths $name 0
    dict set directions $name [get_property $port direction]
  }
}
dict for {name width} $widths {
  set range [expr { $width ? "\[[expr {$width - 1}]:0\] " : "" }]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set top [open $::env(CHECK_TOP) w]
puts $top "module views_top ([join [dict keys $widths] {, }]);"
puts $top [join $declarations "\n"]
puts $top "  quail_acq u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $::env(CHECK_TOP)
link_design views_top

# The clocks are propagated, so that each arc reads from the clock port as the
# model gives it. Input and output delays are zero: an output's arrival is
# then its clock-to-output, and an input's slack is the period less its setup.
set load 0.020
set slew 0.1
set periods {smp_clk 12.2189 reg_clk 20.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# port groups: clock, direction, ports
set groups {
  trk_out   smp_clk output {trk_handoff[*] trk_handoff_valid}
  trk_in    smp_clk input  {trk_sample[*] trk_sample_valid trk_handoff_ready}
  reg_out   reg_clk output {reg_rdata[*] reg_ack}
  reg_in    reg_clk input  {reg_req reg_write reg_addr[*] reg_wdata[*]}
}
# bits 1:0 of the byte address are not read, so they have no arcs
set unread {reg_addr[0] reg_addr[1]}

foreach {group clock direction patterns} $groups {
  set ports [get_ports $patterns]
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# The figure of each port, from the end that launches or captures on the
# group's clock pin of the block. A later search frees the path ends of the
# previous one, so each is read at once.
proc port_figure { port direction delay corner clock_pin } {
  if { $direction eq "output" } {
    set path_ends [find_timing_paths -to $port -path_delay $delay -scenes $corner]
  } else {
    set path_ends [find_timing_paths -from $port -path_delay $delay -scenes $corner]
  }
  foreach path_end $path_ends {
    if { $direction eq "output" } {
      set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
      if { $clock_pin in $pins } {
        return [$path_end data_arrival_time]
      }
    } elseif { [get_full_name [[$path_end target_clk_path] pin]] eq $clock_pin } {
      return [$path_end slack]
    }
  }
  return ""
}

set figures [dict create]
foreach corner $corners {
  foreach {group clock direction patterns} $groups {
    set late -1e9
    set early [expr { $direction eq "output" ? 1e9 : -1e9 }]
    set checked 0
    set period [expr { [dict get $periods $clock] * 1e-9 }]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if { $name in $unread } {
        continue
      }
      set max_figure [port_figure $port $direction max $corner u_block/$clock]
      set min_figure [port_figure $port $direction min $corner u_block/$clock]
      if { $max_figure eq "" || $min_figure eq "" } {
        fail "$corner: $name has no [expr { $direction eq {output} ? {arc from} : {setup and hold on} }] $clock"
        continue
      }
      if { $direction eq "output" } {
        # clock-to-output, latest and earliest
        set late [expr { max($late, $max_figure) }]
        set early [expr { min($early, $min_figure) }]
      } else {
        # setup and hold, the largest of each
        set late [expr { max($late, $period - $max_figure) }]
        set early [expr { max($early, -$min_figure) }]
      }
      incr checked
    }
    dict set figures $corner $group [list [expr { $late * 1e9 }] [expr { $early * 1e9 }] $checked]
  }
}

# figures, in ns at the given input slew and output load
puts [format "%-14s %-8s %-8s %8s %8s %6s" corner group clock late early ports]
foreach corner $corners {
  foreach {group clock direction patterns} $groups {
    lassign [dict get $figures $corner $group] late early checked
    puts [format "%-14s %-8s %-8s %8.3f %8.3f %6d" $corner $group $clock $late $early $checked]
  }
}
puts "input slew $slew ns, output load $load pF; outputs: clock-to-output max and min, inputs: setup and hold"

# Each view must be written in a session of its own corner. With several
# corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top, so the corners must come out in order.
foreach group {trk_out reg_out} {
  set previous ""
  foreach corner $corners {
    set late [lindex [dict get $figures $corner $group] 0]
    if { $previous ne "" && $late >= [lindex $previous 1] } {
      fail [format "%s clock-to-output at %s (%.3f ns) is not below %s (%.3f ns)" \
        $group $corner $late {*}$previous]
    }
    set previous [list $corner $late]
  }
}

if { $failures } {
  puts "views: $failures timing model checks failed"
  exit 1
}
puts "views: timing models of [join $corners {, }] passed"
