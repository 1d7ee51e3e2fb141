source [file dirname [info script]]/outline.tcl

set block [ord::get_db_block]
set outline [outline]
dict with outline {}

# notch keep-outs: placement blockage and routing obstructions on every layer
odb::dbBlockage_create $block $notch_x $die_ly $die_ux $notch_y
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer $notch_x $die_ly $die_ux $notch_y
  }
}

# rows stay out of the notch and its margin
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $notch_x - $margin && [$box yMin] < $notch_y + $margin } {
    odb::dbRow_destroy $row
  }
}
