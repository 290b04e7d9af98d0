foreach lef $::env(NORTH_LEFS) {
  read_lef $lef
}
read_def $::env(NORTH_BASE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pin order
set file [open $::env(NORTH_PIN_ORDER)]
set header [gets $file]
if { $header != "pin,direction,x_um,layer,order" } {
  utl::error FLW 980 "$::env(NORTH_PIN_ORDER) does not start with the header pin,direction,x_um,layer,order"
}
set order {}
while { [gets $file line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  lassign [split $line ,] name direction x layer position
  lappend order [list $name $direction $x $layer $position]
}
close $file

# every tracking port is listed once, with its direction
set listed [lsort [lmap row $order { lindex $row 0 }]]
set ports [lsort [lmap bterm [$block getBTerms] {
  if { ![string match trk_* [$bterm getName]] } continue
  $bterm getName
}]]
if { $listed != $ports } {
  utl::error FLW 981 "the pin order lists [llength $listed] pins and the design has [llength $ports] tracking ports, or their names differ"
}
foreach row $order {
  lassign $row name direction
  set type [string tolower [[$block findBTerm $name] getIoType]]
  if { $type != $direction } {
    utl::error FLW 982 "$name is an $type port, and the pin order says $direction"
  }
}

# positions on the layer's tracks, clear of the other north pins
set north_pins {}
foreach bterm [$block getBTerms] {
  if { [string match trk_* [$bterm getName]] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] == [$die yMax] } {
        lappend north_pins [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
}
set clearance [expr { round($::env(NORTH_PIN_CLEARANCE) * $dbu) }]
foreach row $order {
  lassign $row name direction x layer
  set x_dbu [expr { round($x * $dbu) }]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $x_dbu ni [$grid getGridX] } {
    utl::error FLW 983 "$name at x = $x um is off the $layer tracks"
  }
  foreach {other other_x} $north_pins {
    if { abs($other_x - $x_dbu) < $clearance } {
      utl::error FLW 984 "$name at x = $x um lies within $::env(NORTH_PIN_CLEARANCE) um of $other"
    }
  }
}

# pins to the north edge; their nets lose their wires and are routed again
set die_top [expr { [$die yMax] / double($dbu) }]
set changed {}
foreach row $order {
  lassign $row name direction x layer
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.14 1.0} \
    -force_to_die_boundary
  set net [[$block findBTerm $name] getNet]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed [$net getName]
}
utl::info FLW 985 "[llength $order] tracking pins moved to the north edge"

set file [open $::env(NORTH_DIR)/changed_nets.txt w]
puts $file [join $changed "\n"]
close $file
write_def $::env(NORTH_DIR)/patched.def
