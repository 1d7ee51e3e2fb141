# release 1.6: the sample bus's isolation cells are the first cells behind its pins (doc/plan.rst,
# section Idle power). The placer's port buffers ahead of them are removed, so that nothing but the pin's
# own net switches while the capture is shut, and each isolation cell is put on its pin's x in the row
# at the bottom edge, for the legalizer to settle. The cells are found by query: the AND cells whose
# input A is a sample bus pin's net, directly or through one port buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set port_buffers {}
set cells {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^adc_(data\[[0-9]+\]|valid)$} [$bterm getName]] } { continue }
  set net [$bterm getNet]
  set loads [lmap it [$net getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
  if { [llength $loads] != 1 } { error "isolation: [$bterm getName] drives [llength $loads] cells, one expected" }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if { [regexp {^BUF} [[$inst getMaster] getName]] } {
    lappend port_buffers $inst
    set out [lindex [lmap it [$inst getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0]
    set loads [lmap it [[$out getNet] getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
    if { [llength $loads] != 1 } { error "isolation: the port buffer of [$bterm getName] drives [llength $loads] cells, one expected" }
    set load [lindex $loads 0]
    set inst [$load getInst]
  }
  if { ![regexp {^AND2} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A" ||
       ![string match {*u_capture*g_iso*} [$inst getName]] } {
    error "isolation: [$bterm getName] reaches [$inst getName] ([[$inst getMaster] getName]) pin [[$load getMTerm] getName], not an isolation cell"
  }
  set pin [lindex [$bterm getBPins] 0]
  lappend cells [list $inst [[$pin getBBox] xMin]]
}
if { [llength $cells] != 337 } { error "isolation: [llength $cells] isolation cells found, 337 expected" }

if { [llength $port_buffers] } { remove_buffers [get_cells [lmap inst $port_buffers { $inst getName }]] }
foreach cell $cells {
  lassign $cell inst x
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "isolation: [llength $port_buffers] port buffers removed, [llength $cells] isolation cells at their pins"
