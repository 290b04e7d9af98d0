foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
# placement estimate, or the routed layout's extracted wires behind its clock tree
if { [info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne "" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(TIMING_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

proc worst_to { label from to } {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "$label: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "%-40s slack %7.3f ns  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc registers_of { pattern } {
  set found {}
  foreach cell [get_cells $pattern] {
    if { [get_property [get_property $cell liberty_cell] is_sequential] } {
      lappend found $cell
    }
  }
  return $found
}

worst_to "dump chain into the combine unit" [registers_of u_lane_array.*] [registers_of u_combine.*]
worst_to "realignment address to the bank pins" [registers_of u_realign.*] [get_pins -hierarchical {g_bank*u_sram/addr1* g_bank*u_sram/csb1}]
worst_to "dechirp product" [registers_of u_realign.*] [registers_of u_realign.*]
worst_to "FFT butterfly" [registers_of u_fft.*] [registers_of u_fft.*]
