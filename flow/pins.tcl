set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

# ports of one interface, buses in bit order
proc ports_matching { args } {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] } {
        regexp {\[([0-9]+)\]} $name -> bit
        if { ![info exists bit] } {
          set bit 0
        }
        lappend matched [list $bit $name]
        unset bit
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 920 "no port matches $args"
  }
  return $names
}

# one pin after another along an edge, from a start position in steps of
# pitch (negative steps run west or south)
proc place_along { edge names start pitch } {
  upvar die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
  set position $start
  foreach name $names {
    switch $edge {
      east  { set location [list $x1 $position]; set layer met3; set size {1.0 0.3} }
      west  { set location [list $x0 $position]; set layer met3; set size {1.0 0.3} }
      north { set location [list $position $y1]; set layer met2; set size {0.14 1.0} }
      south { set location [list $position $y0]; set layer met2; set size {0.14 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

# tracking port: east edge, down from the north-east corner
set tracking [ports_matching {trk_sample\[*} trk_sample_valid trk_handoff_ready trk_handoff_valid \
  {trk_handoff\[*}]
place_along east $tracking [expr { $die_y1 - 12.24 }] -2.04

# register port: south edge, centred in its east half
set register [ports_matching reg_clk reg_rst_n reg_req reg_write reg_ack {reg_addr\[*} \
  {reg_wdata\[*} {reg_rdata\[*}]
set register_pitch 2.76
set register_start [expr { $die_x0 + 0.75 * ($die_x1 - $die_x0) - [llength $register] * $register_pitch / 2 }]
place_along south $register $register_start $register_pitch

# sample clock and reset: north edge above the channel between banks B5 and B6
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    regexp {\[([0-9]+)} [string map {\\ ""} [$inst getName]] -> index
    set bank_box($index) [$inst getBBox]
  }
}
set channel_centre [expr { ([$bank_box(5) xMax] + [$bank_box(6) xMin]) / 2.0 / $dbu }]
place_along north {smp_clk smp_rst_n} $channel_centre 5.52

# scan ports: west edge, spread over its height
set scan [concat scan_en scan_mode]
foreach name [ports_matching {scan_in\[*}] {
  regexp {\[([0-9]+)\]} $name -> bit
  lappend scan $name "scan_out\[$bit\]"
}
set scan_pitch [expr { floor(($die_y1 - $die_y0 - 200.0) / [llength $scan] / 0.68) * 0.68 }]
place_along west $scan [expr { $die_y0 + 100.0 }] $scan_pitch
