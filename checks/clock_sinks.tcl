foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# extracted wires, as the clock check takes them
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
set spef [file rootname $::env(CHECK_OUT)].spef
write_spef $spef
read_spef $spef

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# register and SRAM clock pins, clock gates aside
set file [open $::env(CHECK_OUT) w]
puts $file "pin\tclock\tarrival_ns\tslew_ns"
set sinks [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins {*u_sram/clk0 *u_sram/clk1}]] {
  if { ![string match *dlclkp* [get_property [get_property $pin instance] ref_name]] } {
    dict set sinks [get_full_name $pin] $pin
  }
}
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set figures {}
  foreach value [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]] {
    lappend figures [expr { [string is double -strict $value] ? [format %.4f $value] : "none" }]
  }
  puts $file [join [list $name [join $clocks ,] {*}$figures] "\t"]
}
close $file
puts "clock sinks: [dict size $sinks] written to $::env(CHECK_OUT)"
