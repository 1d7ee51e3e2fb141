# clock arrival and hold slack at the endpoints of the rest, fast corner, flow's extraction
set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt { RVT LVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE } {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
  }
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib]
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set out [open $::env(HOLD_OUT) w]
set names [open $::env(HOLD_ENDS)]
while { [gets $names name] >= 0 } {
  set pin [get_pins $name]
  set inst [get_cells -of_objects $pin]
  if { [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"] eq "" } {
    continue
  }
  set capture [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] arrival_min_rise]
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set start [get_property $path startpoint]
  set launch_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
  set launch [get_property $launch_clock arrival_min_rise]
  puts $out "$name\t[get_full_name $start]\t[format %.1f $launch]\t[format %.1f $capture]\t[format %.1f [get_property $path slack]]"
}
close $out
puts "hold worst [format %.1f [sta::worst_slack -min]]"

# clock arrival at every register, for the unit averages
set out [open $::env(HOLD_CLOCKS) w]
foreach pin [all_registers -clock_pins] {
  puts $out "[get_full_name $pin]\t[format %.1f [get_property $pin arrival_min_rise]]"
}
close $out
