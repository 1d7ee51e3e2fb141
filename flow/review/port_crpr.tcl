# Hold of each port's first register, with the clock reconvergence pessimism that the session's timer
# removes, for comparing two timers on the same layout, libraries, parasitics and constraints.
# PORT_CRPR_LIBS: Liberty files; PORT_CRPR_DB: the layout database, or where it is empty, PORT_CRPR_LEFS
# and PORT_CRPR_DEF (for a timer that cannot read the database); PORT_CRPR_SPEF: its parasitics;
# PORT_CRPR_SDCS: constraints, read in order; PORT_CRPR_PORTS: input ports;
# PORT_CRPR_ENDS: a file of "port endpoint" lines, written where it does not exist (from the
# ports' worst hold paths) and read where it does; PORT_CRPR_TIMER: the timer's name in the table;
# PORT_CRPR_OUT: the table (port, endpoint, startpoint, slack, pessimism removed, hold time, in ps).
foreach lib $::env(PORT_CRPR_LIBS) {
  read_liberty $lib
}
if {$::env(PORT_CRPR_DB) ne ""} {
  read_db $::env(PORT_CRPR_DB)
} else {
  foreach lef $::env(PORT_CRPR_LEFS) {
    read_lef $lef
  }
  read_def $::env(PORT_CRPR_DEF)
}
set ::clock_tree_built 1
read_spef $::env(PORT_CRPR_SPEF)
foreach sdc $::env(PORT_CRPR_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(PORT_CRPR_SPEF)

set timer $::env(PORT_CRPR_TIMER)
set ends_file $::env(PORT_CRPR_ENDS)
set ends {}
if {[file exists $ends_file]} {
  set file [open $ends_file]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      error "port_crpr: unparsed line in $ends_file: $line"
    }
    lappend ends $line
  }
  close $file
} else {
  foreach name $::env(PORT_CRPR_PORTS) {
    set paths [find_timing_paths -from [get_ports $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "port_crpr: no hold path from $name"
    }
    lappend ends [list $name [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
  set file [open $ends_file w]
  foreach end $ends {
    puts $file $end
  }
  close $file
}

set out [open $::env(PORT_CRPR_OUT) w]
puts $out "timer\tport\tendpoint\tstartpoint\tslack_ps\tcrpr_ps\thold_ps"
foreach end $ends {
  lassign $end name pin
  set report $::env(PORT_CRPR_OUT).rpt
  report_checks -to [get_pins $pin] -path_delay min -format full_clock_expanded -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach what {startpoint slack crpr hold} pattern {
    {Startpoint: (\S+)} {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism}
    {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time}
  } {
    if {![regexp -line $pattern $text -> value]} {
      error "port_crpr: no $what in the hold report to $pin:\n$text"
    }
    set $what $value
  }
  puts $out [join [list $timer $name $pin $startpoint $slack $crpr $hold] \t]
  puts "port_crpr $timer $name: slack $slack ps, pessimism removed $crpr ps (from $startpoint)"
}
close $out
