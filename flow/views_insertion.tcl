foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# the insertion delay is quoted without the on-chip variation margins
unset_timing_derate

# clock pins of the tracking port registers
set arrivals {}
foreach pin [all_registers -clock smp_clk -clock_pins] {
  if { ![string match {u_track_port.*} [get_full_name [get_property $pin instance]]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 1010 "[get_full_name $pin] has no clock arrival"
  }
  lappend arrivals $arrival
}
if { [llength $arrivals] == 0 } {
  utl::error FLW 1011 "no register of u_track_port is clocked by smp_clk"
}

set sorted [lsort -real $arrivals]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set port_arrival [get_property [get_ports smp_clk] arrival_max_rise]
set file [open $::env(VIEWS_INSERTION) w]
puts $file [format "%-14s %9d %8.3f %8.3f %8.3f %8.3f" $::env(VIEWS_CORNER) [llength $arrivals] \
  [lindex $sorted 0] [lindex $sorted end] $mean $port_arrival]
close $file
