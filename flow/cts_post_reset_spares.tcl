source [file dirname [info script]]/cts_post.tcl

# Release 1.4.1: the tree builder put the trunk's first branch point at (131.6, 101.3) um, outside the
# keepout of release 1.3's spare plan and 1.6 um from cluster c14's cells, and the router took the trunk
# along the bottom edge, 1.0 um from cluster c09. The branch point is moved to release 1.3's own
# (126.4, 98.5) um, and a buffer at (96.1, 92.3) um, where release 1.3's trunk turns, holds the trunk to
# the keepout's leg up the arm and its band under the SRAM row.
set net [[[$block findInst u_clock_mux/u_scan_mux] findITerm Y] getNet]
set branch ""
for { set level 0 } { $level < 16 } { incr level } {
  set sinks [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $sinks] != 1 } {
    break
  }
  set branch [[lindex $sinks 0] getInst]
  set output [lindex [lmap iterm [$branch getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  set net [$output getNet]
}
if { $branch eq "" || ![string match BUF* [[$branch getMaster] getName]] } {
  error "cts_post: no buffer ends the clock trunk"
}
$branch setLocation [dbu 126.4] [dbu 98.5]
set feed [[$branch findITerm A] getNet]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$feed getName]] -location {96.1 92.3} \
  -buffer_name trunk_arm -net_name trunk_band
detailed_placement
puts "cts_post: trunk branch point [$branch getName] moved to (126.4, 98.5) um, trunk_arm at (96.1, 92.3) um"
