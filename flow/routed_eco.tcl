# last repair on the routed database, judged as sign-off judges it: max RC
# at the slow corner and min RC at the fast one, with the kit's via
# resistances. Extraction drops the router's patch wires from the database
# of its session, so the wires are extracted in sessions of their own and
# read back as SPEF
set rules [dict create slow $::env(ECO_RC_SLOW) fast $::env(ECO_RC_FAST)]
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/5_route_$corner.spef
  set extract $::env(RESULTS_DIR)/5_route_$corner.tcl
  set file [open $extract w]
  puts $file "read_db $::env(RESULTS_DIR)/5_route.odb"
  foreach {layer ohms} $::env(ECO_VIA_OHMS) {
    puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file [dict get $rules $corner]"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit $extract >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::info FLW 970 [format "routed: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

# leaves whose clock pins are slowest, found while the timer still holds
# the extracted wires
proc sink_slew { net } {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input && is_register_clock"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

proc centroid { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
}

set slow_leaves {}
set leaf_nets [lsort -unique [lmap net [get_nets -of_objects [all_registers -edge_triggered -clock_pins]] { get_full_name $net }]]
foreach net [get_nets $leaf_nets] {
  set slew [sink_slew $net]
  if { $slew > $::env(ECO_LEAF_SLEW) } {
    lappend slow_leaves [get_full_name $net]
    utl::info FLW 974 [format "%s: clock pin slew %.3f ns" [get_full_name $net] $slew]
  }
}

# the database is routed again and written only if a cell changed or moved
proc cell_list { } {
  lmap inst [[ord::get_db_block] getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
  }
}
remove_fillers
set cells_before [cell_list]
global_route -start_incremental

# scan_mode is freed here as after the placement repair, because the timing repair since then
# strings buffers on the nets behind it that no later repair sees
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# far loads of macro outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($::env(ECO_MACRO_PIN_REACH) * $dbu) }]
set step [expr { round(($::env(MACRO_HALO) + 1) * $dbu) }]
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if { ![$pin isOutputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    set load [lindex [lmap iterm [$net getITerms] { if { $iterm == $pin } continue; $iterm getInst }] 0]
    if { [$load isFixed] } {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    lassign [$load getLocation] load_x load_y
    if { abs($load_x - $x) + abs($load_y - $y) <= $reach } {
      continue
    }
    set sides [list \
      [expr { $y - [$box yMin] }] [list $x [expr { [$box yMin] - $step - [[$load getMaster] getHeight] }]] \
      [expr { [$box yMax] - $y }] [list $x [expr { [$box yMax] + $step }]] \
      [expr { $x - [$box xMin] }] [list [expr { [$box xMin] - $step - [[$load getMaster] getWidth] }] $y] \
      [expr { [$box xMax] - $x }] [list [expr { [$box xMax] + $step }] $y]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    $load setLocation {*}$nearest
    $load setPlacementStatus PLACED
    utl::info FLW 972 "[$load getName] moved beside [$macro getName]/[[$pin getMTerm] getName]"
  }
}

# slowest leaves of the tree, split in two
foreach leaf $slow_leaves {
  set db_net [$block findNet $leaf]
  set driver_pin [lindex [lmap iterm [$db_net getITerms] { if { ![$iterm isOutputSignal] } continue; set iterm }] 0]
  set driver [$driver_pin getInst]
  set input_net [[lindex [lmap iterm [$driver getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }] 0] getNet]
  set sinks [lmap iterm [$db_net getITerms] { if { $iterm == $driver_pin } continue; set iterm }]
  if { [llength $sinks] < 2 || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]] } {
    continue
  }

  # drawn stages stay as drawn
  if { [string match clock_*stage_* [$driver getName]] } {
    utl::warn FLW 979 "[$driver getName] is a drawn stage and is not split"
    continue
  }

  # a leaf driver below the largest size takes the next one instead of a split
  if { [regexp {^(.*__clkbuf_)([0-9]+)$} [[$driver getMaster] getName] -> family size] && $size < 16 } {
    set larger ${family}[expr { $size * 2 }]
    unset_dont_touch [get_cells [$driver getName]]
    replace_cell [get_cells [$driver getName]] [get_lib_cells */$larger]
    utl::info FLW 978 "[$driver getName] sized up to $larger for its clock pins"
    continue
  }

  # sinks are halved across the longer side of their box
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -command [list apply {{axis a b} {
    expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
  }} $axis] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set kept [lrange $sorted 0 [expr { $half - 1 }]]
  set moved [lrange $sorted $half end]

  # an inverting leaf stays inverting, or its sinks would take the other clock edge
  set leaf_cell $::env(ECO_LEAF_CELL)
  if { [string match *inv* [[$driver getMaster] getName]] } {
    set leaf_cell $::env(ECO_LEAF_INVERTER)
  }
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
  set name [$driver getName]
  unset_dont_touch [get_cells $name]
  if { [$driver getMaster] != $leaf_master } {
    replace_cell [get_cells $name] [get_lib_cells */$leaf_cell]
  }
  set clone [odb::dbInst_create $block $leaf_master ${name}_split]
  set clone_net [odb::dbNet_create $block [$db_net getName]_split]
  $clone_net setSigType CLOCK
  if { [$db_net getNonDefaultRule] != "NULL" } {
    $clone_net setNonDefaultRule [$db_net getNonDefaultRule]
  }
  # a leaf fed straight from a drawn stage joins that stage's net, which stays as drawn
  set input_held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  foreach mterm [$leaf_master getMTerms] {
    set iterm [$clone findITerm [$mterm getName]]
    switch [$mterm getSigType]/[$mterm getIoType] {
      SIGNAL/INPUT { $iterm connect $input_net }
      SIGNAL/OUTPUT { $iterm connect $clone_net }
    }
  }
  $input_net setDoNotTouch $input_held
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $driver setLocation {*}[centroid $kept]
  $clone setLocation {*}[centroid $moved]
  $clone setPlacementStatus PLACED
  utl::info FLW 973 "$name split into [llength $kept] and [llength $moved] sinks"

  # The parent now drives two leaves, which a buf_1 or buf_2 of the tree cannot: one of them,
  # left as it was, gave its leaves 2.3 ns of slew at ss. A weak parent buffer is upsized.
  set parent_pin [lindex [lmap iterm [$input_net getITerms] { if { ![$iterm isOutputSignal] } continue; set iterm }] 0]
  set parent [$parent_pin getInst]
  set parent_master [[$parent getMaster] getName]
  if { [regexp {__(clk)?buf_([0-9]+)$} $parent_master -> clock strength] && $strength < 4 } {
    unset_dont_touch [get_cells [$parent getName]]
    replace_cell [get_cells [$parent getName]] [get_lib_cells */$::env(ECO_PARENT_CELL)]
    utl::info FLW 975 "[$parent getName] upsized from $parent_master to $::env(ECO_PARENT_CELL)"
  }
}

# the tree is balanced once more on the extracted wires, which the
# placement's estimate behind the first balance did not know, in two rounds;
# a cell must leave ECO_CLOCK_TRIM_MARGIN of the gap, because the derated
# delay of a cell on extracted wires runs above the figure it was chosen by,
# and one ahead of a drawn stage ECO_CLOCK_TRIM_STAGE_MARGIN
source [file join [file dirname [info script]] clock_balance.tcl]
set trimmed [balance_tree 2 0 $::env(ECO_CLOCK_TRIM_MARGIN) $::env(ECO_CLOCK_TRIM_STAGE_MARGIN)]
utl::info FLW 976 "$trimmed delay cells ahead of clock drivers on the extracted wires"
set port_delays [balance_ports $::env(CLOCK_PORT_REGISTERS) $::env(CLOCK_PORT_BAND) $::env(CLOCK_PORT_DELAY_CELLS)]
utl::info FLW 980 "$port_delays delay cells ahead of the tracking port registers' gates and drivers"

if { $setup_before < 0 || $hold_before < 0 } {
  source [file join [file dirname [info script]] port_buffers.tcl]
  set kept [kept_port_buffers]
  set_dont_touch $kept
  repair_timing_helper
  unset_dont_touch $kept
}

# The trim moves clock arrivals after the setup above was measured: on the layout of the abort
# fix it took the worst path from +0.345 to +0.148 ns. Setup is measured again and repaired up
# to ECO_SETUP_MARGIN, which keeps sign-off's slack above the release's +0.25 ns.
set setup_trimmed [worst_slack -max]
utl::info FLW 981 [format "setup %.3f ns after the clock trim" $setup_trimmed]
if { $setup_trimmed < $::env(ECO_SETUP_MARGIN) } {
  source [file join [file dirname [info script]] port_buffers.tcl]
  set kept [kept_port_buffers]
  set_dont_touch $kept
  repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_dont_touch $kept
  utl::info FLW 982 [format "setup %.3f ns after its repair" [worst_slack -max]]
}

# The tracking port registers take a delay cell ahead of their data input where hold is below
# ECO_HOLD_MARGIN: sign-off read trk_sample[7] at ff 0.08 ns below this session, because it
# measures the port budgets from another register near the mean arrival.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set held_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set data [$inst findITerm D]
  if { ![string match $::env(ECO_HOLD_REGISTERS) [$inst getName]] || $data == "NULL" || [$data getNet] == "NULL" } {
    continue
  }
  set slack [get_property [get_pins [$data getName]] slack_min]
  if { ![string is double -strict $slack] || $slack >= $::env(ECO_HOLD_MARGIN) } {
    continue
  }
  lassign [$data getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list [$data getName]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name input_hold -net_name input_hold
  incr held_inputs
}
utl::info FLW 977 "$held_inputs tracking port registers behind a delay cell for hold"

source [file join [file dirname [info script]] before_legalize.tcl]
detailed_placement
global_route -end_incremental
if { [cell_list] != $cells_before } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 971 "routed database repaired and written again"
}
