# Instances clocked through the lane array's shadow gates: the gate copies' clock trees below
# them (buffers and delay cells) and the registers they clock, one name a line, for the
# estimate of power at the specification's block length. Fails when no shadow gate is found.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set found [dict create]
set queue {}
set gates 0
foreach inst [$block getInsts] {
  if { [string match *u_shadow_gate* [$inst getName]] && [string match *dlclkp* [[$inst getMaster] getName]] } {
    dict set found [$inst getName] gate
    lappend queue $inst
    incr gates
  }
}
if { $gates == 0 } {
  puts "FAIL: no shadow gate in $::env(CHECK_DB)"
  exit 1
}
while { [llength $queue] > 0 } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set next [$load getInst]
      set name [$next getName]
      if { [dict exists $found $name] } {
        continue
      }
      set master [[$next getMaster] getName]
      if { [regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv)_} $master] } {
        dict set found $name tree
        lappend queue $next
      } elseif { [[$load getMTerm] getName] == "CLK" } {
        dict set found $name register
      }
    }
  }
}
set file [open $::env(CHECK_OUT) w]
set counts [dict create gate 0 tree 0 register 0]
dict for {name kind} $found {
  puts $file "$kind\t$name"
  dict incr counts $kind
}
close $file
puts "shadow-clocked: [dict get $counts gate] gate copies, [dict get $counts tree] tree cells, [dict get $counts register] registers"
