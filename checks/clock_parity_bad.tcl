# a copy of the layout with the first parity stage taken out, so that its
# last stage and every sink below it keep the falling edge
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set stage [$block findInst clock_parity_stage_0]
if { $stage == "NULL" } {
  utl::error FLW 1020 "the layout has no parity stage"
}
set feed [[$stage findITerm A] getNet]
set output [[$stage findITerm Y] getNet]
$stage setDoNotTouch 0
$feed setDoNotTouch 0
$output setDoNotTouch 0
foreach iterm [$output getITerms] {
  if { [$iterm isInputSignal] } {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $feed
  }
}
odb::dbInst_destroy $stage
write_db $::env(CHECK_BAD_DB)
