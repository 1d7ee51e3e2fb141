read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set report [open $::env(FLOW_OUT) w]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    puts $report "inst [$inst getName] [[$inst getMaster] getName] dont_touch [$inst isDoNotTouch]"
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    puts $report "net [$net getName] dont_touch [$net isDoNotTouch]"
  }
}
close $report
