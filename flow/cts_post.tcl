source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]

# buffers of the tree below a net, and the nets among it that reach register clock pins
proc walk_tree { net } {
  set buffers {}
  set leaves {}
  set todo [list $net]
  while { [llength $todo] } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        lappend buffers [[$iterm getInst] getName]
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend todo [$out getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        incr sinks
      }
    }
    if { $sinks } {
      lappend leaves $net
    }
  }
  return [dict create buffers $buffers leaves $leaves]
}

# the net that many buffer levels above a clock net
proc net_above { net levels } {
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set net [$input getNet]
      }
    }
  }
  return [list $net $level]
}

# The mux's own registers on the word clocks, the gates' enable registers among them, take their clock
# straight from the pins: the tree builder delayed them to the core's latency, which broke the gating
# check. One buffer drives them, so that each pin's wire to its gate carries no other load.
foreach port { clk_hi clk_lo } {
  set buffers [dict get [walk_tree [$block findNet $port]] buffers]
  if { [llength $buffers] } {
    remove_buffers {*}$buffers
  }
  set registers [get_pins -of_objects [get_nets $port] -filter "direction == input && lib_pin_name == CLK"]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $registers -buffer_name ${port}_regbuf -net_name ${port}_regnet
}

# Trunk: from the root buffer along the bottom edge to the notch, up the notch's left face, and into the
# band under the SRAM row, where the first branch point stands. The tree builder ran it straight through
# the left arm; this way costs some 30 ps of insertion.
set outline [outline]
dict with outline {}
set root_buffer [lindex [dict get [walk_tree [[[$block findInst u_clock_mux/u_scan_mux] findITerm Y] getNet]] buffers] 0]
set trunk_net [[[$block findInst $root_buffer] findITerm Y] getNet]
set branch_points {}
foreach iterm [$trunk_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend branch_points [$iterm getInst]
  }
}
if { !$::env(CTS_TRUNK_ON_NOTCH) } {
  puts "trunk left as built"
} elseif { [llength $branch_points] == 1 } {
  set face_x [expr { $notch_x - [dbu 5.0] }]
  [lindex $branch_points 0] setLocation $face_x [expr { $notch_y + [dbu 2.5] }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$trunk_net getName]] \
    -location [list [um $face_x] [um [expr { $core_ly + [dbu 4.0] }]]] -buffer_name trunk_corner -net_name trunk_face
} else {
  puts "trunk left as built: the root buffer drives [llength $branch_points] cells"
}

# the moved trunk, evened out with the rest
detailed_placement
repair_clock_tree -max_skew 40 -no_timing
detailed_placement

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from a net above the nearest leaf of
# its own gate's tree: hung on the leaf itself, its pin and the wire to it made it the latest sink by 60 ps.
# SRAM_CLOCK_TAP_LEVELS counts the levels above that leaf. The SRAM inputs need 50 ps of hold, so a tap
# that clocks the SRAM ahead of the registers that drive it takes that hold out of the data paths.
set tap_levels $::env(SRAM_CLOCK_TAP_LEVELS)
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach leaf [dict get [walk_tree [$block findNet $net_name]] leaves] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] dx dy
    set distance [expr { abs($dx - $px) + abs($dy - $py) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign [net_above $best $tap_levels] parent level
  $iterm connect $parent
  set box [$inst getBBox]
  if { $px - [$box xMin] < [$box xMax] - $px } {
    set bx [expr { [$box xMin] - [dbu 3.0] }]
  } else {
    set bx [expr { [$box xMax] + [dbu 3.0] }]
  }
  set pin [get_pins [string map {\\/ /} $inst_name]/$pin_name]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pin -location [list [um $bx] [um $py]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts "sram clock $inst_name/$pin_name: own buffer on [$parent getName], $level levels above [$best getName]"
}
detailed_placement


load_modes
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_modes

# after the tree, repair may also swap Vt, and hold repair may take the delay cells
set ::env(SKIP_VT_SWAP) 0
if { $::env(HOLD_DELAY_CELLS) } {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_modes
