source [file join [file dirname [info script]] before_legalize.tcl]

# the tree builder builds only the leaf levels below the gates and drivers
# that do not drive their registers directly, and the register clock
set tree_nets [list reg_clk]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match clock_driver_* [$inst getName]] && ![string match *dlclkp* $master] } {
    continue
  }
  if { [odb::dbBoolProperty_find $inst clock_direct] != "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
utl::info FLW 973 "tree built on [llength $tree_nets] nets"
set ::env(CTS_ARGS) "-clk_nets {$tree_nets} $::env(CTS_TREE_ARGS)"
