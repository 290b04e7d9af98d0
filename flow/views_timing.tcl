foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Cut resistances are set as sign-off sets them. The base's database
# carries the platform's values and a database read from DEF carries none,
# which put the two revisions' clock arrivals 25 ps apart at ss.
if { [llength $::env(VIEWS_VIA_OHMS)] == 0 || [llength $::env(VIEWS_VIA_OHMS)] % 2 } {
  utl::error FLW 1012 "VIEWS_VIA_OHMS must pair cut layers with resistances"
}
foreach {layer ohms} $::env(VIEWS_VIA_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extraction hands its result to the timer only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name quail_acq_$::env(VIEWS_CORNER) -cell_name quail_acq $::env(VIEWS_LIB)
