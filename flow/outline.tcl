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

# left and right ends of the averager SRAM row, which is flush with the core's right edge
proc sram_row_span { } {
  set master [[ord::get_db] findMaster fakeram_256x128]
  set width [$master getWidth]
  set pair [expr { 2 * $width + [dbu $::env(SRAM_CHANNEL)] }]
  set span [expr { 6 * $pair + 5 * [dbu $::env(SRAM_BACK_GAP)] }]
  set right [dict get [outline] core_ux]
  return [list [expr { $right - $span }] $right]
}
