# picture of the ECO's corner of a routed DEF: every cell, and only the wires of nets that reach a new cell
# (ECO_PATTERN, the new cells' names) or of the nets listed one a line in ECO_NETS (a metal-only ECO)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set margin [expr { 5 * $units }]
set boxes {}
proc read_names { file } {
  set fh [open $file]
  set names [lsearch -all -inline -not [split [read $fh] "\n"] {}]
  close $fh
  return $names
}
if { [info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne "" } {
  # the used spares (ECO_CELLS) frame the picture; nets of the list that the DEF no longer holds (a join's
  # own net, merged into the net that it joins) are counted and left out
  set keep_nets {}
  set missing 0
  foreach name [read_names $::env(ECO_NETS)] {
    if { [$block findNet $name] eq "NULL" } {
      incr missing
    } else {
      dict set keep_nets $name 1
    }
  }
  foreach name [read_names $::env(ECO_CELLS)] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "no cell $name in $::env(FLOW_DEF)"
    }
    lappend boxes [$inst getBBox]
  }
  set margin [expr { 15 * $units }]
  puts "eco nets: [dict size $keep_nets] drawn, $missing not in the DEF"
} else {
  # the bounding box of the new cells
  foreach inst [$block getInsts] {
    if { [string match $::env(ECO_PATTERN) [$inst getName]] } {
      lappend boxes [$inst getBBox]
    }
  }
  if { [llength $boxes] == 0 } {
    error "no cell matches $::env(ECO_PATTERN)"
  }
}
set lx [lindex [lsort -integer [lmap box $boxes { $box xMin }]] 0]
set ly [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
set ux [lindex [lsort -integer -decreasing [lmap box $boxes { $box xMax }]] 0]
set uy [lindex [lsort -integer -decreasing [lmap box $boxes { $box yMax }]] 0]
set area [list [expr { double($lx - $margin) / $units }] [expr { double($ly - $margin) / $units }] \
  [expr { double($ux + $margin) / $units }] [expr { double($uy + $margin) / $units }]]
puts "eco cells: [llength $boxes], area $area um"

# other wires are taken off in this session only, since highlights need the GUI
foreach net [$block getNets] {
  if { [info exists keep_nets] } {
    set keep [dict exists $keep_nets [$net getName]]
  } else {
    set keep 0
    foreach iterm [$net getITerms] {
      if { [string match $::env(ECO_PATTERN) [[$iterm getInst] getName]] } {
        set keep 1
        break
      }
    }
  }
  if { !$keep && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.02 }]
save_image -area $area -resolution $resolution \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_IMAGE)
