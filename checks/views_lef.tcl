# the block's abstract read back with the technology LEF, against the ports
# of the routed netlist
set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design quail_acq
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster quail_acq]
if { $master eq "NULL" } {
  puts "FAIL: $::env(CHECK_LEF) has no macro quail_acq"
  exit 1
}
if { [$master getType] ne "BLOCK" } {
  fail "quail_acq is of class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]

# edge and layer of each port group; the tracking pins move with the revision
lassign $::env(CHECK_TRACK_PINS) track_edge track_layer
if { $track_edge ni {north east south west} || $track_layer eq "" } {
  puts "FAIL: CHECK_TRACK_PINS is \"$::env(CHECK_TRACK_PINS)\", not an edge and a layer"
  exit 1
}
set placement [list \
  {trk_*} $track_edge $track_layer \
  {reg_*} south met2 \
  {smp_clk smp_rst_n} north met2 \
  {scan_*} west met3]

# signal pins against the ports
set ports 0
set track_pins 0
foreach port [[ord::get_db_block] getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  set name [$port getName]
  set pin [$master findMTerm $name]
  if { $pin eq "NULL" } {
    fail "port $name has no pin in the abstract"
    continue
  }
  if { [$pin getIoType] ne [$port getIoType] } {
    fail "pin $name is [$pin getIoType], the port is [$port getIoType]"
  }
  set expected ""
  foreach {patterns edge layer} $placement {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected [list $edge $layer]
        break
      }
    }
    if { $expected ne "" } {
      break
    }
  }
  set shapes 0
  foreach mpin [$pin getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set edges {}
      if { [$box xMin] == 0 } { lappend edges west }
      if { [$box xMax] == $width } { lappend edges east }
      if { [$box yMin] == 0 } { lappend edges south }
      if { [$box yMax] == $height } { lappend edges north }
      if { $expected eq "" } {
        fail "pin $name belongs to no port group"
      } elseif { [lindex $expected 0] ni $edges || $layer ne [lindex $expected 1] } {
        fail "pin $name lies on $layer at the [join $edges /] edge, not on [lindex $expected 1] at the [lindex $expected 0] edge"
      }
    }
  }
  if { $shapes == 0 } {
    fail "pin $name has no shape"
  } elseif { [string match {trk_*} $name] } {
    incr track_pins
  }
}

set signal_pins 0
set supply_pins {}
foreach pin [$master getMTerms] {
  if { [$pin getSigType] in {POWER GROUND} } {
    set layers {}
    set straps 0
    foreach mpin [$pin getMPins] {
      foreach box [$mpin getGeometry] {
        incr straps
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if { [dict keys $layers] ne "met5" } {
      fail "supply pin [$pin getName] lies on [dict keys $layers], not on met5 alone"
    }
    lappend supply_pins "[$pin getName] ([$pin getSigType], $straps straps)"
  } else {
    incr signal_pins
    if { [[ord::get_db_block] findBTerm [$pin getName]] eq "NULL" } {
      fail "pin [$pin getName] is no port of the design"
    }
  }
}
if { $signal_pins != $ports } {
  fail "$signal_pins signal pins for $ports ports"
}
if { $track_pins == 0 } {
  fail "no tracking pin in the abstract"
}
if { [llength $supply_pins] != 2 } {
  fail "[llength $supply_pins] supply pins, not VDD and VSS"
}

# obstructions on the signal layers alone, each over the core
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
if { [lsort [dict keys $obstructed]] ne {met1 met2 met3 met4} } {
  fail "obstructions on [lsort [dict keys $obstructed]], not on met1 to met4"
}

puts [format "abstract: %.2f x %.2f um, %d signal pins for %d ports, supply %s, obstructions on %s" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $signal_pins $ports [join $supply_pins {, }] \
  [join [lsort [dict keys $obstructed]] {, }]]
puts "abstract: $track_pins tracking pins, each expected on $track_layer at the $track_edge edge"
if { $failures } {
  puts "views: $failures abstract checks failed"
  exit 1
}
puts "views: abstract passed"
