# release 1.6: hold at the sample bus pins, per corner, in func_hi and func_lo: the capture's first-stage
# clock arrival, the worst hold slack of the pin paths and the cells between each pin and its register.
# HOLD_DB, HOLD_SPEF, HOLD_SDC, HOLD_MODE, HOLD_CORNER (SS or FF), HOLD_OUT (one summary line); one mode
# and corner a session
set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner $::env(HOLD_CORNER)
foreach vt { RVT LVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE } {
    set date [expr { $group eq "INVBUF" ? "220122" : "211120" }]
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro { fakeram7_256x256 fakeregfile_64x64 } { read_liberty $libs/$macro.lib }
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]

foreach mode [list $::env(HOLD_MODE)] {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(CLE_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]

  set worst 1e9
  set cells 0
  set pins 0
  set arrivals {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^adc_(data\[[0-9]+\]|valid)$} [$bterm getName]] } { continue }
    incr pins
    # follow the pin's path to the first register, counting the cells on it
    set net [$bterm getNet]
    set hops 0
    while 1 {
      set load ""
      foreach it [$net getITerms] { if { [$it isInputSignal] } { set load $it } }
      if { $load eq "" } { error "[$bterm getName]: no load" }
      set inst [$load getInst]
      if { [$inst findITerm CLK] ne "NULL" } { break }
      incr hops
      set next ""
      foreach it [$inst getITerms] { if { [$it isOutputSignal] } { set next [$it getNet] } }
      set net $next
    }
    incr cells $hops
    set name [$inst getName]
    lappend arrivals [get_property [get_pins $name/CLK] arrival_min_rise]
    set slack [get_property [get_pins $name/[[$load getMTerm] getName]] slack_min]
    if { $slack < $worst } { set worst $slack }
  }
  set arrivals [lsort -real $arrivals]
  puts $out [format "%s %s: %d pins, worst hold slack %.1f ps, %.2f cells a pin before the register (the isolation cell included), first-stage clock arrival %.1f to %.1f ps" \
    $mode $corner $pins $worst [expr { double($cells) / $pins }] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $out
