set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set channel $::env(MACRO_CHANNEL)

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      regexp {\[([0-9]+)} [string map {\\ ""} [$inst getName]] -> index
      lappend found [list $index $inst]
    }
  }
  lsort -integer -index 0 $found
}

# x on the site grid
proc snap_x { x } {
  upvar core_x0 x0 site_width pitch
  expr { $x0 + round(($x - $x0) / $pitch) * $pitch }
}

# y on the row grid, in the nearest row whose top edge lies 0.6 to 1.5 um
# above a multiple of 6.9 um: SRAMs 0.8 and 1.5 um above were seen to
# route, 2.5 and 3.6 um above overflowed
proc snap_y { y height } {
  upvar core_y0 y0 row_height pitch
  set base [expr { round(($y - $y0) / $pitch) }]
  for { set step 0 } { $step <= 40 } { incr step } {
    foreach rows [list [expr { $base + $step }] [expr { $base - $step }]] {
      set candidate [expr { $y0 + $rows * $pitch }]
      set offset [expr { fmod($candidate + $height, 6.9) }]
      if { $offset >= 0.6 && $offset <= 1.5 } {
        return $candidate
      }
    }
  }
  utl::error FLW 915 "no row near $y gives an SRAM top edge on the 6.9 um pattern"
}

proc place { inst x y orientation } {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# banks: row A (B0..B3) upright above the south strip, row B (B4..B7)
# mirrored about x so that every port-1 read pin faces the central channel
set banks [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
set row_a [snap_y [expr { $core_y0 + $::env(BANK_SOUTH_STRIP) }] $bank_height]
set row_b [snap_y [expr { $row_a + $bank_height + $::env(BANK_CENTRAL_CHANNEL) }] $bank_height]
foreach entry $banks {
  lassign $entry index inst
  set column [expr { $index % 4 }]
  set x [snap_x [expr { $core_x0 + $channel + $column * ($bank_width + $channel) }]]
  if { $index < 4 } {
    place $inst $x $row_a R0
  } else {
    place $inst $x $row_b MX
  }
}

# FFT buffers at the north-west, buffer 1 westmost, read pins facing the
# FFT engine below them
set buffers [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
set buffer_master [[lindex $buffers 0 1] getMaster]
set buffer_width [expr { [$buffer_master getWidth] / double($dbu) }]
set buffer_height [expr { [$buffer_master getHeight] / double($dbu) }]
set buffer_y [snap_y [expr { $core_y1 - $channel - $buffer_height }] $buffer_height]
foreach entry $buffers {
  lassign $entry index inst
  set column [expr { 1 - $index }]
  set x [snap_x [expr { $core_x0 + $channel + $column * ($buffer_width + $channel) }]]
  place $inst $x $buffer_y MX
}
