# a copy of the placed design with a macro off the grid on top of another,
# and a cell cut off from its supply
read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    lappend banks $inst
  }
}
set moved [lindex $banks 1]
set target [[lindex $banks 0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr { [$target xMin] + 100003 }] [$target yMin]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && ![string match *tap* [[$inst getMaster] getName]] } {
    [$inst findITerm VPWR] disconnect
    break
  }
}

write_db $::env(CHECK_BAD_DB)
