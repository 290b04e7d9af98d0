# breaks one floorplan rule of each kind in a copy of the placed design
read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]

# bank B5 upright in row B
foreach inst [$block getInsts] {
  if { [string match {*g_bank?\[5?\].u_bank.u_sram} [$inst getName]] } {
    set bank $inst
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# a cell on top of that bank
set box [$bank getBBox]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    $inst setLocation [expr { [$box xMin] + 20000 }] [expr { [$box yMin] + 20000 }]
    break
  }
}

# a tracking input on the west edge
set pin [lindex [[$block findBTerm {trk_sample[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 0 1000000 1000 1000300

# the register-clock chain joined to a sample-clock chain: chain 15's first
# flop takes its scan input from the end of chain 0
set chain_0_end [[[$block findBTerm {scan_out[0]}] getNet] getName]
set scan_in_15 [[$block findBTerm {scan_in[15]}] getNet]
foreach iterm [$scan_in_15 getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm connect [$block findNet $chain_0_end]
  }
}

# chain 14 carried on into the first stage of the request synchronizer, and
# ended there
foreach inst [$block getInsts] {
  if { [string match {*u_request_sync.first_stage*} [$inst getName]] } {
    set first_stage $inst
  }
}
set chain_14_last [[[[$block findBTerm {scan_out[14]}] getNet] getFirstOutput] getInst]
while { [$chain_14_last findITerm Q] == "NULL" } {
  set chain_14_last [[[[$chain_14_last findITerm A] getNet] getFirstOutput] getInst]
}
foreach iterm [[[$first_stage findITerm Q] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    $iterm disconnect
  }
}
[$first_stage findITerm SCD] connect [[$chain_14_last findITerm Q] getNet]

# a core a fifth taller than the design needs
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr { [$core yMin] + [$core dy] * 6 / 5 }]]

write_db $::env(CHECK_BAD_DB)
