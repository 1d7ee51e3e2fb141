proc fail { message } {
  puts "FAIL $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# slow corner libraries
set lib_dir [setting SPARE_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
foreach vt { RVT LVT } {
  foreach group { AO INVBUF OA SEQ SIMPLE } {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*]
    if { [llength $files] != 1 } {
      fail "expected one $group $vt SS library in $lib_dir, found [llength $files]"
    }
    if { [catch { read_liberty [lindex $files 0] } message] } {
      fail "cannot read [lindex $files 0]: $message"
    }
  }
}

# candidate masters
set period 903.53
set lengths [setting SPARE_LENGTHS { 0 10 20 30 40 60 }]
if { [lsearch -exact $lengths 0] < 0 } {
  fail "the lengths must include 0 um for the direct reference"
}
set gates [setting SPARE_GATES { INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 AO22x1 }]
set flops [setting SPARE_FLOPS { SDFHx1 DFFASRHQNx1 DFFLQNx1 }]
set masters {}
foreach suffix { R L } {
  foreach base [concat $gates $flops] {
    set master ${base}_ASAP7_75t_$suffix
    if { [get_lib_cells -quiet */$master] eq "" } {
      fail "no library cell $master"
    }
    lappend masters $master
  }
}
set driver INVx2_ASAP7_75t_R
set launch DFFHQNx1_ASAP7_75t_R
set load_cell [setting SPARE_LOAD INVx2_ASAP7_75t_R]
set load_pin A
if { [get_lib_pins -quiet */$load_cell/D] ne "" } {
  set load_pin D
}

# every pin of a gate is tried on its own instance, the other inputs left open
proc pins_of { master direction } {
  set names {}
  foreach pin [get_lib_pins */$master/*] {
    if { [get_property $pin direction] eq $direction } {
      lappend names [get_property $pin name]
    }
  }
  return $names
}

# test netlist
set build [setting SPARE_DIR build/spare_cost]
file mkdir $build
set cases {}
set lines {}
set index 0
foreach length $lengths {
  dict set cases $index [list direct $driver - - $length]
  lappend lines "  $launch launch_$index (.CLK(clk), .D(), .QN(q_$index));"
  lappend lines "  $driver drive_$index (.A(q_$index), .Y(in_$index));"
  lappend lines "  $load_cell load_$index (.$load_pin\(in_$index));"
  incr index
  foreach master $masters {
    set output [lindex [pins_of $master output] 0]
    if { [lsearch -exact $flops [lindex [split $master _] 0]] >= 0 } {
      set kind flop
      set inputs D
    } else {
      set kind gate
      set inputs [pins_of $master input]
    }
    foreach input $inputs {
      dict set cases $index [list $kind $master $input $output $length]
      set clock [expr { $kind eq "flop" ? ".CLK(clk), " : "" }]
      lappend lines "  $launch launch_$index (.CLK(clk), .D(), .QN(q_$index));"
      lappend lines "  $driver drive_$index (.A(q_$index), .Y(in_$index));"
      lappend lines "  $master spare_$index ($clock.$input\(in_$index), .$output\(out_$index));"
      lappend lines "  $load_cell load_$index (.$load_pin\(out_$index));"
      incr index
    }
  }
}
set verilog [open $build/spare_cost.v w]
puts $verilog "module spare_cost (clk);\n  input clk;"
puts $verilog [join $lines \n]
puts $verilog "endmodule"
close $verilog

# distributed wires, six pi sections a wire
set resistance 0.0323151
set capacitance 0.173323
set sections 6
proc write_wire { spef net from to length } {
  global resistance capacitance sections
  if { $length == 0 } {
    return
  }
  set section_r [expr { $resistance * $length / $sections }]
  set section_c [expr { $capacitance * $length / $sections }]
  set nodes [list $from]
  for { set i 1 } { $i < $sections } { incr i } {
    lappend nodes $net:$i
  }
  lappend nodes $to
  puts $spef "\n*D_NET $net [expr { $capacitance * $length }]\n*CONN\n*I $from O\n*I $to I\n*CAP"
  set count 0
  foreach node $nodes {
    set share [expr { ($node eq $from || $node eq $to) ? 0.5 : 1.0 }]
    puts $spef "[incr count] $node [expr { $share * $section_c }]"
  }
  puts $spef "*RES"
  for { set i 0 } { $i < $sections } { incr i } {
    puts $spef "[expr { $i + 1 }] [lindex $nodes $i] [lindex $nodes [expr { $i + 1 }]] $section_r"
  }
  puts $spef "*END"
}

set spef [open $build/spare_cost.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_cost\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY"
dict for { index entry } $cases {
  lassign $entry kind master input output length
  if { $kind eq "direct" } {
    write_wire $spef in_$index drive_$index:Y load_$index:$load_pin $length
  } else {
    write_wire $spef in_$index drive_$index:Y spare_$index:$input $length
    write_wire $spef out_$index spare_$index:$output load_$index:$load_pin $length
  }
}
close $spef

read_verilog $build/spare_cost.v
link_design spare_cost
create_clock -name clk -period $period [get_ports clk]
set_clock_transition 30 [get_clocks clk]
read_spef $build/spare_cost.spef

# timing is updated by the first report, before any property is read
report_checks -path_delay max -group_path_count 1000 -format end > $build/ends.rpt

proc arrival { pin } {
  set value [expr { max([get_property [get_pins $pin] arrival_max_rise], [get_property [get_pins $pin] arrival_max_fall]) }]
  if { abs($value) > 1e6 } {
    fail "no arrival at $pin"
  }
  return $value
}

proc slew { pin transition } {
  return [get_property [get_pins $pin] slew_max_$transition]
}

proc edge_delay { from to transition { role "" } } {
  set worst ""
  foreach edge [concat {*}[get_timing_edges -from [get_pins $from] -to [get_pins $to]]] {
    if { $role ne "" && [string first " $role" [get_full_name $edge]] < 0 } {
      continue
    }
    set delay [get_property $edge delay_max_$transition]
    if { $worst eq "" || $delay > $worst } {
      set worst $delay
    }
  }
  if { $worst eq "" } {
    fail "no timing edge $from to $to $role"
  }
  return $worst
}

proc wire_delay { from to length } {
  set delay [expr { max([edge_delay $from $to rise], [edge_delay $from $to fall]) }]
  if { $length > 0 && $delay <= 0 } {
    fail "no parasitics on the wire $from to $to"
  }
  return $delay
}

# driver input slew must sit in the 20 to 40 ps window
set slew_low 1e9
set slew_high 0
dict for { index entry } $cases {
  foreach transition { rise fall } {
    set value [slew drive_$index/A $transition]
    set slew_low [expr { min($slew_low, $value) }]
    set slew_high [expr { max($slew_high, $value) }]
  }
}
if { $slew_low < 20 || $slew_high > 40 } {
  fail [format "driver input slew %.1f to %.1f ps is outside 20 to 40 ps" $slew_low $slew_high]
}

# measure every case, keeping the worst input pin of each master
set direct {}
set results {}
dict for { index entry } $cases {
  lassign $entry kind master input output length
  if { $kind eq "direct" } {
    dict set direct $length [arrival load_$index/$load_pin]
    continue
  }
  set spare spare_$index
  set wire_in [wire_delay drive_$index/Y $spare/$input $length]
  set wire_out [wire_delay $spare/$output load_$index/$load_pin $length]
  set out_rise [edge_delay $spare/$output load_$index/$load_pin rise]
  set out_fall [edge_delay $spare/$output load_$index/$load_pin fall]
  set load_slew [expr { max([slew load_$index/$load_pin rise], [slew load_$index/$load_pin fall]) }]
  if { $kind eq "flop" } {
    # a flop costs its setup on the way in and its clock to output on the way out
    set stage_rise [edge_delay $spare/CLK $spare/$output rise]
    set stage_fall [edge_delay $spare/CLK $spare/$output fall]
    set capture [expr { max([get_property [get_pins $spare/$input] arrival_max_rise] + [edge_delay $spare/CLK $spare/$input rise setup], [get_property [get_pins $spare/$input] arrival_max_fall] + [edge_delay $spare/CLK $spare/$input fall setup]) }]
    set path [expr { $capture + max($stage_rise + $out_rise, $stage_fall + $out_fall) }]
  } else {
    set stage_rise [edge_delay $spare/$input $spare/$output rise]
    set stage_fall [edge_delay $spare/$input $spare/$output fall]
    set path [arrival load_$index/$load_pin]
  }
  set key [list $master $length]
  if { [dict exists $results $key] } {
    lassign [dict get $results $key] old_rise old_fall old_in old_out old_slew old_path
    set stage_rise [expr { max($stage_rise, $old_rise) }]
    set stage_fall [expr { max($stage_fall, $old_fall) }]
    if { $old_path >= $path } {
      lassign [list $old_in $old_out $old_slew $old_path] wire_in wire_out load_slew path
    }
  }
  dict set results $key [list $stage_rise $stage_fall $wire_in $wire_out $load_slew $path]
}

# the table
puts [format "spare cost at SS, clock %.2f ps, driver %s with input slew %.1f to %.1f ps, load %s/%s" $period $driver $slew_low $slew_high $load_cell $load_pin]
puts [format "%-26s %4s %7s %7s %7s %7s %7s %7s %6s %8s %6s" master L_um rise_ps fall_ps wire_in wire_out slew_ld cost_ps cost_% vs_0um_ps vs_0_%]
foreach master $masters {
  foreach length $lengths {
    lassign [dict get $results [list $master $length]] stage_rise stage_fall wire_in wire_out load_slew path
    set cost [expr { $path - [dict get $direct $length] }]
    set worst [expr { $path - [dict get $direct 0] }]
    puts [format "%-26s %4s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.2f %8.1f %6.2f" $master $length $stage_rise $stage_fall $wire_in $wire_out $load_slew $cost [expr { 100 * $cost / $period }] $worst [expr { 100 * $worst / $period }]]
  }
}
