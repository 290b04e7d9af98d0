source [file join [file dirname [info script]] before_legalize.tcl]

# the tree builder builds only below the drawn taps: on the taps, on every
# group driver and gate, and on the register clock
set tree_nets [list reg_clk]
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set master [[$driver getInst] getMaster]
  if { [string match clock_tap_* [$net getName]] || [string match clock_group_* [$net getName]]
       || [string match *dlclkp* [$master getName]] } {
    lappend tree_nets [$net getName]
  }
}
utl::info FLW 973 "tree built on [llength $tree_nets] nets"
set ::env(CTS_ARGS) "-clk_nets {$tree_nets} $::env(CTS_TREE_ARGS)"
