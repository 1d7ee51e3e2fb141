# release 1.5: for every write-data pin of the six 256x256 averager macros, the hold buffers on its own
# path back to the launching flip-flop (inverters passed, not counted), that flip-flop's place and clock
# arrival, the pin's place and its hold slack; fast corner, func_hi, on the sign-off's layout and extraction.
# HOLD_DB (layout .odb), HOLD_SPEF, HOLD_SDC, HOLD_OUT (tab-separated table); summary by
# scripts/review/wd_hold_summary.py
set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt { RVT LVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE } {
    set date [expr { $group eq "INVBUF" ? "220122" : "211120" }]
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
  }
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib]
}
foreach macro { fakeram7_256x256 fakeram_256x128 fakeregfile_64x64 } { read_liberty $libs/$macro.lib }
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_MODE) func_hi
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
puts $out "macro\tbit\tholds\tinvs\tmaster\tsource\tsx\tsy\tpx\tpy\tdist\tlaunch_ck\tslack"
foreach m { a0 a1 a2 b0 b1 b2 } {
  set inst [$block findInst "u_front\\/u_avg_ram_$m\\/u_macro"]
  if { $inst eq "NULL" } { error "macro u_avg_ram_$m not found" }
  for { set b 0 } { $b < 256 } { incr b } {
    set it [$inst findITerm "wd_in\[$b\]"]
    set bb [$it getBBox]
    set px [expr { ([$bb xMin] + [$bb xMax]) / 2000.0 }]
    set py [expr { ([$bb yMin] + [$bb yMax]) / 2000.0 }]
    set holds 0
    set invs 0
    set cur $it
    while 1 {
      set net [$cur getNet]
      if { $net eq "NULL" } { error "wd_in\[$b\] of u_avg_ram_$m: open input" }
      set drv ""
      foreach t [$net getITerms] { if { [$t isOutputSignal] } { set drv $t } }
      if { $drv eq "" } { error "wd_in\[$b\] of u_avg_ram_$m: no driving cell" }
      set di [$drv getInst]
      set master [[$di getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master] } {
        if { [regexp {^INV} $master] } { incr invs } else { incr holds }
        foreach t [$di getITerms] { if { [$t isInputSignal] } { set cur $t } }
        continue
      }
      break
    }
    if { [$di findITerm CLK] eq "NULL" } { error "wd_in\[$b\] of u_avg_ram_$m: source [$di getName] is no flip-flop" }
    set loc [$di getLocation]
    set sx [expr { [lindex $loc 0] / 1000.0 }]
    set sy [expr { [lindex $loc 1] / 1000.0 }]
    set ck [get_property [get_pins [$di getName]/CLK] arrival_min_rise]
    set sl [get_property [get_pins "u_front\\/u_avg_ram_${m}\\/u_macro/wd_in\[$b\]"] slack_min]
    set d [expr { abs($px - $sx) + abs($py - $sy) }]
    puts $out [join [list $m $b $holds $invs $master [$di getName] $sx $sy $px $py [format %.1f $d] $ck $sl] \t]
  }
}
close $out
