source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]

# clock nets on M5 to M7, signals on M2 to M7
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# the range above binds only nets that reach no register; the leaf nets get it by name
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $clock_nets]

# repair after global routing in every mode too, hold repair with the delay cells as after the tree
load_modes
if { $::env(HOLD_DELAY_CELLS) } {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}

# The preset pins stand on the notch's top face, where the notch's routing obstructions end: each pin
# touched one (a short and an end-of-line space). The obstructions now stop a space short of that face.
set outline [outline]
dict with outline {}
set clearance [dbu 0.2]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] == $notch_x && [$box yMax] == $notch_y } {
    set layer [$box getTechLayer]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $notch_x $die_ly $die_ux [expr { $notch_y - $clearance }]
  }
}

# Outside the die counts as metal to the sign-off's spacing check, so no wire may run along the notch's
# faces closer than the wide-metal space of 0.072 um: horizontal layers keep clear of the top face and
# vertical layers of the left face. The preset pins stand across the top face on M5 and stay reachable.
set band [dbu 0.1]
set tech [ord::get_db_tech]
foreach name { M1 M2 M3 M4 M5 M6 M7 } {
  set layer [$tech findLayer $name]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    odb::dbObstruction_create $block $layer [expr { $notch_x - $band }] $notch_y $die_ux [expr { $notch_y + $band }]
  } else {
    odb::dbObstruction_create $block $layer [expr { $notch_x - $band }] $die_ly $notch_x [expr { $notch_y + $band }]
  }
}
