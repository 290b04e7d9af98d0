source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set scan_master [scan_master_for [$inst getMaster]]
  if { $scan_master == "" } {
    continue
  }

  # keep the name and every connection, then add the scan enable;
  # SCD stays open until the chains are stitched
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "replaced $swapped flops by their scan twins"
