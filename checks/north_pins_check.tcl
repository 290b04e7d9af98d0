foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# pin order
set file [open $::env(CHECK_PIN_ORDER)]
if { [gets $file] != "pin,direction,x_um,layer,order" } {
  puts "FAIL: $::env(CHECK_PIN_ORDER) does not start with the header pin,direction,x_um,layer,order"
  exit 1
}
set rows {}
while { [gets $file line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  set fields [split $line ,]
  if { [llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]
       || ![string is integer -strict [lindex $fields 4]] } {
    puts "FAIL: unreadable line in $::env(CHECK_PIN_ORDER): $line"
    exit 1
  }
  lappend rows $fields
}
close $file
set rows [lsort -integer -index 4 $rows]
set position 0
foreach row $rows {
  if { [lindex $row 4] != [incr position] } {
    fail "the order column does not run from 1 to [llength $rows]"
    break
  }
}

set listed [lsort [lmap row $rows { lindex $row 0 }]]
set ports [lsort [lmap bterm [$block getBTerms] {
  if { ![string match trk_* [$bterm getName]] } continue
  $bterm getName
}]]
if { $listed != $ports } {
  fail "the order lists [llength $listed] pins and the layout has [llength $ports] tracking ports, or their names differ"
}

# each pin as listed: one shape on the north edge, on its layer, centred on its x
foreach row $rows {
  lassign $row name direction x layer order
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    fail "$name is not a port of the layout"
    continue
  }
  if { [string tolower [$bterm getIoType]] != $direction } {
    fail "$name is an [string tolower [$bterm getIoType]] port, the order says $direction"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] != 1 } {
    fail "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMax] != [$die yMax] } {
    fail "$name is not on the north edge"
  }
  if { [[$box getTechLayer] getName] != $layer } {
    fail "$name is on [[$box getTechLayer] getName], the order says $layer"
  }
  if { $centre != round($x * $dbu) } {
    fail [format "%s is at x = %.3f um, the order puts it at %.3f um" $name [expr { $centre / double($dbu) }] $x]
  }
}

# order from the north-east corner: the tracking pins come first, each west of the one before
set north {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] == [$die yMax] } {
        lappend north [list [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      }
    }
  }
}
set north [lrange [lsort -integer -decreasing -index 1 $north] 0 [expr { [llength $rows] - 1 }]]
foreach row $rows pin $north {
  lassign $row name
  lassign $pin found
  if { $found != $name } {
    fail "pin [lindex $row 4] from the north-east corner is $found, the order says $name"
  }
}

if { $failures > 0 } {
  puts "north pin check: $failures failures"
  exit 1
}
puts "north pin check: [llength $rows] pins in order on the north edge"
