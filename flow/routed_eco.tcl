# last repair on the routed database. Extraction drops the router's patch
# wires from the database it runs in, so the parasitics come from a second
# session and are read here as SPEF
set spef $::env(RESULTS_DIR)/5_route_eco.spef
set extract $::env(RESULTS_DIR)/5_route_eco_extract.tcl
set file [open $extract w]
puts $file "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $spef"
close $file
exec $::env(OPENROAD_EXE) -no_init -exit $extract >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
utl::info FLW 970 [format "routed: setup %.3f ns, hold %.3f ns, %d slew violations" \
  $setup_before $hold_before $slew_before]

if { $setup_before < 0 || $hold_before < 0 || $slew_before > 0 } {
  remove_fillers
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
