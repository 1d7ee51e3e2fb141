# die, core margin and notch corner of the L-shaped outline, in database units
proc outline { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline [dict create \
    die_lx [$die xMin] die_ly [$die yMin] die_ux [$die xMax] die_uy [$die yMax] \
    core_lx [$core xMin] core_ly [$core yMin] core_ux [$core xMax] core_uy [$core yMax] \
    margin [expr { [$core xMin] - [$die xMin] }]]

  # the notch's inner corner is the one vertex off the bounding box
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
      dict set outline notch_x $x
      dict set outline notch_y $y
    }
  }
  if { ![dict exists $outline notch_x] } {
    error "the die has no notch; DIE_AREA must be the L-shaped polygon"
  }
  return $outline
}

proc um { dbu } {
  return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# averager SRAMs: their master and the number of facing pairs, found by instance name
proc sram_row_masters { } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {avg_ram_[ab][0-9]+\M} [$inst getName]] && [[$inst getMaster] isBlock] } {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  if { [dict size $masters] != 1 || [lindex $masters 1] % 2 != 0 } {
    error "the averager SRAMs must be facing pairs of one master, found $masters"
  }
  return [list [[ord::get_db] findMaster [lindex $masters 0]] [expr { [lindex $masters 1] / 2 }]]
}

# left and right ends of the averager SRAM row, which is flush with the core's right edge
proc sram_row_span { } {
  lassign [sram_row_masters] master pairs
  set width [$master getWidth]
  set pair [expr { 2 * $width + [dbu $::env(SRAM_CHANNEL)] }]
  set span [expr { $pairs * $pair + ($pairs - 1) * [dbu $::env(SRAM_BACK_GAP)] }]
  set right [dict get [outline] core_ux]
  return [list [expr { $right - $span }] $right]
}
