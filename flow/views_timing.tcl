foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# extraction hands its result to the timer only through a SPEF
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name quail_acq_$::env(VIEWS_CORNER) -cell_name quail_acq $::env(VIEWS_LIB)
