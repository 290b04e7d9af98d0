# soft blockages over the channels between side-by-side macros: the placer
# otherwise fills them, and global routing overflows at their mouths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr { round($::env(MACRO_HALO) * $dbu) }]
set widest [expr { round(2 * $::env(MACRO_CHANNEL) * $dbu) }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set count 0
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr { [$east_box xMin] - [$west_box xMax] }]
    set y0 [expr { max([$west_box yMin], [$east_box yMin]) }]
    set y1 [expr { min([$west_box yMax], [$east_box yMax]) }]
    if { $gap > 2 * $halo_x && $gap < $widest && $y1 > $y0 } {
      set blockage [odb::dbBlockage_create $block [expr { [$west_box xMax] + $halo_x }] $y0 \
        [expr { [$east_box xMin] - $halo_x }] $y1]
      $blockage setSoft
      incr count
    }
  }
}
utl::info FLW 935 "$count soft blockages in the channels between macros"
