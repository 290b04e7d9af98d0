source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set group_master [$db findMaster $::env(CLOCK_GROUP_CELL)]
set group_limit $::env(CLOCK_GROUP_SINKS)
set group_span [expr { round($::env(CLOCK_GROUP_SPAN) * $dbu) }]
set repeat_reach [expr { round($::env(CLOCK_REPEAT_DISTANCE) * $dbu) }]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_height [$trunk_master getHeight]
set core [$block getCoreArea]
set clock_port [$block findBTerm smp_clk]
set clock_net [$clock_port getNet]

# a place over a macro or its halo moves to the nearest side outside it
proc clear_of_macros { block x y } {
  set halo [expr { round(($::env(MACRO_HALO) + 2) * [$block getDbUnitsPerMicron]) }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set west [expr { [$box xMin] - $halo }]
    set east [expr { [$box xMax] + $halo }]
    set south [expr { [$box yMin] - $halo }]
    set north [expr { [$box yMax] + $halo }]
    if { $x <= $west || $x >= $east || $y <= $south || $y >= $north } {
      continue
    }
    set sides [list [list [expr { $x - $west }] $west $y] [list [expr { $east - $x }] $east $y] \
      [list [expr { $y - $south }] $x $south] [list [expr { $north - $y }] $x $north]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}

# every cell made here is powered like the rows
proc place_clock_cell { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  lassign [clear_of_macros $block $x $y] x y
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$inst findITerm $pin] connect [$block findNet $supply]
  }
  return $inst
}

proc clock_net_create { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock gates split by location
set split_gates 0
foreach iterm [clock_loads $clock_net] {
  set gate [$iterm getInst]
  if { ![string match *dlclkp* [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set parts [bisect [located [clock_loads $gated_net]] $group_limit $group_span]
  lassign [centroid [lindex $parts 0]] x y
  $gate setLocation [expr { $x - [[$gate getMaster] getWidth] / 2 }] [expr { $y - $row_height / 2 }]
  set part_index 0
  foreach part [lrange $parts 1 end] {
    incr part_index
    lassign [centroid $part] x y
    set copy [place_clock_cell $block [$gate getMaster] "[$gate getName]_part$part_index" $x $y]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [clock_net_create $block "[$gated_net getName]_part$part_index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $part {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    incr split_gates
  }
}
utl::info FLW 970 "$split_gates clock gate copies placed beside their registers"

# sink regions from the macro rows: row A and the south strip (west and
# east of the pin), the central channel with row B (west and east of the
# pin), the east strip, the north-west corner with the FFT buffers, and
# the rest of the north region in four quarters
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set bank_tops {}
set bank_east 0
set buffer_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    lappend bank_tops [[$inst getBBox] yMax]
    set bank_east [expr { max($bank_east, [[$inst getBBox] xMax]) }]
  } elseif { [[$inst getMaster] getName] == "sky130_sram_1kbyte_1rw1r_32x256_8" } {
    set buffer_east [expr { max($buffer_east, [[$inst getBBox] xMax]) }]
  }
}
set ::clock_region(corner_east) [expr { $buffer_east + $halo }]
set ::clock_region(row_a_top) [expr { [tcl::mathfunc::min {*}$bank_tops] + $halo }]
set ::clock_region(row_b_top) [expr { [tcl::mathfunc::max {*}$bank_tops] + $halo }]
set ::clock_region(bank_east) $bank_east
set ::clock_region(pin_x) $pin_x
set row_b_top $::clock_region(row_b_top)

set north_xs {}
set north_ys {}
foreach sink [located [clock_loads $clock_net]] {
  if { [lindex $sink 2] >= $row_b_top && [lindex $sink 1] >= $::clock_region(corner_east) } {
    lappend north_xs [lindex $sink 1]
    lappend north_ys [lindex $sink 2]
  }
}
set ::clock_region(north_x) [lindex [lsort -integer $north_xs] [expr { [llength $north_xs] / 2 }]]
set ::clock_region(north_y) [lindex [lsort -integer $north_ys] [expr { [llength $north_ys] / 2 }]]

proc sink_region { x y } {
  upvar #0 clock_region bound
  if { $y < $bound(row_a_top) } {
    return [expr { $x < $bound(pin_x) ? "south_west" : "south_east" }]
  }
  if { $y < $bound(row_b_top) } {
    if { $x >= $bound(bank_east) } {
      return east
    }
    return [expr { $x < $bound(pin_x) ? "channel_west" : "channel_east" }]
  }
  if { $x < $bound(corner_east) } {
    return north_corner
  }
  set side [expr { $x < $bound(north_x) ? "west" : "east" }]
  return [expr { $y < $bound(north_y) ? "north_lower_$side" : "north_upper_$side" }]
}

# a buffer in place of a gate for every group of ungated registers, and one
# for each macro clock pin, so that every register and macro is one driver
# below its region's tap
set tap_loads [dict create]
set ungated [dict create]
set macro_pins [dict create]
foreach sink [located [clock_loads $clock_net]] {
  lassign $sink iterm x y
  set inst [$iterm getInst]
  set region [sink_region $x $y]
  if { [string match *dlclkp* [[$inst getMaster] getName]] } {
    dict lappend tap_loads $region $sink
  } elseif { [[$inst getMaster] isBlock] } {
    dict lappend macro_pins [$inst getName] $sink
  } else {
    dict lappend ungated $region $sink
  }
}

set group_index 0
proc add_group_driver { sinks } {
  upvar 1 block block group_master group_master group_index group_index tap_loads tap_loads
  lassign [centroid $sinks] x y
  set driver [place_clock_cell $block $group_master clock_group_buffer_$group_index $x $y]
  set net [clock_net_create $block clock_group_$group_index]
  [$driver findITerm X] connect $net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  lassign [$driver getLocation] x y
  dict lappend tap_loads [sink_region $x $y] [list [$driver findITerm A] $x $y]
  incr group_index
}
dict for {region sinks} $ungated {
  foreach part [bisect $sinks $group_limit $group_span] {
    add_group_driver $part
  }
}
dict for {macro sinks} $macro_pins {
  foreach sink $sinks {
    add_group_driver [list $sink]
  }
}
utl::info FLW 971 "$group_index group drivers for ungated registers and macros"

# trunk: one buffer at the pin feeds the branches of the north region,
# and a second drives the trunk down to the root over the row B channel
# that the pin stands above, where the other branches start
set trunk [place_clock_cell $block $trunk_master clock_trunk_buffer_0 $pin_x [expr { [$core yMax] - $row_height }]]
[$trunk findITerm A] connect $clock_net
set trunk_net [clock_net_create $block clock_trunk_0]
[$trunk findITerm X] connect $trunk_net
set north_root_y [expr { [$core yMax] - 2 * $row_height }]
set descent [place_clock_cell $block $trunk_master clock_trunk_buffer_1 $pin_x $north_root_y]
[$descent findITerm A] connect $trunk_net
set descent_net [clock_net_create $block clock_trunk_1]
[$descent findITerm X] connect $descent_net
set south_root_y [expr { $row_b_top + 2 * $row_height }]
set clock_cells [list $trunk $descent]
set held_nets [list $clock_net $trunk_net $descent_net]

set branch_index 0
dict for {region drivers} $tap_loads {
  lassign [centroid $drivers] end_x end_y
  if { [string match north_* $region] } {
    set root_y $north_root_y
    set root_net $trunk_net
    set step -1
  } else {
    set root_y $south_root_y
    set root_net $descent_net
    set step 1
  }
  set branch [place_clock_cell $block $trunk_master clock_branch_buffer_$region $pin_x [expr { $root_y + $step * (1 + $branch_index) * $row_height }]]
  [$branch findITerm A] connect $root_net
  lappend clock_cells $branch
  incr branch_index

  # repeaters along the branch's path, down or up the pin's column and
  # then across to the region's centre
  set rise [expr { abs($end_y - $root_y) }]
  set path_length [expr { $rise + abs($end_x - $pin_x) }]
  set stages [expr { max(1, int(ceil(double($path_length) / $repeat_reach))) }]
  set driver $branch
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr { $path_length * $stage / $stages }]
    if { $along <= $rise } {
      set x $pin_x
      set y [expr { $root_y + ($end_y > $root_y ? $along : -$along) }]
    } else {
      set x [expr { $pin_x + ($end_x > $pin_x ? 1 : -1) * ($along - $rise) }]
      set y $end_y
    }
    set net [clock_net_create $block clock_branch_${region}_$stage]
    [$driver findITerm X] connect $net
    lappend held_nets $net
    set driver [place_clock_cell $block $trunk_master clock_repeater_buffer_${region}_$stage $x $y]
    [$driver findITerm A] connect $net
    lappend clock_cells $driver
  }
  set branch_net [clock_net_create $block clock_branch_$region]
  [$driver findITerm X] connect $branch_net
  lappend held_nets $branch_net

  # the branch ends in the region's tap, below which the tree builder builds
  set tap [place_clock_cell $block $trunk_master clock_tap_buffer_$region $end_x $end_y]
  [$tap findITerm A] connect $branch_net
  lappend clock_cells $tap
  set tap_net [clock_net_create $block clock_tap_$region]
  [$tap findITerm X] connect $tap_net
  foreach load $drivers {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $tap_net
  }
  utl::info FLW 972 "branch $region: $stages stages to [expr { $end_x / $dbu }] [expr { $end_y / $dbu }] um, [llength $drivers] drivers"
}

# double width and spacing on the trunk and branches, which stay as drawn
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $held_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $clock_cells {
  set_dont_touch [$inst getName]
}
set_dont_touch [lmap net $held_nets { $net getName }]

# the split gates' enables now run to every copy
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] before_legalize.tcl]
detailed_placement
utl::info FLW 961 "Placement violations [check_placement -verbose]."
