# release 1.6 plan: the class of every instance of a routed layout, for the idle-power breakdown
# (scripts/review/idle_breakdown.py sums the power runs' instances.rpt by these classes).
# CLASS_DB (layout .odb), CLASS_OUT (tab-separated: instance, master, unit, class).
# Classes:
#   clock gate                  the integrated clock gates
#   clock tree above gates      buffers and inverters of clk_core's tree between the clock mux and the gates
#                               or the ungated flip-flops
#   clock tree below gates      buffers and inverters that a gate's output drives, directly or through others
#   clock tree ring             buffers and inverters of clk_ring's and clk_scan's trees
#   register ungated UNIT       flip-flops and latches whose clock comes from clk_core without a gate
#   register gated UNIT         flip-flops and latches behind a gate
#   register word clocks UNIT   flip-flops on clk_hi or clk_lo (the clock mux)
#   register ring UNIT          flip-flops on clk_ring or clk_scan
#   hold sample bus             delay and buffer cells whose chain starts at adc_data or adc_valid, or at
#                               an isolation cell behind them
#   isolation cells             the sample bus's isolation cells (release 1.6)
#   hold macro inputs           other delay cells (HB*) whose chain ends at a macro pin
#   hold register inputs        other delay cells (HB*) and the flow's hold buffers (hold*) elsewhere
#   input buffer sample bus     the flow's port buffers on adc_data and adc_valid
#   input buffer other ports    the other port buffers
#   repair buffers              the flow's electrical and timing repair buffers
#   logic UNIT                  every other cell with a function, by unit ("top" where synthesis left no
#                               unit in the name)
#   macro                       the SRAMs
#   physical                    fill, tap, tie and decap cells and the spares
# A chain is followed through buffers and inverters only. The capture's cells count as unit
# u_front/u_capture, apart from the rest of u_front.
read_db $::env(CLASS_DB)
set block [ord::get_db_block]

proc is_buf {master} { return [regexp {^(BUF|HB|INV)} $master] }
proc is_seq {master} { return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] }
proc unit_of {name} {
  if { [string match {u_front*u_capture*} $name] } { return u_front/u_capture }
  set i [string first / $name]
  if { $i > 0 } { return [string map {\\ {}} [string range $name 0 [expr {$i - 1}]]] }
  return top
}
proc driver_of {net} {
  foreach t [$net getITerms] { if { [$t isOutputSignal] } { return $t } }
  return ""
}
proc input_of {inst} {
  foreach t [[set inst] getITerms] { if { [$t isInputSignal] } { return $t } }
  return ""
}

# origin of a net through buffers and inverters: {gate NAME}, {port NAME}, {cell NAME}
array set origin {}
proc origin_of {net} {
  global origin
  set key [$net getName]
  if { [info exists origin($key)] } { return $origin($key) }
  set drv [driver_of $net]
  if { $drv eq "" } {
    set bt [lindex [$net getBTerms] 0]
    set result [expr { $bt eq "" ? {none none} : [list port [$bt getName]] }]
  } else {
    set inst [$drv getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set result [list gate [$inst getName]]
    } elseif { [is_buf $master] } {
      set in [input_of $inst]
      set result [expr { $in eq "" || [$in getNet] eq "NULL" ? {none none} : [origin_of [$in getNet]] }]
    } else {
      set result [list cell [$inst getName]]
    }
  }
  set origin($key) $result
  return $result
}

# clock nets: every net that reaches a clock pin of a flip-flop, a gate or a macro through buffers
array set clock_net {}
proc mark_clock {net} {
  global clock_net
  set key [$net getName]
  if { [info exists clock_net($key)] } { return }
  set clock_net($key) 1
  set drv [driver_of $net]
  if { $drv eq "" } { return }
  set inst [$drv getInst]
  if { [is_buf [[$inst getMaster] getName]] } {
    set in [input_of $inst]
    if { $in ne "" && [$in getNet] ne "NULL" } { mark_clock [$in getNet] }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach term { CLK clk } {
    set it [$inst findITerm $term]
    if { $it ne "NULL" && [$it getNet] ne "NULL" } { mark_clock [$it getNet] }
  }
}

# the root of clk_core: the clock mux's output cell, found as the origin of a flip-flop clock in
# u_estimate_ctrl, which is never gated
set core_root ""
foreach inst [$block getInsts] {
  if { [string match {u_estimate_ctrl*} [$inst getName]] && [is_seq [[$inst getMaster] getName]] } {
    set o [origin_of [[$inst findITerm CLK] getNet]]
    if { [lindex $o 0] eq "cell" } { set core_root [lindex $o 1]; break }
  }
}
if { $core_root eq "" } { error "no root of clk_core found from u_estimate_ctrl" }
puts "idle classes: clk_core root $core_root"

proc hold_class {inst} {
  set in [input_of $inst]
  set o [expr { $in eq "" || [$in getNet] eq "NULL" ? {none none} : [origin_of [$in getNet]] }]
  if { [lindex $o 0] eq "port" && [regexp {^adc_(data|valid)} [lindex $o 1]] } { return "hold sample bus" }
  if { [lindex $o 0] eq "cell" && [string match {*u_capture*g_iso*} [lindex $o 1]] } { return "hold sample bus" }
  if { [lindex $o 0] eq "cell" } {
    set src [[ord::get_db_block] findInst [lindex $o 1]]
    if { $src ne "NULL" && [regexp {^input} [$src getName]] } {
      set sin [input_of $src]
      set so [origin_of [$sin getNet]]
      if { [regexp {^adc_(data|valid)} [lindex $so 1]] } { return "hold sample bus" }
    }
  }
  # follow forward to the chain's end
  set cur $inst
  for { set i 0 } { $i < 64 } { incr i } {
    set out ""
    foreach t [$cur getITerms] { if { [$t isOutputSignal] } { set out $t } }
    if { $out eq "" || [$out getNet] eq "NULL" } { break }
    set next ""
    foreach t [[$out getNet] getITerms] {
      if { [$t isInputSignal] } {
        set m [[$t getInst] getMaster]
        if { [$m getType] eq "BLOCK" } { return "hold macro inputs" }
        if { [is_buf [$m getName]] } { set next [$t getInst] }
      }
    }
    if { $next eq "" } { break }
    set cur $next
  }
  return "hold register inputs"
}

set out [open $::env(CLASS_OUT) w]
puts $out "instance\tmaster\tunit\tclass"
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set m [$inst getMaster]
  set master [$m getName]
  set unit [unit_of $name]
  set out_net ""
  foreach t [$inst getITerms] { if { [$t isOutputSignal] && [$t getNet] ne "NULL" } { set out_net [$t getNet] } }
  if { [$m getType] eq "BLOCK" } {
    set class macro
  } elseif { [regexp {^spare_} $name] } {
    set class physical
  } elseif { [regexp {^ICG} $master] } {
    set class "clock gate"
  } elseif { [is_seq $master] } {
    set ck [$inst findITerm CLK]
    if { $ck eq "NULL" || [$ck getNet] eq "NULL" } {
      set class physical
    } else {
      set o [origin_of [$ck getNet]]
      if { [lindex $o 0] eq "gate" } {
        set class "register gated $unit"
      } elseif { [lindex $o 0] eq "cell" && [lindex $o 1] eq $core_root } {
        set class "register ungated $unit"
      } elseif { [lindex $o 0] eq "port" && [regexp {^clk_(hi|lo)$} [lindex $o 1]] } {
        set class "register word clocks $unit"
      } else {
        set class "register ring $unit"
      }
    }
  } elseif { $out_net eq "" || [regexp {^(FILL|TAP|DECAP|TIE)} $master] } {
    set class physical
  } elseif { [is_buf $master] && [info exists clock_net([$out_net getName])] } {
    set o [origin_of $out_net]
    if { [lindex $o 0] eq "gate" } {
      set class "clock tree below gates"
    } elseif { [lindex $o 0] eq "cell" && [lindex $o 1] eq $core_root } {
      set class "clock tree above gates"
    } else {
      set class "clock tree ring"
    }
  } elseif { [regexp {^input} $name] && [is_buf $master] } {
    set o [origin_of [[input_of $inst] getNet]]
    set class [expr { [regexp {^adc_(data|valid)} [lindex $o 1]] ? "input buffer sample bus" : "input buffer other ports" }]
  } elseif { [regexp {^HB} $master] || ([regexp {^hold} $name] && [is_buf $master]) } {
    set class [hold_class $inst]
  } elseif { [string match {*u_capture*g_iso*} $name] } {
    set class "isolation cells"
  } elseif { [regexp {^(rebuffer|split|wire|remap|load_slew|max_cap|max_length)} $name] && [is_buf $master] } {
    set class "repair buffers"
  } else {
    set class "logic $unit"
  }
  puts $out [join [list [string map {\\ {}} $name] $master $unit $class] \t]
  dict incr counts $class
}
close $out
foreach {class n} [lsort -stride 2 -index 0 $counts] { puts [format "idle classes: %6d %s" $n $class] }

# wire of the always-on tree: the clock nets that the root drives through buffers alone, up to the gates
# and the ungated registers, as half-perimeter and, where routed, as wire length
set nets 0
set hpwl 0.0
set routed 0.0
foreach net [$block getNets] {
  if { ![info exists clock_net([$net getName])] } { continue }
  set o [origin_of $net]
  if { [lindex $o 0] ne "cell" || [lindex $o 1] ne $core_root } { continue }
  incr nets
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    set bb [[$it getInst] getBBox]
    lappend xs [expr { ([$bb xMin] + [$bb xMax]) / 2.0 }]
    lappend ys [expr { ([$bb yMin] + [$bb yMax]) / 2.0 }]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set hpwl [expr { $hpwl + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0 }]
  set wire [$net getWire]
  if { $wire ne "NULL" } { set routed [expr { $routed + [$wire getLength] / 1000.0 }] }
}
puts [format "idle classes: always-on tree of clk_core: %d nets, %.1f um half-perimeter, %.1f um routed" $nets $hpwl $routed]
