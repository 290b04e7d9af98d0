proc scan_master_for { master } {
  set name [$master getName]
  if { ![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $name -> prefix base size] } {
    return ""
  }
  set db [ord::get_db]
  foreach candidate [list ${prefix}s${base}_$size ${prefix}s${base}_1] {
    set scan_master [$db findMaster $candidate]
    if { $scan_master != "NULL" } {
      return $scan_master
    }
  }
  utl::error FLW 901 "no scan twin for $name"
}

proc is_scan_flop { inst } {
  set master [$inst getMaster]
  expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_scan_flop $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

# the driver of a net: {iterm ITERM}, {port BTERM} or nothing
proc net_driver { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port $bterm]
    }
  }
  return ""
}

proc input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the clock port that a clock pin traces back to through buffers,
# inverters and clock gates
proc clock_domain { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" } {
    set pin [$inst findITerm CLK_N]
  }
  for { set depth 0 } { $depth < 64 } { incr depth } {
    lassign [net_driver [$pin getNet]] kind driver
    if { $kind == "" } {
      return ""
    }
    if { $kind == "port" } {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if { $clock_pin == "NULL" } {
      set inputs [input_iterms $cell]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set pin $clock_pin
  }
  return ""
}

# instances of the synchronizer modules, one hierarchical path a line
proc read_sync_instances { } {
  set paths {}
  if { [info exists ::env(SCAN_SYNC_INSTANCES)] && [file exists $::env(SCAN_SYNC_INSTANCES)] } {
    set file [open $::env(SCAN_SYNC_INSTANCES)]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if { $line != "" } {
        lappend paths $line
      }
    }
    close $file
  } else {
    utl::error FLW 902 "SCAN_SYNC_INSTANCES does not name a list of synchronizer instances"
  }
  return $paths
}

proc plain_name { name } {
  string map {"\\" ""} $name
}

proc sync_instance_of { inst paths } {
  set name [plain_name [$inst getName]]
  foreach path $paths {
    if { [string first "$path." $name] == 0 || [string first "$path/" $name] == 0 } {
      return $path
    }
  }
  return ""
}

# first stage: a synchronizer flop whose D is not fed, through buffers,
# by another flop of the same synchronizer
proc sync_first_stages { flops paths } {
  set first {}
  foreach inst $flops {
    set path [sync_instance_of $inst $paths]
    if { $path == "" } {
      continue
    }
    set pin [$inst findITerm D]
    set fed_inside 0
    for { set depth 0 } { $depth < 8 } { incr depth } {
      lassign [net_driver [$pin getNet]] kind driver
      if { $kind != "iterm" } {
        break
      }
      set cell [$driver getInst]
      if { [is_scan_flop $cell] || [string match "*__df*" [[$cell getMaster] getName]] } {
        set fed_inside [expr { [sync_instance_of $cell $paths] == $path }]
        break
      }
      set inputs [input_iterms $cell]
      if { [llength $inputs] != 1 } {
        break
      }
      set pin [lindex $inputs 0]
    }
    if { !$fed_inside } {
      lappend first [$inst getName]
    }
  }
  return $first
}
