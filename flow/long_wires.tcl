# scan_mode is held by case analysis in the flow, so the nets behind it (the reset bypass and the
# SRAM chip-select hold) carry no transition for the timer, and the flow's repair left their
# loads alone while sign-off still judged their slew. Design rules are repaired once more with
# scan_mode free, then it is held again.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
