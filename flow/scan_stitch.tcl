source [file join [file dirname [info script]] scan_lib.tcl]

# a first placement to stitch by; the pins are fixed already, so the
# stock step placed nothing
global_placement -density $::env(PLACE_DENSITY) -skip_io

set block [ord::get_db_block]

# split a set of {x y inst} points into count parts of equal size,
# cutting the longer side of the bounding box each time
proc bisect { points count } {
  if { $count == 1 } {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set low_count [expr { $count / 2 }]
  set cut [expr { round([llength $points] * double($low_count) / $count) }]
  concat [bisect [lrange $sorted 0 [expr { $cut - 1 }]] $low_count] \
    [bisect [lrange $sorted $cut end] [expr { $count - $low_count }]]
}

# strips of four cell rows, run alternately east and west
proc serpentine { points strip } {
  set order {}
  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr { [lindex $point 1] / $strip }] $point
  }
  foreach key [lsort -integer [dict keys $strips]] {
    set direction [expr { $key % 2 ? "-decreasing" : "-increasing" }]
    foreach point [lsort -integer $direction -index 0 [dict get $strips $key]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

proc net_of_output { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by clock domain
set flops [scan_flops]
set domains [dict create]
foreach inst $flops {
  set clock [clock_domain $inst]
  if { $clock == "" } {
    utl::error FLW 940 "clock of [$inst getName] traces to no port"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
}
set first_stages [sync_first_stages $flops [read_sync_instances]]

# chains: each domain's flops split by location, numbered from the south
set chains {}
foreach { clock count } $::env(SCAN_CHAINS) {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 941 "no scan flop on $clock"
  }
  set parts {}
  foreach part [bisect [dict get $domains $clock] $count] {
    set centre_y [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part] }]
    lappend parts [list $centre_y $part]
  }
  foreach part [lsort -integer -index 0 $parts] {
    lappend chains [list $clock [serpentine [lindex $part 1] [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]]]
  }
  dict unset domains $clock
}
if { [dict size $domains] > 0 } {
  utl::error FLW 942 "scan flops on clocks without chains: [dict keys $domains]"
}

# a chain must not end on a synchronizer's first stage
set stitched {}
foreach chain $chains {
  lassign $chain clock order
  set last [expr { [llength $order] - 1 }]
  for { set position $last } { $position >= 0 } { incr position -1 } {
    if { [lsearch -exact $first_stages [[lindex $order $position] getName]] < 0 } {
      break
    }
  }
  if { $position < 0 } {
    utl::error FLW 943 "a chain on $clock holds only synchronizer first stages"
  }
  if { $position != $last } {
    set keep [lindex $order $position]
    set order [lreplace $order $position $position [lindex $order $last]]
    lset order $last $keep
  }
  lappend stitched [list $clock $order]
}

# stitch scan_in[i] -> chain i -> scan_out[i]; the scan outputs lose their ties
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set old_nets {}
set index 0
foreach chain $stitched {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 944 "no scan port pair for chain $index"
  }
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [net_of_output $inst Q]
    puts $chain_file "$index $position [$inst getName]"
    incr position
  }
  set old [$scan_out getNet]
  if { $old != "NULL" } {
    $scan_out disconnect
    lappend old_nets $old
  }
  $scan_out connect $previous
  incr index
}
close $chain_file

# ties and nets that drove only the scan outputs
foreach net [lsort -unique $old_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set used 0
      foreach output [$cell getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [$output getNet] != $net } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $cell
      }
    }
    odb::dbNet_destroy $net
  }
}

utl::info FLW 945 "stitched [llength $stitched] scan chains into $::env(SCAN_CHAIN_FILE)"
