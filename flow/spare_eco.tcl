source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# every cell as the release has it, to hold the base layers to
set release_cells {}
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Two forms of edit. spare_connections moves one spare input from its tie net onto the net of a logic
# pin, or a logic input onto a spare output (spare, pin, instance, pin). net_connections puts a pin
# onto a net by name (instance, pin, net), and makes the net if there is none. Fill stays, since no
# cell moves.
set spare_connections {}
set net_connections {}
source $::env(ECO_EDITS)
global_route -start_incremental
set touched {}

proc move_pin { iterm net } {
  global touched lost_pins gained_pins
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch]]
  foreach item [list $old $net] {
    if { $item ne "NULL" } {
      lappend held $item [$item isDoNotTouch]
      dict set touched [$item getName] 1
    }
  }
  foreach { object flag } $held {
    $object setDoNotTouch 0
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    dict lappend lost_pins [$old getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
  $iterm connect $net
  dict lappend gained_pins [$net getName] $iterm
  foreach { object flag } $held {
    $object setDoNotTouch $flag
  }
}
set lost_pins {}
set gained_pins {}

foreach edit $spare_connections {
  lassign $edit spare_name spare_pin other_name other_pin
  set spare [$block findInst $spare_name]
  set other [$block findInst $other_name]
  if { $spare eq "NULL" || ![string match spare_* $spare_name] || $other eq "NULL" } {
    error "edit $edit: no such spare or cell"
  }
  set spare_iterm [$spare findITerm $spare_pin]
  set other_iterm [$other findITerm $other_pin]
  if { [$spare_iterm isOutputSignal] } {
    set net [$spare_iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block ${spare_name}_$spare_pin]
      move_pin $spare_iterm $net
    }
    move_pin $other_iterm $net
  } else {
    move_pin $spare_iterm [$other_iterm getNet]
  }
}

foreach edit $net_connections {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    error "edit $edit: no such cell or pin"
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  move_pin [$inst findITerm $pin] $net
}
if { ![dict size $touched] } {
  error "the edits touch no net"
}

# ECO_WIRES says what becomes of the wires of the touched nets. reroute: all are routed again.
# keep: the router mends them at the moved pins and joins the new pins to them, on any layer.
# stub: as keep, but the new pins of a net that only gained pins are routed, with the pin of the net
# nearest to them, as a net of their own (eco_join_NAME), whose wires the splice adds to the release's
# wires of the net (scripts/eco_splice.py). ECO_LAYERS gives the nets without wires their layers.
set mode reroute
if { [info exists ::env(ECO_WIRES)] && $::env(ECO_WIRES) ne "" } {
  set mode $::env(ECO_WIRES)
}
proc pin_place { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set joins {}
if { $mode eq "stub" } {
  foreach name [lsort [dict keys $gained_pins]] {
    set net [$block findNet $name]
    if { [$net getWire] eq "NULL" || [dict exists $lost_pins $name] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set new_pins [dict get $gained_pins $name]
    foreach iterm $new_pins {
      lassign [pin_place $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set center_x [expr { $sum_x / [llength $new_pins] }]
    set center_y [expr { $sum_y / [llength $new_pins] }]
    set anchor NULL
    set best 0
    foreach iterm [$net getITerms] {
      if { [lsearch -exact $new_pins $iterm] >= 0 } {
        continue
      }
      lassign [pin_place $iterm] x y
      set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
      if { $anchor eq "NULL" || $distance < $best } {
        set anchor $iterm
        set best $distance
      }
    }
    set stub [odb::dbNet_create $block eco_join_$name]
    $stub setSigType [$net getSigType]
    foreach iterm [concat $new_pins [list $anchor]] {
      move_pin $iterm $stub
    }
    lappend joins [list $name eco_join_$name [[$anchor getInst] getName]/[[$anchor getMTerm] getName]]
  }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" && $mode eq "reroute" } {
    odb::dbWire_destroy $wire
    set wire NULL
  }
  if { $wire eq "NULL" } {
    lappend rerouted $name
    if { [info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne "" } {
      set_net_routing -layers $::env(ECO_LAYERS) $name
    }
  }
}
# the router may move wires of other nets to make way, unless they are dont_touch
if { [info exists ::env(ECO_HOLD_OTHERS)] && $::env(ECO_HOLD_OTHERS) } {
  set held_nets 0
  foreach net [$block getNets] {
    if { ![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  puts "spare eco: $held_nets other nets held dont_touch"
}
set file [open $reports/7_spare_eco_joins.txt w]
foreach join $joins {
  puts $file [join $join " "]
}
close $file
set file [open $reports/7_spare_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $reports/7_spare_eco_rerouted.txt w]
puts $file [join $rerouted "\n"]
close $file
puts "spare eco: [expr { [llength $spare_connections] + [llength $net_connections] }] pins moved,\
  [dict size $touched] nets touched, [llength $rerouted] routed from scratch ($mode)"
global_route -end_incremental
set first_nets {}
if { [info exists ::env(ECO_FIRST_NETS)] && $::env(ECO_FIRST_NETS) } {
  set first_nets [list -first_nets [lsort [dict keys $touched]]]
}
detailed_route -output_drc $reports/7_spare_eco_drc.rpt -verbose 1 {*}$first_nets
global_connect

# no cell added, removed, resized, moved or turned
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $release_cells $name] } {
    lappend changes "$name added"
  } elseif { [dict get $release_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    lappend changes "$name changed"
  }
  dict unset release_cells $name
}
foreach name [dict keys $release_cells] {
  lappend changes "$name removed"
}
if { [llength $changes] } {
  error "spare eco: the base layers changed: [lrange $changes 0 9]"
}
puts "spare eco: every cell as in the release, [llength [$block getInsts]] cells"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if { [llength $joins] } {
  write_def $::env(RESULTS_DIR)/7_spare_eco_routed.def
}
