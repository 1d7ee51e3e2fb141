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
