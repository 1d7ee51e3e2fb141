foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# the parasitics come first, so that the mean clock arrival is taken on extracted wires, and
# again after the constraints, because a load set after them is timed wrongly until then
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set written $::env(HANDOFF_WORK)/constraints.sdc
write_sdc -digits 6 $written

# early and late arrival of each reference pin, and of each generated clock at its source pin
set file [open $written]
set text [read $file]
close $file
set wanted {}
foreach { - clock pin } [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set wanted [list reference $clock $pin] 1
}
foreach { - clock pin } [regexp -all -inline {create_generated_clock -name (\S+) [^\n]*\[get_pins \{([^\}]+)\}\]} $text] {
  dict set wanted [list source $clock $pin] 1
}
set out [open $::env(HANDOFF_WORK)/arrivals.tsv w]
foreach key [dict keys $wanted] {
  lassign $key role clock pin
  with_output_to_variable report { report_arrival -digits 6 [get_pins $pin] }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late] } {
    error "no rising arrival of $clock at $pin"
  }
  puts $out [join [list $role $clock $pin $early $late] \t]
}
close $out
