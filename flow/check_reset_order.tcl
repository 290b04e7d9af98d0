foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design -no_black_boxes quail_acq

# functional mode
set_case_analysis 0 [get_ports scan_mode]

# The timing graph is walked from each reset pin instead of asking for paths, because a path
# search reports no falling edge at a clear pin (no recovery or removal check times it) and so
# misses the asynchronous assertion itself. get_fanout stops at every register, so it is no help
# either. The walk needs no clocks and takes no exceptions.
set through_roles {wire combinational {Reg Clk to Q} {Reg Set/Clr} {Latch En to Q} {Latch D to Q}
  {tristate enable} {tristate disable}}
set self_roles {width period}
set resets {smp_rst_n u_smp_reset_sync reg_rst_n u_reg_reset_sync}
set listed_limit 20

set report [open $::env(CHECK_REPORT) w]
set endpoint_total 0
set outside_total 0
set unreached 0
set failures 0

dict for {reset sync} $resets {
  set start [[sta::top_instance] find_pin $reset]
  if {$start eq "NULL"} {
    error "the netlist has no port $reset"
  }
  set queue [$start vertices]
  set came_from [dict create]
  foreach vertex $queue {
    dict set came_from $vertex {}
  }

  # every arc that case analysis leaves enabled, clear and preset arcs too
  set endpoints {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set vertex [lindex $queue $index]
    set checked 0
    set onward 0
    set iterator [$vertex in_edge_iterator]
    while {[$iterator has_next]} {
      set role [[$iterator next] role]
      if {$role ni $through_roles && $role ni $self_roles} {
        set checked 1
      }
    }
    $iterator finish
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      set role [$edge role]
      if {$role in $self_roles} {
        continue
      }
      if {$role ni $through_roles} {
        set checked 1
        continue
      }
      set onward 1
      if {[$edge is_disabled_constant]} {
        continue
      }
      set next [$edge to]
      if {![dict exists $came_from $next]} {
        dict set came_from $next $vertex
        lappend queue $next
      }
    }
    $iterator finish
    if {[[$vertex pin] is_load] && ($checked || !$onward)} {
      lappend endpoints $vertex
    }
  }

  # synchronizer pins and the rest; the register port's alive flag takes the captured reset,
  # since it only feeds a synchronizer into the register domain
  set own_pins [format {^%s[./](first_stage|second_stage)(\$[^/]*)?/RESET_B$|^%s[./](second_stage|port_stage)(\$[^/]*)?/D$} \
    $sync $sync]
  if {$reset eq "smp_rst_n"} {
    append own_pins {|^u_reg_port[./](smp_alive|alive_count)(\[[0-9]+\])?(\$[^/]*)?/(RESET_B|D)$}
    append own_pins {|^u_reg_port[./]u_smp_alive_sync[./]first_stage(\$[^/]*)?/D$}
  }
  set inside {}
  set outside {}
  set outside_vertices [dict create]
  foreach vertex $endpoints {
    set name [string map {\\ ""} [get_full_name [$vertex pin]]]
    if {[regexp $own_pins $name]} {
      lappend inside $name
    } else {
      lappend outside $name
      dict set outside_vertices $name $vertex
    }
  }
  set inside [lsort $inside]
  set outside [lsort $outside]
  incr endpoint_total [llength $endpoints]
  incr outside_total [llength $outside]
  foreach name $inside {
    puts $report "$reset $name inside"
  }
  foreach name $outside {
    puts $report "$reset $name outside"
  }

  puts "$reset: [llength $endpoints] endpoints, [llength $inside] of them in $sync"
  foreach name $inside {
    puts "  $name"
  }
  if {[llength $inside] == 0} {
    puts "FAIL: $reset reaches no pin of $sync"
    incr unreached
    incr failures
  }
  if {[llength $outside]} {
    puts "FAIL: $reset reaches [llength $outside] endpoints outside $sync:"
    incr failures
    foreach name [lrange $outside 0 [expr {$listed_limit - 1}]] {
      puts "  $name"
    }
    if {[llength $outside] > $listed_limit} {
      puts "  and [expr {[llength $outside] - $listed_limit}] more in $::env(CHECK_REPORT)"
    }

    # route to the first, traced back
    set route {}
    set vertex [dict get $outside_vertices [lindex $outside 0]]
    while {$vertex ne ""} {
      set route [linsert $route 0 [string map {\\ ""} [get_full_name [$vertex pin]]]]
      set vertex [dict get $came_from $vertex]
    }
    puts "  route: [join $route { > }]"
  }
}
close $report

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "reset order: $endpoint_total endpoints from [dict size $resets] reset pins,\
  $outside_total outside the synchronizers, $unreached reaching no synchronizer: $verdict"
if {$failures} {
  exit 1
}
