source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the mode's constraints alone, behind the built tree
set mode $::env(CLE_MODE)
set ::clock_tree_built 1
set_mode $mode
read_sdc $::env(CLE_SDC)
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/6_final.spef
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  set spef $::env(CLOCK_SPEF)
  if { ![file exists $spef] } {
    puts "FAIL no parasitics $spef"
    exit 1
  }
}
if { $stage eq "6_final" && [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# sinks: register clock pins and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
  if { [get_property $pin lib_pin_name] in { clk rclk wclk } } {
    dict set sinks [get_full_name $pin] $pin
  }
}

set source [dict get { func_hi clk_hi func_lo clk_lo scan_shift clk_scan } $mode]
set first [lindex [dict keys $sinks] 0]
set late_min [get_property [dict get $sinks $first] arrival_max_rise]
set late_max $late_min
set early_min [get_property [dict get $sinks $first] arrival_min_rise]
set late_min_pin $first
set late_max_pin $first
set macro_late {}
set register_late {}
dict for { name pin } $sinks {
  set late [get_property $pin arrival_max_rise]
  set early_min [expr { min($early_min, [get_property $pin arrival_min_rise]) }]
  if { $late < $late_min } {
    set late_min $late
    set late_min_pin $name
  }
  if { $late > $late_max } {
    set late_max $late
    set late_max_pin $name
  }
  if { [string match *u_macro/* $name] } {
    lappend macro_late [format "%s %.1f" $name $late]
  } else {
    lappend register_late $late
  }
}
set skew [expr { $late_max - $late_min }]
set insertion_limit $::env(CLOCK_MAX_INSERTION)
set skew_limit $::env(CLOCK_MAX_SKEW)

puts "clock report: mode $mode, corner slow, parasitics $parasitics"
puts "clk_core sinks: [dict size $sinks] (SRAM clock pins [llength $macro_late])"
puts [format "insertion from %s: min %.1f ps (%s), max %.1f ps (%s)" $source $late_min $late_min_pin $late_max $late_max_pin]
puts [format "skew over all sinks: %.1f ps (late arrivals); early to late spread %.1f ps" $skew [expr { $late_max - $early_min }]]
puts [format "registers alone: %.1f to %.1f ps" [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late]]
foreach line $macro_late {
  puts "  SRAM clock $line ps"
}
set failed 0
foreach { what value limit } [list insertion $late_max $insertion_limit skew $skew $skew_limit] {
  if { $value < $limit } {
    puts [format "PASS %s %s %.1f ps < %s ps" $mode $what $value $limit]
  } else {
    puts [format "FAIL %s %s %.1f ps >= %s ps" $mode $what $value $limit]
    set failed 1
  }
}
if { $failed } {
  exit 1
}
