read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_DEF)

# The spliced wires were routed without the release's wires at each join's anchor pin, which come
# back in the splice. The router mends what they break, the ECO's nets first.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_nets {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] "\n"] {
  if { [[ord::get_db_block] findNet $name] ne "NULL" } {
    lappend eco_nets $name
  }
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/7_spare_eco_spliced_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_spare_eco_mended_drc.rpt -verbose 1 -first_nets $eco_nets
# a DEF holds no dont_touch: the spares, their tie cells and tie nets get it back, as the release has it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]] } {
    $net setDoNotTouch 1
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
