# gatesyn script, run by tools/synth.mk with its settings in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner first so that its units hold, then the SRAM views
read_liberty $::env(SYNTH_SLOW_LIB)
foreach lib $::env(SYNTH_SRAM_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# cells that the sky130hd platform bars
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# sources
set parameters {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# registers as written, for the register-by-register check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# flat optimisation, with each cell grouped under its unit so that counts and placement regions can find it
set_keep_hierarchy -all -across

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the scan flops that layout swaps in cost each path about 0.18 ns, so synthesis keeps that on top
# of the specified uncertainty. The SDC that goes on to layout is unchanged.
set_clock_uncertainty -setup [expr {0.37 + 0.18}] [all_clocks]

# the RTL places its clock gates, and one held open by a constant must stay too
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages

# netlist
write_netlist -flat -paths $out/$top.v
write_register_record $reports/registers.tsv

# reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_check_types -violators > $reports/design_rules.txt

# logic cells by unit, buffers and ties aside
set counts [dict create]
set total 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro] || [get_property $cell is_buffer]} {
        continue
    }
    if {[string match sky130_fd_sc_hd__conb_* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $cell]
    set unit top
    if {[regexp {^([^./]+)[./]} $name -> level]} {
        regsub {\[[0-9]+\]$} $level {} unit
    }
    dict incr counts $unit
    incr total
}
set summary [open $reports/unit_cells.txt w]
foreach unit [lsort [dict keys $counts]] {
    puts $summary [format "%-24s %8d" $unit [dict get $counts $unit]]
}
puts $summary [format "%-24s %8d" total $total]
close $summary
