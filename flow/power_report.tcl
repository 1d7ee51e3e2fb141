set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
file mkdir $out

proc power_fail {message} {
  puts "power $::run: FAIL $message"
  exit 1
}

# typical corner, every threshold voltage, and the macros
set_cmd_units -time ps
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# the mode's clocks, propagated on the routed tree
set ::clock_tree_built 1
set ::env(CLE_MODE) $::env(POWER_MODE)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# net toggles of the simulation's window
# The simulator writes the nets of the scope but no pins of the cells, so each net's count is given to
# every pin on it. Names are compared without their escapes.
set saif [open $::env(POWER_SAIF)]
set path {}
set timescale ""
set duration ""
set scope [split $::env(POWER_SCOPE) /]
array set toggles {}
array set high {}
set unknown 0.0
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> count unit]} {
    set timescale [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1.0e6} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend path "(NET"
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[lindex $path end] eq "(NET" && [lrange $path 0 end-1] eq $scope} {
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
      power_fail "unparsed line in $::env(POWER_SAIF): $line"
    }
    set name [string map {\\ {}} $name]
    set toggles($name) $tc
    set high($name) $t1
    set unknown [expr {$unknown + $tx}]
  }
}
close $saif
if {$timescale eq "" || $duration eq "" || $duration == 0} {
  power_fail "no timescale or duration in $::env(POWER_SAIF)"
}
if {[array size toggles] == 0} {
  power_fail "no nets under scope $::env(POWER_SCOPE) in $::env(POWER_SAIF)"
}
set window_ps [expr {$duration * $timescale}]
if {abs($window_ps / 1000.0 - $::env(POWER_WINDOW_NS)) > 0.001 * $::env(POWER_WINDOW_NS)} {
  power_fail [format "the activity covers %.1f ns, the run asks for %.1f ns" [expr {$window_ps / 1000.0}] $::env(POWER_WINDOW_NS)]
}

set nets 0
set pins 0
set missed_pins 0
set missed [open $out/unannotated.txt w]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set net_pins [get_pins -quiet -of_objects $net]
  if {![info exists toggles($name)]} {
    incr missed_pins [llength $net_pins]
    puts $missed $name
    continue
  }
  set density [expr {$toggles($name) / $window_ps}]
  set duty [expr {double($high($name)) / $duration}]
  if {[llength $net_pins]} {
    set_power_activity -pins $net_pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  incr nets
  incr pins [llength $net_pins]
}
close $missed
set share [expr {100.0 * $pins / max(1, $pins + $missed_pins)}]
set unknown_pct [expr {100.0 * $unknown / ([array size toggles] * double($duration))}]
puts [format "power %s: window %.1f ns, %d nets, %d of %d pins annotated (%.2f%%), nets unknown %.1f%% of the time" $run \
  [expr {$window_ps / 1000.0}] $nets $pins [expr {$pins + $missed_pins}] $share $unknown_pct]
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  power_fail "only [format %.2f $share]% of the pins have activity, $::env(POWER_MIN_ANNOTATED)% needed (list in $out/unannotated.txt)"
}
report_activity_annotation > $out/annotation.rpt

# clock gates: toggles of each gated clock in the window
set open_gates {}
set gates [open $out/gates.txt w]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]]]
  set count [expr {[info exists toggles($name)] ? $toggles($name) : "none"}]
  puts $gates "[string map {\\ {}} [get_full_name $gate]] $count"
  if {$count ne "0"} {
    lappend open_gates [string map {\\ {}} [get_full_name $gate]]
  }
}
close $gates
if {$::env(POWER_GATES_SHUT) && [llength $open_gates]} {
  power_fail "[llength $open_gates] clock gates toggle in the idle window: [join $open_gates {, }]"
}

# power by group, in mW
report_power -digits 6 > $out/power.rpt
set report [open $out/power.rpt]
set groups {}
while {[gets $report line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [lmap value [list $internal $switching $leakage $total] { expr {1000.0 * $value} }]
  }
}
close $report
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    power_fail "report_power gave no $group line (see $out/power.rpt)"
  }
}

# power by unit, the first level of each instance's name
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt
set report [open $out/instances.rpt]
set units {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name] &&
      [string is double -strict $total]} {
    set name [string map {\\ {}} $name]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "outside the units"}]
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + 1000.0 * $total}]
  }
}
close $report
set unit_file [open $out/units.tsv w]
puts $unit_file "unit\ttotal_mw"
foreach {unit milliwatts} [lsort -stride 2 -index 1 -real -decreasing $units] {
  puts $unit_file [format "%s\t%.3f" $unit $milliwatts]
}
close $unit_file

# the sign-off adds a flat allowance to every macro instance
set allowance 0.0
set macros {}
foreach entry $::env(POWER_MACRO_MW) {
  lassign [split $entry =] master milliwatts
  set cells [get_cells -quiet -filter "ref_name == $master"]
  if {[llength $cells] == 0} {
    power_fail "no instance of $master, which has a macro allowance"
  }
  set allowance [expr {$allowance + [llength $cells] * $milliwatts}]
  lappend macros {*}$cells
}
if {[llength $macros] == 0} {
  power_fail "no macro allowance given"
}
report_power -instances $macros -digits 6 > $out/macros.rpt

lassign [dict get $groups Total] internal switching leakage total
set figures [open $out/figures.tsv w]
puts $figures [join {run window_ns total_mw internal_mw switching_mw leakage_mw clock_mw sequential_mw combinational_mw macro_mw allowance_mw total_with_allowance_mw unknown_pct} \t]
puts $figures [join [list $run [format %.1f [expr {$window_ps / 1000.0}]] {*}[lmap value [list $total $internal $switching $leakage \
  [lindex [dict get $groups Clock] 3] [lindex [dict get $groups Sequential] 3] [lindex [dict get $groups Combinational] 3] \
  [lindex [dict get $groups Macro] 3] $allowance [expr {$total + $allowance}]] { format %.3f $value }] [format %.1f $unknown_pct]] \t]
close $figures
puts [format "power %s: %.2f mW (internal %.2f, switching %.2f, leakage %.2f; clock %.2f, macros %.2f), %.2f mW with the macro allowance of %.1f mW" \
  $run $total $internal $switching $leakage [lindex [dict get $groups Clock] 3] [lindex [dict get $groups Macro] 3] \
  [expr {$total + $allowance}] $allowance]
