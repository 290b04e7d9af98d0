# a tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# cells added since the regions were made (repair and tree buffers) join
# the region they stand in, or the macro halo beside it; legalization would
# else push them out of it, hundreds of microns from the pins they were
# placed to drive
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr { round(($::env(MACRO_HALO) + 1) * $dbu) }]
set adopted 0
foreach region [[ord::get_db_block] getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [$inst getGroup] != "NULL" || ![$inst isPlaced] || [$inst isFixed]
           || [[$inst getMaster] getType] != "CORE" } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] - $reach && $x < [$box xMax] + $reach
           && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach } {
        $group addInst $inst
        incr adopted
      }
    }
  }
}
utl::info FLW 950 "$adopted added cells joined the regions they stand in"
