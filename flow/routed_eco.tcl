# last repair on the routed database, judged as sign-off judges it: max RC
# at the slow corner and min RC at the fast one, with the kit's via
# resistances. Extraction drops the router's patch wires from the database
# of its session, so the wires are extracted in sessions of their own and
# read back as SPEF
set rules [dict create slow $::env(ECO_RC_SLOW) fast $::env(ECO_RC_FAST)]
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/5_route_$corner.spef
  set extract $::env(RESULTS_DIR)/5_route_$corner.tcl
  set file [open $extract w]
  puts $file "read_db $::env(RESULTS_DIR)/5_route.odb"
  foreach {layer ohms} $::env(ECO_VIA_OHMS) {
    puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file [dict get $rules $corner]"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit $extract >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::info FLW 970 [format "routed: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

# slew and capacitance are repaired with a margin, since sign-off's reading
# of a few long nets came out up to 0.09 ns slower than this one; the
# database is routed again and written only if a cell changed
proc cell_list { } {
  lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] [[$inst getMaster] getName] }
}
remove_fillers
set cells_before [cell_list]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
if { $setup_before < 0 || $hold_before < 0 } {
  repair_timing_helper
}
source [file join [file dirname [info script]] before_legalize.tcl]
detailed_placement
global_route -end_incremental
if { [cell_list] != $cells_before } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 971 "routed database repaired and written again"
}
