# picture of the ECO's corner of a routed DEF: every cell, and only the wires of nets that reach a new cell
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_DEF)

# the bounding box of the new cells, with a margin
set block [ord::get_db_block]
set units [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
  if { [string match $::env(ECO_PATTERN) [$inst getName]] } {
    lappend boxes [$inst getBBox]
  }
}
if { [llength $boxes] == 0 } {
  error "no cell matches $::env(ECO_PATTERN)"
}
set lx [lindex [lsort -integer [lmap box $boxes { $box xMin }]] 0]
set ly [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
set ux [lindex [lsort -integer -decreasing [lmap box $boxes { $box xMax }]] 0]
set uy [lindex [lsort -integer -decreasing [lmap box $boxes { $box yMax }]] 0]
set margin [expr { 5 * $units }]
set area [list [expr { double($lx - $margin) / $units }] [expr { double($ly - $margin) / $units }] \
  [expr { double($ux + $margin) / $units }] [expr { double($uy + $margin) / $units }]]
puts "eco cells: [llength $boxes], area $area um"

# other wires are taken off in this session only, since highlights need the GUI
foreach net [$block getNets] {
  set keep 0
  foreach iterm [$net getITerms] {
    if { [string match $::env(ECO_PATTERN) [[$iterm getInst] getName]] } {
      set keep 1
      break
    }
  }
  if { !$keep && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area $area -resolution 0.02 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_IMAGE)
