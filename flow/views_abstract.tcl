read_db $::env(VIEWS_DB)

set full $::env(VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $full

# The abstract blocks every layer in use, met5 and the wells included. The
# top connects to the supply straps on met5, so only the obstructions on the
# signal layers are kept.
set signal_layers {met1 met2 met3 met4}
set source [open $full]
set target [open $::env(VIEWS_LEF) w]
set in_obstructions 0
set dropping 0
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { $in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set dropping [expr { $layer ni $signal_layers }]
  } elseif { $in_obstructions && [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
    set dropping 0
  }
  if { !$dropping } {
    puts $target $line
  }
}
close $source
close $target
file delete $full
