foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# the port budgets refer to the register at the tree's mean latency, which
# the SDC finds from the extracted tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -map_hpins -digits 4 $::env(VIEWS_MODE_SDC)
