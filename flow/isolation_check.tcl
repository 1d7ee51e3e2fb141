# every sample bus pin drives exactly one cell, its port buffer, which drives exactly one cell, the pin's
# isolation cell, both within ISOLATION_MAX_UM of the pin, so that nothing but the pin's net, its buffer
# and the buffer's net switch while the capture is shut; ISOLATION_DB
read_db $::env(ISOLATION_DB)
set block [ord::get_db_block]
set limit $::env(ISOLATION_MAX_UM)
set pins 0
set failures {}
set worst 0.0
foreach bterm [$block getBTerms] {
  if { ![regexp {^adc_(data\[[0-9]+\]|valid)$} [$bterm getName]] } { continue }
  incr pins
  set loads [lmap it [[$bterm getNet] getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
  if { [llength $loads] != 1 } {
    lappend failures "[$bterm getName] drives [llength $loads] cells"
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
    lappend failures "[$bterm getName] drives [$buffer getName] ([[$buffer getMaster] getName]), not a port buffer"
    continue
  }
  set out [lindex [lmap it [$buffer getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0]
  set loads [lmap it [[$out getNet] getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
  if { [llength $loads] != 1 } {
    lappend failures "the port buffer of [$bterm getName] drives [llength $loads] cells"
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if { ![regexp {^AND2} [[$inst getMaster] getName]] || ![string match {*u_capture*g_iso*} [$inst getName]] ||
       [[[lindex $loads 0] getMTerm] getName] ne "A" } {
    lappend failures "[$bterm getName] drives [$inst getName] ([[$inst getMaster] getName]), not its isolation cell"
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach {kind object} [list "port buffer" $buffer "isolation cell" $inst] {
    set cell [$object getBBox]
    set distance [expr { (abs(([$cell xMin] + [$cell xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0) +
                          abs(([$cell yMin] + [$cell yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)) / 1000.0 }]
    if { $distance > $worst } { set worst $distance }
    if { $distance > $limit } {
      lappend failures [format "%s: %s %.2f um from the pin" [$bterm getName] $kind $distance]
    }
  }
}
if { $pins != 337 } { lappend failures "$pins sample bus pins, 337 expected" }
foreach failure [lrange $failures 0 19] { puts "isolation check: $failure" }
if { [llength $failures] } {
  puts "isolation check: FAIL, [llength $failures] of $pins pins"
  exit 1
}
puts [format "isolation check: PASS, %d pins each with one port buffer and behind it one isolation cell, at most %.2f um away (limit %.1f um)" $pins $worst $limit]
