# drivers of the output ports named by KEPT_PORT_BUFFERS
proc kept_port_buffers { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" || ![string match $::env(KEPT_PORT_BUFFERS) [$bterm getName]] } {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if { $driver != "NULL" } {
      lappend names [[$driver getInst] getName]
    }
  }
  return $names
}
