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

# Each edit moves one spare input from its tie net onto the net of a logic pin, or a spare output onto
# a logic input (spare, pin, instance, pin). Fill stays, since no cell moves.
source $::env(ECO_EDITS)
global_route -start_incremental
set touched {}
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
    set old [$other_iterm getNet]
    set net [$spare_iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block ${spare_name}_$spare_pin]
    }
    set moved $other_iterm
    set from $other
  } else {
    set old [$spare_iterm getNet]
    set net [$other_iterm getNet]
    set moved $spare_iterm
    set from $spare
  }
  set held [list $spare [$spare isDoNotTouch] $from [$from isDoNotTouch]]
  foreach item [list $old $net] {
    if { $item ne "NULL" } {
      lappend held $item [$item isDoNotTouch]
      $item setDoNotTouch 0
      dict set touched [$item getName] 1
    }
  }
  foreach { object flag } $held {
    $object setDoNotTouch 0
  }
  $moved disconnect
  $moved connect $net
  foreach { object flag } $held {
    $object setDoNotTouch $flag
  }
}
if { ![dict size $touched] } {
  error "the edits touch no net"
}

# only the touched nets are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $reports/7_spare_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "spare eco: [llength $spare_connections] pins moved, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/7_spare_eco_drc.rpt -verbose 1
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
