foreach lef $::env(NORTH_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(NORTH_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(NORTH_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(NORTH_DIR)/6_final.def
set block [ord::get_db_block]

# the spliced layout is legal and every signal net with two or more pins is routed
check_placement -verbose
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  utl::error FLW 990 "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}

# written before extraction, and kept only if the tracking paths meet timing
write_db $::env(NORTH_DIR)/6_final.odb.tmp
write_verilog $::env(NORTH_DIR)/6_final.v.tmp

# tracking paths at both corners on extracted wires, as the routed repair
# judges them; each corner is extracted in a session of its own, because
# extraction drops the router's patch wires from the database of its session
set ::clock_tree_built 1
read_sdc $::env(NORTH_SDC)
foreach corner {slow fast} rules [list $::env(ECO_RC_SLOW) $::env(ECO_RC_FAST)] {
  set spef $::env(NORTH_DIR)/6_final_$corner.spef
  set extract $::env(NORTH_DIR)/extract_$corner.tcl
  set file [open $extract w]
  foreach lef $::env(NORTH_LEFS) {
    puts $file "read_lef $lef"
  }
  puts $file "read_def $::env(NORTH_DIR)/6_final.def"
  foreach {layer ohms} $::env(ECO_VIA_OHMS) {
    puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $rules"
  puts $file "write_spef $spef"
  close $file
  exec [info nameofexecutable] -no_init -exit $extract >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}

set inputs [get_ports {trk_sample* trk_handoff_ready}]
set outputs [get_ports {trk_handoff[*] trk_handoff_valid}]
report_checks -from $inputs -path_delay max -corner slow -format full_clock_expanded
report_checks -to $outputs -path_delay max -corner slow -format full_clock_expanded
report_checks -from $inputs -path_delay min -corner fast
report_checks -to $outputs -path_delay min -corner fast
report_worst_slack -max
report_worst_slack -min

# The pin nets are neither sized nor buffered, because the trial base met both corners with
# margin. A base on which they fail stops here rather than handing on a layout that misses.
set failing 0
foreach corner {slow fast} check {max min} {
  set from_slack [get_property [lindex [find_timing_paths -from $inputs -path_delay $check -corner $corner] 0] slack]
  set to_slack [get_property [lindex [find_timing_paths -to $outputs -path_delay $check -corner $corner] 0] slack]
  utl::info FLW 991 [format "%s %s: from the tracking inputs %.3f ns, to the tracking outputs %.3f ns" \
    $corner [expr { $check == "max" ? "setup" : "hold" }] $from_slack $to_slack]
  if { $from_slack < 0 || $to_slack < 0 } {
    incr failing
  }
}
set worst_slew 0
foreach port [get_ports {trk_handoff[*] trk_handoff_valid}] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]
  set worst_slew [expr { max($worst_slew, [get_property $driver slew_max]) }]
}
utl::info FLW 991 [format "slowest slew at a tracking output driver %.3f ns" $worst_slew]
if { $failing > 0 } {
  utl::error FLW 992 "the tracking paths fail at $failing corner checks: size or buffer their pin nets"
}
file rename -force $::env(NORTH_DIR)/6_final.odb.tmp $::env(NORTH_DIR)/6_final.odb
file rename -force $::env(NORTH_DIR)/6_final.v.tmp $::env(NORTH_DIR)/6_final.v
