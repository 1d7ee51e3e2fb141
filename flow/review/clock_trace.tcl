# clk_core's tree traced sink by sink at the slow corner: for every register clock pin and SRAM clock
# pin, the cells from the sink back to the clock mux's output, with the late arrival at each cell's
# output; one line a sink, for scripts/review/clock_trace.py
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRACE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CLE_MODE)
set ::clock_tree_built 1
set_mode $mode
read_sdc $::env(CLE_SDC)
set_propagated_clock [all_clocks]
if { ![file exists $::env(TRACE_SPEF)] } {
  puts "FAIL no parasitics $::env(TRACE_SPEF)"
  exit 1
}
read_spef $::env(TRACE_SPEF)

set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend sinks $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
  if { [get_property $pin lib_pin_name] in { clk rclk wclk } } {
    lappend sinks $pin
  }
}
if { [llength $sinks] == 0 } {
  puts "FAIL no clk_core sinks"
  exit 1
}

# the driver of the net on a pin, and the clock input of the driving cell
proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach p [get_pins -quiet -of_objects $net] {
    if { [get_property $p direction] eq "output" } {
      return $p
    }
  }
  return ""
}
proc clock_input { cell } {
  foreach name { A CLK I } {
    set p [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if { $p ne "" } {
      return $p
    }
  }
  return ""
}

set out [open $::env(TRACE_OUT) w]
set traced 0
foreach sink $sinks {
  set path {}
  set pin $sink
  set ended 0
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set drv [driver_of $pin]
    if { $drv eq "" } {
      break
    }
    set cell [get_cells -of_objects $drv]
    set master [get_property $cell ref_name]
    lappend path [format "%s:%s:%.1f" [get_full_name $cell] $master [get_property $drv arrival_max_rise]]
    # the clock mux's output is the root of clk_core
    if { [get_full_name $drv] eq "u_clock_mux/u_scan_mux/Y" } {
      set ended 1
      break
    }
    set pin [clock_input $cell]
    if { $pin eq "" } {
      break
    }
  }
  puts $out "[get_full_name $sink]\t[format %.1f [get_property $sink arrival_max_rise]]\t$ended\t[join $path { }]"
  incr traced
}
close $out
puts "clock trace: mode $mode, corner slow, $traced sinks, parasitics $::env(TRACE_SPEF)"
