set block [ord::get_db_block]

# clock wires priced as the lowest clock layer
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# The word-clock gates and the test mux stand at the word-clock pins, in a row just inside the bottom
# edge; the placer had drawn the test mux to the scan pins on the left edge.
set core [$block getCoreArea]
set pin [lindex [[$block findBTerm clk_hi] getBPins] 0]
set x [[$pin getBBox] xMin]
foreach name { u_gate_hi_and u_gate_lo_and u_func_or u_scan_mux u_scan_mode_inv } {
  set inst [$block findInst u_clock_mux/$name]
  $inst setLocation $x [$core yMin]
  set x [expr { $x + [[$inst getMaster] getWidth] }]
}

# the word-clock gates and the muxes ahead of the tree in fast cells, alike for both rates
foreach { name master } { u_gate_hi_and AND2x4 u_gate_lo_and AND2x4 u_func_or OR2x4 u_scan_mux AO22x2 } {
  [$block findInst u_clock_mux/$name] swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_SL]
}

# unit clock gates sit early in the tree: a faster, stronger gate takes latency off every branch behind it
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}
# release 1.6: the capture's two clock gates and their enable register stand beside the root, in the row
# above the test mux, the lower half's gate to the left of the word-clock pins and the upper half's to the
# right, so that the ungated tree reaches them in a few microns (doc/plan.rst, section Idle power)
if { [info exists ::env(CAPTURE_GATES_AT_ROOT)] && $::env(CAPTURE_GATES_AT_ROOT) } {
  set root_x [[lindex [[$block findBTerm clk_hi] getBPins] 0] getBBox]
  set root_x [$root_x xMin]
  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox xMin] <= $root_x && $root_x < [$bbox xMax] } { lappend rows [list [$bbox yMin] $row] }
  }
  set row [lindex [lsort -integer -index 0 $rows] 1 1]
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {u_capture/(u_icg_low|u_icg_high|open_q)} $name -> key] } { dict set found $key $inst }
  }
  if { [dict size $found] != 3 } { error "cts_pre: the capture's gates and enable register not found ([dict keys $found])" }
  set low [dict get $found u_icg_low]
  set high [dict get $found u_icg_high]
  set open [dict get $found open_q]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set y [lindex [$row getOrigin] 1]
  set x [expr { $origin + round(($root_x - $origin) / double($site)) * $site }]
  set open_sites [expr { int(ceil([[$open getMaster] getWidth] / double($site))) }]
  set low_sites [expr { int(ceil([[$low getMaster] getWidth] / double($site))) }]
  set x_open [expr { $x - ($open_sites / 2) * $site }]
  foreach inst [list $low $open $high] { $inst setOrient [$row getOrient] }
  $low setLocation [expr { $x_open - $low_sites * $site }] $y
  $open setLocation $x_open $y
  $high setLocation [expr { $x_open + $open_sites * $site }] $y
  # the tree builder moves gates that are merely placed
  foreach inst [list $low $open $high] { $inst setPlacementStatus FIRM }
  puts "cts_pre: capture gates and enable register placed at x [expr { $root_x / 1000.0 }] um, row 2"
}

detailed_placement

# SRAM clock pins leave the tree builder's macro tree; cts_post.tcl hangs them on the register tree
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in { clk rclk wclk } } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "sram clock pins taken off: [llength $::sram_clock_pins]"
