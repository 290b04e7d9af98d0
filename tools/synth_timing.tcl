# laypnr script: slow-corner timing of the synthesized netlist before placement. Wires are
# left out, and repair_design buffers the nets that synthesis leaves to layout, since their
# unbuffered loads would hide every other path.

foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

set_max_fanout 16 [current_design]
repair_design

set reports $::env(TIMING_REPORTS)
report_worst_slack -max > $reports/timing_summary.txt
report_tns >> $reports/timing_summary.txt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/timing_summary.txt
report_checks -path_delay max -group_path_count 1000 -format end > $reports/timing_endpoints.txt
report_checks -path_delay max -group_path_count 200 -fields {fanout cap slew} > $reports/timing_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/timing_hold.txt
