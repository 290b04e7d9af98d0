# mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
    error "quail_acq.sdc: mode $sdc_mode is neither func nor shift"
}

# sample clock
if {$sdc_mode eq "shift"} {
    set smp_period 40.0
} else {
    set smp_period 12.2189
}
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]

# register clock
if {$sdc_mode eq "shift"} {
    set reg_period 40.0
} else {
    set reg_period 20.0
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# clock margins
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take twice the derate of the cells
set sram_cells [get_lib_cells -quiet {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# test controls
if {$sdc_mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
set in_flow [expr {[info exists ::env(SDC_TEST_CONTROLS)] && $::env(SDC_TEST_CONTROLS) eq "free"
        && ![info exists ::env(SIGNOFF_MODE)] && ![info exists ::SIGNOFF_MODE]}]

# scan_mode is static in each mode: low in functional operation, high while the chains shift. Left
# free, its paths through the reset bypass into every reset pin and port register were timed as if
# it switched.
set_case_analysis $test_level [get_ports scan_mode]

# scan_en stays free in the shift mode, so that its tree to every scan flop is timed at the shift
# clock. The flow sets SDC_TEST_CONTROLS=free to leave it free in the functional mode as well, so
# that the net is buffered and the shift paths repaired at the sample period.
if {$sdc_mode eq "func" && !$in_flow} {
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets at ss. The flow reads
# their views without it, and every net is held to 0.5 ns instead, the limit of the other SRAM inputs.
set_max_transition 0.5 [current_design]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_edge [at_mean_arrival smp_clk]
set reg_edge [at_mean_arrival reg_clk]
if {$sdc_mode eq "shift"} {
    set tracking_share 0.45
} else {
    set tracking_share 0.55
}
set register_share 0.45
set test_share 0.45

# tracking interface
set trk_inputs [get_ports {trk_sample[*] trk_sample_valid trk_handoff_ready}]
set trk_outputs [get_ports {trk_handoff[*] trk_handoff_valid}]
set_input_delay {*}$smp_edge -max [expr {$tracking_share * $smp_period}] $trk_inputs
set_input_delay {*}$smp_edge -min 0.0 $trk_inputs
set_output_delay {*}$smp_edge -max [expr {$tracking_share * $smp_period}] $trk_outputs
set_output_delay {*}$smp_edge -min 0.0 $trk_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max [expr {$register_share * $reg_period}] $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max [expr {$register_share * $reg_period}] $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# scan chains, fifteen on smp_clk and chain 15 on reg_clk
set smp_scan_inputs {}
set smp_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend smp_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend smp_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$smp_edge -max [expr {$test_share * $smp_period}] $smp_scan_inputs
set_input_delay {*}$smp_edge -min 0.0 $smp_scan_inputs
set_output_delay {*}$smp_edge -max [expr {$test_share * $smp_period}] $smp_scan_outputs
set_output_delay {*}$smp_edge -min 0.0 $smp_scan_outputs
set reg_scan_input [get_ports {scan_in[15]}]
set reg_scan_output [get_ports {scan_out[15]}]
set_input_delay {*}$reg_edge -max [expr {$test_share * $reg_period}] $reg_scan_input
set_input_delay {*}$reg_edge -min 0.0 $reg_scan_input
set_output_delay {*}$reg_edge -max [expr {$test_share * $reg_period}] $reg_scan_output
set_output_delay {*}$reg_edge -min 0.0 $reg_scan_output

# scan controls reach both domains, and -add_delay keeps both clocks when the file is read again after the tree.
# The flow gives them the sample clock alone: on reg_clk their paths into the sample domain would count as
# crossings, with 3.2 ns of the functional period for the whole scan-enable tree.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$smp_edge -max [expr {$test_share * $smp_period}] -add_delay $test_controls
set_input_delay {*}$smp_edge -min 0.0 -add_delay $test_controls
if {!$in_flow} {
    set_input_delay {*}$reg_edge -max [expr {$test_share * $reg_period}] -add_delay $test_controls
    set_input_delay {*}$reg_edge -min 0.0 -add_delay $test_controls
}

# resets
# smp_rst_n reaches only the clears of its synchronizer, which re-times it on smp_clk before any other flop, so its path only has to settle within one sample period
set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n]
# the synchronizer, not a hold check, decides when the release of smp_rst_n is seen
set_false_path -hold -from [get_ports smp_rst_n]
# reg_rst_n reaches only the clears of its synchronizer, which re-times it on reg_clk before any other flop, so its path only has to settle within one register period
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# the synchronizer, not a hold check, decides when the release of reg_rst_n is seen
set_false_path -hold -from [get_ports reg_rst_n]

# crossings
# the register-port request and the register side's alive flag enter the sample domain through two-flop
# synchronizers, and the address, data and write flag are held while the request is high, so one sample period bounds every path
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks smp_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks smp_clk]
# the acknowledge and the sample side's alive flag return through two-flop synchronizers,
# and the read data are held while the acknowledge is high, so one register period bounds every path
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks reg_clk]
