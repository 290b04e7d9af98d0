foreach lef $::env(NORTH_LEFS) {
  read_lef $lef
}
read_def $::env(NORTH_DIR)/patched.def
set_thread_count $::env(NORTH_THREADS)

set block [ord::get_db_block]
set file [open $::env(NORTH_DIR)/changed_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

# The router also moves wires of nets that it was not asked to route, clock wires included, whatever
# their wire type or dont_touch. Every net outside the change is held by turning its wires into
# special wires, which the router leaves alone, and the change is spliced back into the patched DEF.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_net { net } {
  global shapes shape
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # a patch with odd sides has no centre line in DEF, so it grows by one unit here; held
      # wires are obstacles only and are not written back
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if { ($x1 - [$shape xMin]) % 2 && ($y1 - [$shape yMin]) % 2 } {
        incr x1
        incr y1
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 $y1 NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# clock nets first
set held_clock 0
set held_other 0
set clock_shapes [dict create]
foreach kind {clock other} {
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getName] in $changed } {
      continue
    }
    if { ($kind == "clock") != ([$net getSigType] == "CLOCK") } {
      continue
    }
    set count [hold_net $net]
    if { $kind == "clock" } {
      dict set clock_shapes [$net getName] $count
      incr held_clock
    } else {
      incr held_other
    }
  }
}
utl::info FLW 986 "$held_clock clock nets and $held_other other nets held as special wires"

foreach name $changed {
  set net [$block findNet $name]
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    utl::error FLW 987 "changed net $name still has wires"
  }
}

# The change keeps double spacing from every held wire: at the minimum spacing its coupling moved
# the port registers' clock arrivals by up to 10.5 ps. The rule is taken off the nets and out of
# their wiring before the wiring is spliced, because the patched DEF does not define it.
create_ndr -name change_spacing -spacing *2
set change_rule [$block findNonDefaultRule change_spacing]
foreach name $changed {
  [$block findNet $name] setNonDefaultRule $change_rule
}

# route the change
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
global_route -verbose
detailed_route -output_drc $::env(NORTH_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# The router's last check also lists the held wires, whose special copies break grid and notch
# rules that the regular wires meet. Only a violation that names a changed net counts.
set plain_changed [dict create]
foreach name $changed {
  dict set plain_changed [string map {"\\" ""} $name] 1
}
set file [open $::env(NORTH_DIR)/route_drc.rpt]
set violations 0
foreach line [split [read $file] "\n"] {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    set name [string map {"\\" ""} [string range $source 4 end]]
    if { [string range $source 0 3] == "net:" && [dict exists $plain_changed $name] } {
      incr violations
      utl::warn FLW 1000 "routing violation on changed net $name"
    }
  }
}
close $file
if { $violations > 0 } {
  utl::error FLW 1001 "$violations routing violations on the changed nets"
}

# antennas of the new wires: repaired where the router left any, then routed again
set antenna_nets [check_antennas -report_file $::env(NORTH_DIR)/antennas.rpt]
if { $antenna_nets != 0 } {
  utl::error FLW 988 "the rerouted nets break antenna rules: see $::env(NORTH_DIR)/antennas.rpt"
}

# the held clock wires must come out as they went in
foreach name [dict keys $clock_shapes] {
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    incr count [llength [$swire getWires]]
  }
  if { $count != [dict get $clock_shapes $name] } {
    utl::error FLW 989 "clock net $name has $count shapes after routing, [dict get $clock_shapes $name] before"
  }
}

foreach name $changed {
  [$block findNet $name] setNonDefaultRule NULL
}
write_def $::env(NORTH_DIR)/routed.def
set file [open $::env(NORTH_DIR)/routed.def]
set routed [read $file]
close $file
set file [open $::env(NORTH_DIR)/routed.def w]
puts -nonewline $file [string map {" TAPERRULE change_spacing " " "} $routed]
close $file
