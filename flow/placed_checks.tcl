foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set failures 0
proc fail { message } {
  upvar failures failures
  puts "FAIL: $message"
  incr failures
}

# endpoints without a constraint; the count is also in the log
check_setup -verbose -unconstrained_endpoints

# macros: placed, inside the die, on the manufacturing and site grids,
# and clear of one another
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { ([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight] } {
    fail "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  fail "no macro found"
}

# legal placement of every cell
if { [catch { check_placement -verbose } result] } {
  fail "placement is not legal: $result"
}

# supplies: every supply pin on a net, and each supply net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  fail "$open_pins supply pins are unconnected"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } result] || !$result } {
      fail "supply net [$net getName] is not one connected grid"
    }
  }
}

puts "placed checks: [llength $macros] macros, $failures failures"
if { $failures > 0 } {
  exit 1
}
