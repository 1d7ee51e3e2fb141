# clock arrival at every sink of the named clock leaf nets, slow corner, func_hi constraints of the final
# stage, with a given extraction: what the ECO's new sinks did to their leaves' other sinks
set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt { RVT LVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE } {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(LEAF_DB)
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)

set out [open $::env(LEAF_OUT) w]
foreach name $::env(LEAF_NETS) {
  set net [get_nets $name]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    puts $out "$name\t[get_full_name $pin]\t[format %.2f [get_property $pin arrival_max_rise]]\t[format %.2f [get_property $pin slew_max_rise]]"
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts $out "$name\tdriver [get_full_name $driver]\t[format %.2f [get_property $driver arrival_max_rise]]\t[format %.2f [get_property $driver slew_max_rise]]"
}
close $out
puts "leaf sinks written to $::env(LEAF_OUT)"
