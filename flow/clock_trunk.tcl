set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    regexp {\[([0-9]+)} [string map {\\ ""} [$inst getName]] -> index
    set bank_box($index) [$inst getBBox]
  }
}

# sample clock trunk: one buffer below the pin, one where the channel
# between banks B5 and B6 meets the row B write channel
set x [expr { ([$bank_box(5) xMax] + [$bank_box(6) xMin] - [$trunk_master getWidth]) / 2 }]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set core [$block getCoreArea]
set stops [list \
  [expr { [$core yMax] - 2 * [$trunk_master getHeight] }] \
  [expr { [$bank_box(5) yMax] + $halo + [$trunk_master getHeight] }]]

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set port_net [[$block findBTerm smp_clk] getNet]
set sinks [$port_net getITerms]
set net $port_net
set level 0
foreach y $stops {
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$level]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm VPWR] connect $vdd
  [$inst findITerm VPB] connect $vdd
  [$inst findITerm VGND] connect $vss
  [$inst findITerm VNB] connect $vss
  set net [odb::dbNet_create $block clock_trunk_$level]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk_insts $inst
  lappend trunk_nets $net
  incr level
}

# every sink of the pin moves to the end of the trunk, where the tree
# will be built
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 960 "smp_clk trunk of [llength $stops] buffers feeds [llength $sinks] sinks"

# double width and spacing on the trunk; its cells and the nets between
# them stay as placed
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [concat smp_clk [lmap net $trunk_nets { $net getName }]] {
  assign_ndr -ndr clock_trunk -net $name
}
foreach inst $trunk_insts {
  set_dont_touch [$inst getName]
}
set_dont_touch [concat smp_clk [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]]

detailed_placement
utl::info FLW 961 "Placement violations [check_placement -verbose]."
