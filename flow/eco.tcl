source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/modes.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
load_modes
if { $::env(HOLD_DELAY_CELLS) } {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
report_modes

# the release's cells and their placement status
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}

proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# the release's gates that the change leaves without loads
set touched {}
foreach name $eco_remove {
  set inst [$block findInst $name]
  foreach net [signal_nets $inst] {
    dict set touched $net 1
  }
  odb::dbInst_destroy $inst
}

# the new cone, gate by gate, and the end points moved onto it
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $eco_add {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
    dict set touched $net 1
  }
  lappend new_cells $inst
}
foreach entry $eco_connect {
  lassign $entry inst_name pin net old
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
  dict set touched $net 1
  dict set touched $old 1
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "eco: [llength $eco_remove] gates removed, [llength $eco_add] added, [llength $eco_connect] end points moved"

# New gates start at the mean of the release cells that they connect to, and then of all their
# neighbours, so that chains of new gates settle between their ends.
proc place_near { cells passes } {
  set block [ord::get_db_block]
  set fixed {}
  for { set pass 0 } { $pass < $passes } { incr pass } {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour eq $inst || ($pass == 0 && [lsearch -exact $cells $neighbour] >= 0) } {
            continue
          }
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if { $count > 0 } {
        $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_near $new_cells 4

# legalize the new cells only: every cell of the release is locked
proc legalize_new { release_status } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [dict exists $release_status [$inst getName]] && [$inst isPlaced] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [dict exists $release_status [$inst getName]] } {
      $inst setPlacementStatus [dict get $release_status [$inst getName]]
    }
  }
}
legalize_new $release_status

# Repair is held to the changed cone: every other cell and net is dont_touch, so that buffers and
# sizes land only on the new gates and their nets.
set free_nets [dict keys $touched]
foreach inst $new_cells {
  lappend free_nets {*}[signal_nets $inst]
}
set free_nets [lsort -unique $free_nets]
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $release_status [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [lsearch -exact -sorted $free_nets [$net getName]] < 0 } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: repair may change [llength $free_nets] nets"

estimate_parasitics -placement
report_modes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
legalize_new $release_status
report_modes

# the nets whose pins changed or moved are routed again, and only those
set reroute {}
foreach inst [$block getInsts] {
  if { ![dict exists $release_status [$inst getName]] } {
    foreach net [signal_nets $inst] {
      dict set reroute $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if { [$block findNet $net] ne "NULL" } {
    dict set reroute $net 1
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $reports/7_eco_nets.txt w]
puts $file [join [lsort [dict keys $reroute]] "\n"]
close $file
puts "eco: [dict size $reroute] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach object $held {
  $object setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
