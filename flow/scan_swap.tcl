source [file dirname [info script]]/scan_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx1..3 become SDFHx1..3 of the same Vt, under the same name; SE joins scan_en now, SI at stitching
set swapped 0
set kept {}
dict for { inst clock } [register_domains] {
  set master [[$inst getMaster] getName]
  if { $clock ni $::env(SCAN_CLOCKS) || ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } {
    dict incr kept "$master [expr { $clock eq {} ? {unclocked} : $clock }]"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops: $swapped swapped"
dict for { kind count } $kept {
  puts "not scanned: $count $kind"
}
