source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_master [$db findMaster $::env(CLOCK_STAGE_CELL)]
set driver_master [$db findMaster $::env(CLOCK_DRIVER_CELL)]
set group_limit $::env(CLOCK_GROUP_SINKS)
set group_span [expr { round($::env(CLOCK_GROUP_SPAN) * $dbu) }]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_height [$stage_master getHeight]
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

proc cell_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# sink trees from the macro rows: the north region above row B, row A and
# the south strip, and the central channel with the east strip, west and
# east of the pin
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set row_a {}
set row_b {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    set box [$inst getBBox]
    if { [llength $row_a] == 0 || [$box yMin] < [lindex $row_a 0] } {
      set row_a [list [$box yMin] [$box yMax]]
    }
    if { [llength $row_b] == 0 || [$box yMax] > [lindex $row_b 1] } {
      set row_b [list [$box yMin] [$box yMax] [$box xMax]]
    }
  }
}
set ::clock_region(pin_x) $pin_x
set ::clock_region(row_a_middle) [expr { ([lindex $row_a 0] + [lindex $row_a 1]) / 2 }]
set ::clock_region(row_b_top) [expr { [lindex $row_b 1] + $halo }]
set ::clock_region(bank_east) [expr { [lindex $row_b 2] + $halo }]

proc sink_tree { x y } {
  upvar #0 clock_region bound
  if { $y >= $bound(row_b_top) } {
    return north
  }
  if { $y < $bound(row_a_middle) } {
    return south
  }
  return [expr { $x < $bound(pin_x) ? "west" : "east" }]
}

# the latest groups, row A with the south strip and the east strip, have
# gates and drivers that drive their registers with no builder level
proc direct_drive { x y } {
  upvar #0 clock_region bound
  set tree [sink_tree $x $y]
  return [expr { $tree == "south" || ($tree == "east" && $x >= $bound(bank_east)) }]
}

# a sink's pin capacitance from the slow Liberty, or CLOCK_SINK_PIN_CAP
# where the library has no figure
proc sink_pin_cap { iterm } {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if { ![info exists ::sink_cap($key)] } {
    set pins [get_lib_pins -quiet */$key]
    set ::sink_cap($key) $::env(CLOCK_SINK_PIN_CAP)
    if { [llength $pins] > 0 } {
      set cap [get_property [lindex $pins 0] capacitance]
      if { [string is double -strict $cap] && $cap > 0 } {
        set ::sink_cap($key) $cap
      }
    }
  }
  return $::sink_cap($key)
}

# clock pin load of a part driven directly from its centre: pins and a
# rectilinear Steiner estimate over the part's box, never below its half
# perimeter, which a few sinks in a line reach
proc part_load { sinks } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu }]
  set height [expr { double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  set count [llength $sinks]
  set wire [expr { max($width + $height, 0.7 * sqrt($count * max($width, 1.0) * max($height, 1.0)) + ($width + $height) / 2) }]
  set pins [tcl::mathop::+ 0 {*}[lmap sink $sinks { sink_pin_cap [lindex $sink 0] }]]
  return [expr { $pins + $wire * $::env(CLOCK_LEAF_WIRE_CAP) }]
}

# a set over the limit is cut across its longer side into as many parts as
# its load needs, so that the parts come out near the limit rather than near
# half of it: a cut at floor(k/2)/k of the sinks for k parts
proc bisect_load { sinks limit } {
  set load [part_load $sinks]
  if { [llength $sinks] <= 1 || $load <= $limit } {
    return [list $sinks]
  }
  set parts [expr { max(2, int(ceil($load / $limit))) }]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set cut [expr { max(1, [llength $sorted] * ($parts / 2) / $parts) }]
  return [concat [bisect_load [lrange $sorted 0 $cut-1] $limit] [bisect_load [lrange $sorted $cut end] $limit]]
}

# The estimate of a large set counts its wire once, where its parts each
# need their own, so the cuts come out below the limit: neighbouring parts,
# which the cuts leave next to each other in the list, are joined again while
# the joined part stays within the limit
proc split_by_load { sinks limit } {
  set joined {}
  set current {}
  foreach part [bisect_load $sinks $limit] {
    if { [llength $current] == 0 } {
      set current $part
    } elseif { [part_load [concat $current $part]] <= $limit } {
      set current [concat $current $part]
    } else {
      lappend joined $current
      set current $part
    }
  }
  if { [llength $current] > 0 } {
    lappend joined $current
  }
  return $joined
}

proc mark_direct { inst } {
  odb::dbBoolProperty_create $inst clock_direct 1
}

# clock gates split by location, in parts of at most CLOCK_DIRECT_GATE_LOAD
# where they drive their registers directly, and of CLOCK_GROUP_SINKS
# within CLOCK_GROUP_SPAN elsewhere; the gates named in CLOCK_DIRECT_GATES
# drive their registers directly wherever these stand
set split_gates 0
set direct_gates 0
set small_gates 0
foreach iterm [clock_loads $clock_net] {
  set gate [$iterm getInst]
  if { ![string match *dlclkp* [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set gate_master [$gate getMaster]
  set near {}
  set far {}
  set direct_gate 0
  foreach pattern $::env(CLOCK_DIRECT_GATES) {
    if { [string match $pattern [$gate getName]] } {
      set direct_gate 1
    }
  }
  foreach sink [located [clock_loads $gated_net]] {
    if { $direct_gate || [direct_drive [lindex $sink 1] [lindex $sink 2]] } {
      lappend far $sink
    } else {
      lappend near $sink
    }
  }
  set parts {}
  set direct_parts {}
  if { [llength $near] > 0 } {
    set parts [bisect $near $group_limit $group_span]
  }
  if { [llength $far] > 0 } {
    set direct_parts [split_by_load $far $::env(CLOCK_DIRECT_GATE_LOAD)]
  }
  set part_index 0
  foreach part [concat $parts $direct_parts] {
    lassign [centroid $part] x y
    if { $part_index == 0 } {
      set copy $gate
      $gate setLocation [expr { $x - [[$gate getMaster] getWidth] / 2 }] [expr { $y - $row_height / 2 }]
    } else {
      # copies take the gate's own size, since a small first part may have resized the gate
      set copy [place_clock_cell $block $gate_master "[$gate getName]_part$part_index" $x $y]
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
    if { $part_index >= [llength $parts] } {
      mark_direct $copy
      incr direct_gates
      foreach {cell limit} $::env(CLOCK_GATE_SIZES) {
        if { [part_load $part] <= $limit } {
          $copy swapMaster [$db findMaster $cell]
          incr small_gates
          break
        }
      }
    }
    incr part_index
  }
}
utl::info FLW 970 "$split_gates clock gate copies placed beside their registers, $direct_gates driving them directly, $small_gates of these a smaller size"

# a driver in place of a gate for every group of ungated registers, loaded
# like a gate that drives its registers directly, and sized by the estimated
# load from CLOCK_DRIVER_SIZES
set driver_index 0
set ungated [dict create]
foreach sink [located [clock_loads $clock_net]] {
  lassign $sink iterm x y
  set inst [$iterm getInst]
  if { [string match *dlclkp* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![[$inst getMaster] isBlock] } {
    dict lappend ungated [sink_tree $x $y] $sink
  }
}
dict for {tree sinks} $ungated {
  foreach part [split_by_load $sinks $::env(CLOCK_DRIVER_LOAD)] {
    lassign [centroid $part] x y
    set load [part_load $part]
    set sized $driver_master
    foreach {cell limit} $::env(CLOCK_DRIVER_SIZES) {
      if { $load <= $limit } {
        set sized [$db findMaster $cell]
        break
      }
    }
    set driver [place_clock_cell $block $sized clock_driver_$driver_index $x $y]
    [$driver findITerm A] connect $clock_net
    set net [clock_net_create $block clock_driven_$driver_index]
    [$driver findITerm X] connect $net
    foreach sink $part {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    mark_direct $driver
    incr driver_index
  }
}
utl::info FLW 971 "$driver_index drivers for ungated registers"

# the loads of the drawn tree: every gate, driver and SRAM clock pin
set tree_loads [dict create]
foreach sink [located [clock_loads $clock_net]] {
  lassign $sink iterm x y
  dict lappend tree_loads [sink_tree $x $y] $sink
}

# each group of loads within CLOCK_LAST_STAGE_SPAN gets a last drawn stage
# at its centre; gates and drivers above the tracking port registers, other
# gates and drivers that drive their registers directly, gates with a
# builder level below them and SRAM pins take last stages of their own, so
# that a stage whose loads are all early takes its delay once, ahead of the
# stage, and the port registers arrive together
proc load_kind { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && [string match $::env(CLOCK_PORT_REGISTERS) [[$load getInst] getName]] } {
        return port
      }
    }
  }
  if { [odb::dbBoolProperty_find $inst clock_direct] != "NULL" } {
    return direct
  }
  return builder
}
# a last stage whose pins and double-width wire, estimated as for a direct
# part, stay within CLOCK_SMALL_LAST_LOAD takes the smaller inverter, whose
# input loads the stage above half as much
proc last_stage_load { loads } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu }]
  set height [expr { double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  set count [llength $loads]
  set wire [expr { max($width + $height, 0.7 * sqrt($count * max($width, 1.0) * max($height, 1.0)) + ($width + $height) / 2) }]
  set pins [tcl::mathop::+ 0 {*}[lmap load $loads { sink_pin_cap [lindex $load 0] }]]
  return [expr { $pins + $wire * $::env(CLOCK_STAGE_WIRE_CAP) }]
}
set small_last 0
set last_index 0
set last_stages [dict create]
set last_cells {}
set last_nets {}
set tree_parts {}
dict for {tree loads} $tree_loads {
  set kinds [dict create]
  foreach load $loads {
    dict lappend kinds [load_kind [lindex $load 0]] $load
  }
  dict for {kind kind_loads} $kinds {
    foreach part [bisect $kind_loads $::env(CLOCK_LAST_STAGE_LOADS) \
      [expr { round($::env(CLOCK_LAST_STAGE_SPAN) * $dbu) }]] {
      lappend tree_parts [list $tree $part]
    }
  }
}
foreach tree_part $tree_parts {
  lassign $tree_part tree part
  lassign [centroid $part] x y
  set stage [place_clock_cell $block $stage_master clock_last_stage_$last_index $x $y]
  if { [last_stage_load $part] <= $::env(CLOCK_SMALL_LAST_LOAD) } {
    $stage swapMaster [$db findMaster $::env(CLOCK_SMALL_LAST_CELL)]
    incr small_last
  }
  set net [clock_net_create $block clock_last_$last_index]
  [$stage findITerm Y] connect $net
  foreach load $part {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  lassign [cell_centre $stage] x y
  dict lappend last_stages $tree [list [$stage findITerm A] $x $y]
  lappend last_cells $stage
  lappend last_nets $net
  incr last_index
}
utl::info FLW 972 "$last_index last drawn stages, $small_last of them $::env(CLOCK_SMALL_LAST_CELL)"

# drawn stages above them, each driving at most CLOCK_STAGE_FANOUT stages
# and CLOCK_STAGE_LOAD of pins and double-width wire; a set far from its
# driver is reached by a stage on the way, a set near it is cut in four
set ::stage_index 0
set ::drawn_nets {}
set ::drawn_cells {}
set ::wire_cap [expr { $::env(CLOCK_STAGE_WIRE_CAP) / $dbu }]

proc distance { x0 y0 x1 y1 } {
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# the point at a distance along a path from x0 y0, across and then up or
# down
proc along { x0 y0 x1 y1 reach } {
  set across [expr { abs($x1 - $x0) }]
  if { $reach <= $across } {
    return [list [expr { round($x0 + ($x1 > $x0 ? 1 : -1) * $reach) }] $y0]
  }
  set rise [expr { min($reach - $across, abs($y1 - $y0)) }]
  return [list $x1 [expr { round($y0 + ($y1 > $y0 ? 1 : -1) * $rise) }]]
}

proc stage_load { x y nodes } {
  set wire 0
  foreach node $nodes {
    set wire [expr { $wire + [distance $x $y [lindex $node 1] [lindex $node 2]] }]
  }
  return [expr { $wire * $::wire_cap + [llength $nodes] * $::env(CLOCK_STAGE_PIN_CAP) }]
}

proc quarter { nodes } {
  if { [llength $nodes] <= 4 } {
    return [lmap node $nodes { list $node }]
  }
  set parts {}
  foreach half [bisect $nodes [expr { ([llength $nodes] + 1) / 2 }] 1e12] {
    lappend parts {*}[bisect $half [expr { ([llength $half] + 1) / 2 }] 1e12]
  }
  return $parts
}

proc new_stage { x y } {
  set block [ord::get_db_block]
  set stage [place_clock_cell $block [[ord::get_db] findMaster $::env(CLOCK_STAGE_CELL)] \
    clock_stage_$::stage_index $x $y]
  incr ::stage_index
  lappend ::drawn_cells $stage
  return $stage
}

proc grow { stage nodes depth } {
  set block [ord::get_db_block]
  if { $depth > 40 } {
    utl::error FLW 979 "drawn tree below [$stage getName] did not close"
  }
  lassign [cell_centre $stage] x y
  set net [clock_net_create $block clock_drawn_[string range [$stage getName] 12 end]]
  [$stage findITerm Y] connect $net
  lappend ::drawn_nets $net
  if { [llength $nodes] <= $::env(CLOCK_STAGE_FANOUT) && [stage_load $x $y $nodes] <= $::env(CLOCK_STAGE_LOAD) } {
    foreach node $nodes {
      [lindex $node 0] connect $net
    }
    return
  }

  lassign [centroid $nodes] centre_x centre_y
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set span [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  if { [distance $x $y $centre_x $centre_y] > $span } {
    set parts [list $nodes]
  } else {
    set parts [quarter $nodes]
  }

  # each part is reached as far as the stage's load allows, the near ones
  # to their centres and the far ones by an equal share of the rest
  set anchors {}
  set reaches {}
  foreach part $parts {
    lassign [clear_of_macros $block {*}[centroid $part]] anchor_x anchor_y
    lappend anchors [list $anchor_x $anchor_y]
    lappend reaches [distance $x $y $anchor_x $anchor_y]
  }
  set budget [expr { ($::env(CLOCK_STAGE_LOAD) - [llength $parts] * $::env(CLOCK_STAGE_PIN_CAP)) / $::wire_cap }]
  set share $budget
  set open [llength $parts]
  foreach reach [lsort -real $reaches] {
    if { $reach <= $share / $open } {
      set share [expr { $share - $reach }]
      incr open -1
    } else {
      break
    }
  }
  set cap [expr { $open > 0 ? $share / $open : 1e12 }]
  foreach part $parts anchor $anchors distance $reaches {
    lassign $anchor anchor_x anchor_y
    if { [llength $part] == 1 && $distance <= $cap } {
      [lindex $part 0 0] connect $net
      continue
    }
    set child [new_stage {*}[along $x $y $anchor_x $anchor_y [expr { min($distance, $cap) }]]]
    [$child findITerm A] connect $net
    grow $child $part [expr { $depth + 1 }]
  }
}

# the top: a stage at the pin for the north region, and one that drives the
# trunk down the channel that the pin stands above to the root over row B,
# whose stages below row B start the central channel, the east strip and
# row A
set top_y [expr { [$core yMax] - $row_height }]
set north_stage [new_stage $pin_x $top_y]
set trunk_stage [new_stage $pin_x [expr { $top_y - $row_height }]]
foreach stage [list $north_stage $trunk_stage] {
  [$stage findITerm A] connect $clock_net
}
set root [new_stage $pin_x [expr { $::clock_region(row_b_top) + $row_height }]]
set trunk_net [clock_net_create $block clock_drawn_trunk]
[$trunk_stage findITerm Y] connect $trunk_net
[$root findITerm A] connect $trunk_net
lappend ::drawn_nets $trunk_net

set channel_y [expr { [lindex $row_b 0] - $halo - $row_height }]
set south_y [expr { [lindex $row_a 0] - $halo - $row_height }]
set root_net [clock_net_create $block clock_drawn_root]
[$root findITerm Y] connect $root_net
lappend ::drawn_nets $root_net
foreach tree {west east south} {
  if { ![dict exists $last_stages $tree] } {
    continue
  }
  set start [new_stage $pin_x $channel_y]
  [$start findITerm A] connect $root_net
  if { $tree == "south" } {
    set descent_net [clock_net_create $block clock_drawn_descent]
    [$start findITerm Y] connect $descent_net
    lappend ::drawn_nets $descent_net
    set start [new_stage $pin_x $south_y]
    [$start findITerm A] connect $descent_net
  }
  grow $start [dict get $last_stages $tree] 0
}
grow $north_stage [dict get $last_stages north] 0

# every path from the pin to a gate, driver or SRAM pin passes an even number
# of inverters: a last stage behind an odd count takes one more stage
proc stage_depth { inst } {
  set depth 0
  while { 1 } {
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return $depth
    }
    incr depth
    set net [$input getNet]
    if { $net == "NULL" || [$net getName] == "smp_clk" } {
      return $depth
    }
    set inst [[$net getFirstOutput] getInst]
  }
}
set parity_fixes 0
foreach inst $last_cells {
  if { [stage_depth $inst] % 2 == 0 } {
    continue
  }
  set input [$inst findITerm A]
  set feed [$input getNet]
  lassign [cell_centre $inst] x y
  set extra [place_clock_cell $block [$db findMaster $::env(CLOCK_PARITY_CELL)] clock_parity_stage_$parity_fixes $x $y]
  set net [clock_net_create $block clock_parity_$parity_fixes]
  $input disconnect
  [$extra findITerm A] connect $feed
  [$extra findITerm Y] connect $net
  $input connect $net
  lappend ::drawn_cells $extra
  lappend ::drawn_nets $net
  incr parity_fixes
}
utl::info FLW 973 "$::stage_index drawn stages above the last ones, $parity_fixes parity stages"

# a drawn stage above the last ones whose input pins and wires, the wires
# taken as straight lines from it, stay within CLOCK_SMALL_LAST_LOAD takes
# the smaller inverter as the last stages do
set small_stages 0
foreach inst $::drawn_cells {
  if { ![string match clock_stage_* [$inst getName]] } {
    continue
  }
  lassign [cell_centre $inst] x y
  set load 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [cell_centre [$iterm getInst]] load_x load_y
    set load [expr { $load + [sink_pin_cap $iterm] + [distance $x $y $load_x $load_y] * $::wire_cap }]
  }
  if { $load <= $::env(CLOCK_SMALL_LAST_LOAD) } {
    $inst swapMaster [$db findMaster $::env(CLOCK_SMALL_LAST_CELL)]
    incr small_stages
  }
}
utl::info FLW 974 "$small_stages drawn stages above the last ones are $::env(CLOCK_SMALL_LAST_CELL)"

# double width and spacing on the drawn nets, which stay as drawn
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::drawn_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [concat $::drawn_cells $last_cells] {
  set_dont_touch [$inst getName]
}
set_dont_touch [lmap net [concat $::drawn_nets $last_nets] { $net getName }]

# the split gates' enables now run to every copy
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] before_legalize.tcl]
detailed_placement
utl::info FLW 961 "Placement violations [check_placement -verbose]."
