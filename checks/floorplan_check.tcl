read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um { value } {
  global dbu
  expr { $value / double($dbu) }
}

proc plain { name } {
  string map {"\\" ""} $name
}

# flow settings
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $file

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# utilization: cells, taps and macros over the core
set area 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
  } else {
    incr cells
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $area / $core_area }]
set aspect [expr { [um [$die dx]] / [um [$die dy]] }]
puts [format "utilization %.1f%% of a %.0f x %.0f um core, outline %.2f:1, %d instances" \
  $utilization [um [$core dx]] [um [$core dy]] $aspect $cells]
if { $utilization < 42.0 || $utilization > 47.0 } {
  fail [format "utilization %.1f%% is outside 42 to 47%%" $utilization]
}
if { abs($aspect - 1.5) > 0.05 } {
  fail [format "outline %.2f:1 is not near 3:2" $aspect]
}

# macros: row A banks upright, row B mirrored about x above them,
# FFT buffers at the north-west
set banks [dict create]
foreach inst $macros {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  regexp {\[([0-9]+)\]} $name -> index
  if { $master == "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    dict set banks $index $inst
    set expected [expr { $index < 4 ? "R0" : "MX" }]
    if { [$inst getOrient] != $expected } {
      fail "bank B$index is [$inst getOrient], not $expected"
    }
  } elseif { $master == "sky130_sram_1kbyte_1rw1r_32x256_8" } {
    set box [$inst getBBox]
    if { [um [$box xMax]] > ($die_x0 + $die_x1) / 2 || [um [$box yMin]] < ($die_y0 + $die_y1) / 2 } {
      fail "FFT buffer $index is not in the north-west quarter"
    }
  }
}
foreach inst $macros {
  set top [um [[$inst getBBox] yMax]]
  set above [expr { $top - 6.9 * floor($top / 6.9) }]
  if { $above < 0.6 || $above > 1.5 } {
    fail [format "[plain [$inst getName]] has its top edge %.2f um above the 6.9 um pattern, not 0.6 to 1.5" $above]
  }
}
if { [dict size $banks] != 8 || [llength $macros] != 10 } {
  fail "expected 8 banks and 10 macros, found [dict size $banks] and [llength $macros]"
} else {
  for { set column 0 } { $column < 4 } { incr column } {
    set low [[dict get $banks $column] getBBox]
    set high [[dict get $banks [expr { $column + 4 }]] getBBox]
    if { [$low xMin] != [$high xMin] || [$high yMin] <= [$low yMax] } {
      fail "bank B[expr { $column + 4 }] does not stand above B$column"
    }
  }
}

# keep-outs: no cell over a macro or its halo
set halo_x [expr { round([dict get $settings MACRO_HALO] * $dbu) }]
set halo_y $halo_x
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if { [$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x
         && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y } {
      incr intruders
      if { $intruders <= 5 } {
        fail "[plain [$inst getName]] lies over [plain [$macro getName]] or its halo"
      }
    }
  }
}
if { $intruders > 5 } {
  fail "[expr { $intruders - 5 }] more cells over macros or halos"
}

# pins: each interface on its edge, signals on met2 to met4
proc pin_box { bterm } {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return ""
}
set bank_5 [[dict get $banks 5] getBBox]
set bank_6 [[dict get $banks 6] getBBox]
set clock_x [expr { ([um [$bank_5 xMax]] + [um [$bank_6 xMin]]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set shape [pin_box $bterm]
  if { $shape == "" } {
    fail "port $name is not placed"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if { $layer ni {met2 met3 met4} } {
    fail "port $name is on $layer"
  }
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  if { [string match trk_* $name] } {
    set ok [expr { $x1 >= $die_x1 - 0.01 && $y > $die_y1 - 300.0 }]
    set edge "the east edge near the north-east corner"
  } elseif { [string match reg_* $name] } {
    set ok [expr { $y0 <= $die_y0 + 0.01 && $x > ($die_x0 + $die_x1) / 2 }]
    set edge "the east half of the south edge"
  } elseif { $name in {smp_clk smp_rst_n} } {
    set ok [expr { $y1 >= $die_y1 - 0.01 && abs($x - $clock_x) < 30.0 }]
    set edge "the north edge above the B5 and B6 channel"
  } elseif { [string match scan_* $name] } {
    set ok [expr { $x0 <= $die_x0 + 0.01 }]
    set edge "the west edge"
  } else {
    set ok 0
    set edge "an interface's edge"
  }
  if { !$ok } {
    fail "port $name is not on $edge"
  }
}

# routing layers: signals on met1 to met4, grid on met4 and met5
if { [dict get $settings MIN_ROUTING_LAYER] != "met1" || [dict get $settings MAX_ROUTING_LAYER] != "met4" } {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not met1 to met4"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING} } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer ni {met1 met4 met5} } {
          fail "supply net [$net getName] has a strap on $layer"
          break
        }
      }
    }
  } elseif { [$net getWire] != "NULL" } {
    foreach layer {met5} {
      if { [regexp $layer [[$net getWire] getRawWireData]] } {
        fail "signal net [plain [$net getName]] is routed on $layer"
      }
    }
  }
}

# scan chains: traced from scan_in[i] through SCD and Q to scan_out[i]
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  return ""
}

proc clock_of { inst } {
  set pin [$inst findITerm CLK]
  for { set depth 0 } { $pin != "NULL" && $depth < 64 } { incr depth } {
    set net [$pin getNet]
    if { $net == "NULL" } {
      return ""
    }
    lassign [driver_of $net] kind driver
    if { $kind == "port" } {
      return $driver
    }
    if { $kind == "" } {
      return ""
    }
    set next [$driver findITerm CLK]
    if { $next == "NULL" } {
      set next [$driver findITerm A]
    }
    set pin $next
  }
  return ""
}

set sync_paths {}
set file [open $::env(CHECK_SYNC_INSTANCES)]
foreach line [split [read $file] "\n"] {
  if { [string trim $line] != "" } {
    lappend sync_paths [string trim $line]
  }
}
close $file

proc sync_of { inst } {
  global sync_paths
  set name [plain [$inst getName]]
  foreach path $sync_paths {
    if { [string first "$path." $name] == 0 } {
      return $path
    }
  }
  return ""
}

proc is_first_stage { inst } {
  set path [sync_of $inst]
  if { $path == "" } {
    return 0
  }
  # repair can string a dozen buffers between the two stages where the first one also feeds a far
  # scan input, so the walk back to the driving flop goes deep
  set pin [$inst findITerm D]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$pin getNet]
    if { $net == "NULL" } {
      return 1
    }
    lassign [driver_of $net] kind driver
    if { $kind != "cell" } {
      return 1
    }
    if { [$driver findITerm CLK] != "NULL" && [$driver findITerm Q] != "NULL" } {
      return [expr { [sync_of $driver] != $path }]
    }
    set pin [$driver findITerm A]
    if { $pin == "NULL" } {
      return 1
    }
  }
  return 1
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    incr scan_flops
  }
}
set chained 0
set planned [dict create]
foreach { clock count } [dict get $settings SCAN_CHAINS] {
  dict set planned $clock $count
}
# loads of a net, followed through buffers and inverters; a load or port
# reached through an odd number of inverters counts as not reached
proc repeater_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {__(clk)?inv(lp)?_|__bufinv_} $master] } {
    return inverter
  }
  if { [regexp {__(clk)?buf_|__bufbuf_|__dlygate|__clkdlybuf|__dlymetal} $master] } {
    return buffer
  }
  return ""
}

proc loads_of { net } {
  set loads {}
  set ports {}
  set inverted 0
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        if { $parity } {
          incr inverted
        } else {
          lappend ports [$bterm getName]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if { $kind != "" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] [expr { $parity ^ ($kind == "inverter") }]]
          }
        }
      } elseif { $parity } {
        incr inverted
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $ports $inverted
}

set found [dict create]
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set ports {}
  while { $net != "NULL" } {
    lassign [loads_of $net] loads ports inverted
    set next ""
    foreach iterm $loads {
      if { [[$iterm getMTerm] getName] == "SCD" } {
        set next [$iterm getInst]
        break
      }
    }
    if { $next == "" } {
      break
    }
    lappend domains [clock_of $next]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if { "scan_out\[$index\]" ni $ports } {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  set domains [lsort -unique $domains]
  if { [llength $domains] != 1 || [lindex $domains 0] == "" } {
    fail "chain $index mixes clock domains: $domains"
  } else {
    dict incr found [lindex $domains 0]
  }
  if { $last != "" && [is_first_stage $last] } {
    fail "chain $index ends on the synchronizer first stage [plain [$last getName]]"
  }
  incr chained $length
  puts "chain $index: $length flops on $domains"
}
if { $index != 16 } {
  fail "found $index scan chains, not 16"
}
dict for { clock count } $planned {
  if { ![dict exists $found $clock] || [dict get $found $clock] != $count } {
    fail "expected $count chains on $clock"
  }
}
if { $chained != $scan_flops } {
  fail "chains hold $chained of $scan_flops scan flops"
}

# scan enable: every SE pin reaches scan_en through buffers only
lassign [loads_of [[$block findBTerm scan_en] getNet]] loads ports inverted
set reached 0
foreach iterm $loads {
  if { [[$iterm getMTerm] getName] == "SCE" } {
    incr reached
  }
}
set enables 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] != "NULL" } {
    incr enables
  }
}
if { $reached != $enables } {
  fail "scan_en reaches $reached of $enables scan enable pins"
}
set fanout 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    incr fanout
  }
}
set widest 0
foreach iterm $loads {
  set net [$iterm getNet]
  set widest [expr { max($widest, [llength [$net getITerms]]) }]
}
puts "scan_en: $reached enable pins, [expr { $widest - 1 }] loads on the widest net"
if { $widest > 200 } {
  fail "scan_en reaches its loads without a buffer tree"
}

# tracking-port registers: in their north-east region, near both pin groups
set region [$block findRegion track_port]
if { $region == "NULL" } {
  fail "no track_port region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set far_x [um [$box xMin]]
  set far_y [um [$box yMin]]
  set reach_east [expr { $die_x1 - $far_x + 0.0 }]
  set lowest_pin $die_y1
  set pins 0
  foreach bterm [$block getBTerms] {
    if { [string match trk_* [$bterm getName]] } {
      lassign [pin_box $bterm] layer x0 y0 x1 y1
      set lowest_pin [expr { min($lowest_pin, $y0) }]
      incr pins
    }
  }
  set to_east [expr { ($die_x1 - $far_x) + abs($lowest_pin - $far_y) }]
  set north_span [expr { $die_y1 - $lowest_pin }]
  set to_north [expr { abs($die_x1 - $north_span - $far_x) + ($die_y1 - $far_y) }]
  puts [format "track_port region reaches %.0f um to the east pins and %.0f um to the north-edge span" $to_east $to_north]
  if { $to_east > 300.0 || $to_north > 300.0 } {
    fail "track_port region lies more than 300 um from the tracking pins"
  }
  set members 0
  foreach group [$block getGroups] {
    if { [$group getRegion] == $region } {
      foreach inst [$group getInsts] {
        incr members
        set cell [$inst getBBox]
        if { [$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] } {
          fail "[plain [$inst getName]] lies outside the track_port region"
        }
      }
    }
  }
  if { $members == 0 } {
    fail "the track_port region holds no register"
  }
}

if { $failures > 0 } {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
