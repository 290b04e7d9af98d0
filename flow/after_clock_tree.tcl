# port budgets follow the tree's mean latency, so the constraints are read
# again before any timing repair
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
estimate_parasitics -placement

# the tree keeps its cells: repair would otherwise size clock buffers down
# for area, which put 0.9 ns into the routed tree
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
