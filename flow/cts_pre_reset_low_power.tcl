source [file dirname [info script]]/cts_pre.tcl

# Release 1.6.1: the sample bus's port buffers and isolation cells are held FIRM from here on. In its
# first layout with the chains' new tails the tree's legalization pushed seven isolation cells 5.1 to
# 8.4 um from their pins, past the plan's 5 um, where detailed placement had left every one within 3.1 um.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^adc_(data\[[0-9]+\]|valid)$} [$bterm getName]] } { continue }
  foreach load [[$bterm getNet] getITerms] {
    if { ![$load isInputSignal] } { continue }
    set buffer [$load getInst]
    $buffer setPlacementStatus FIRM
    incr held
    foreach pin [$buffer getITerms] {
      if { ![$pin isOutputSignal] } { continue }
      foreach cell_pin [[$pin getNet] getITerms] {
        if { [$cell_pin isInputSignal] } {
          [$cell_pin getInst] setPlacementStatus FIRM
          incr held
        }
      }
    }
  }
}
if { $held != 674 } { error "cts_pre: $held port buffers and isolation cells held, 674 expected" }
puts "cts_pre: 337 port buffers and 337 isolation cells held FIRM"
