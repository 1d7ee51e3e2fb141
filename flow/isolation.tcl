# release 1.6: the sample bus's isolation cells stand right behind the port buffers, each pin's buffer in
# the bottom row at the pin and its AND cell in the row above (doc/plan.rst, section Idle power). The
# cells are found by query: the port buffer on each sample bus pin and the AND cell that it drives.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] { lappend rows [list [[$row getBBox] yMin] $row] }
set rows [lsort -integer -index 0 -unique $rows]
set bottom [lindex $rows 0 0]
set second [lindex $rows 1 0]

set pins 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^adc_(data\[[0-9]+\]|valid)$} [$bterm getName]] } { continue }
  set net [$bterm getNet]
  set loads [lmap it [$net getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
  if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    error "isolation: [$bterm getName] does not drive one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set out [lindex [lmap it [$buffer getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0]
  set loads [lmap it [[$out getNet] getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
  set cell [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![regexp {^AND2} [[$cell getMaster] getName]] ||
       ![string match {*u_capture*g_iso*} [$cell getName]] } {
    error "isolation: the port buffer of [$bterm getName] does not drive its isolation cell alone"
  }
  set x [[lindex [$bterm getBPins] 0] getBBox]
  set x [$x xMin]
  $buffer setLocation $x $bottom
  $cell setLocation $x $second

  # repair must not buffer these nets, since a cell ahead of the isolation switches with the bus
  $net setDoNotTouch 1
  [$out getNet] setDoNotTouch 1
  incr pins
}
if { $pins != 337 } { error "isolation: $pins sample bus pins found, 337 expected" }
puts "isolation: $pins port buffers at their pins, each with its isolation cell above it, their nets dont_touch"
