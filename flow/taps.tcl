set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set distance $::env(TAP_DISTANCE)

tapcell -distance $distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# taps by row
set taps {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

# tapcell leaves short rows beside macros bare: give every row a tap within the distance of each site
set limit [expr { round($distance * [$block getDbUnitsPerMicron]) }]
set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        lappend row_taps $x
      }
    }
  }
  set row_taps [lsort -integer $row_taps]
  set site_width [[$row getSite] getWidth]
  set reach [$box xMin]
  set wanted {}
  foreach x [concat $row_taps [expr { [$box xMax] + $limit }]] {
    while { $x - $limit > $reach } {
      set new [expr { min($reach + $limit, $x - $tap_width, [$box xMax] - $tap_width) }]
      set new [expr { max([$box xMin], [$box xMin] + ($new - [$box xMin]) / $site_width * $site_width) }]
      lappend wanted $new
      set reach [expr { $new + $tap_width + $limit }]
    }
    set reach [expr { max($reach, $x + $tap_width + $limit) }]
  }
  foreach x $wanted {
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
puts "taps added to bare rows: $added"
