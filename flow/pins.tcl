source [file dirname [info script]]/outline.tcl

set outline [outline]
dict with outline {}

proc bus { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# tracks of a layer along an edge, clear of the grid's M5 straps (offset 0.3 um, pitch 5.4 um)
proc free_tracks { layer from to } {
  set core_lx [dict get [outline] core_lx]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $layer eq "M5" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set free {}
  foreach track $tracks {
    if { $track < [dbu $from] || $track > [dbu $to] } {
      continue
    }
    if { $layer eq "M5" } {
      set phase [expr { fmod([um $track] - [um $core_lx] - 0.15, 5.4) }]
      if { $phase < 0 } {
        set phase [expr { $phase + 5.4 }]
      }
      if { $phase < 0.612 } {
        continue
      }
    }
    lappend free $track
  }
  return $free
}

# spread the pins evenly over free tracks; an empty name leaves a slot open
proc spread { names layer from to edge at } {
  set pin_length 0.288
  set tracks [free_tracks $layer $from $to]
  set count [llength $names]
  if { [llength $tracks] < 2 * $count } {
    error "edge $edge holds [llength $tracks] free tracks for $count pins"
  }
  set step [expr { double([llength $tracks] - 1) / max(1, $count - 1) }]
  set index 0
  foreach name $names {
    set track [um [lindex $tracks [expr { round($index * $step) }]]]
    incr index
    if { $name eq "" } {
      continue
    }
    switch $edge {
      bottom { set location [list $track [expr { $at + $pin_length / 2 }]] }
      top    { set location [list $track [expr { $at - $pin_length / 2 }]] }
      left   { set location [list [expr { $at + $pin_length / 2 }] $track] }
    }
    if { $layer eq "M5" } {
      set size [list 0.024 $pin_length]
    } else {
      set size [list $pin_length 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# bottom edge, left of the notch: sample bus with the word clocks in its middle
set pins [concat [bus adc_data 0 167] {"" adc_valid "" clk_hi "" clk_lo ""} [bus adc_data 168 335]]
spread $pins M5 [expr { [um $die_lx] + 2 }] [expr { [um $notch_x] - 2 }] bottom [um $die_ly]

# left edge: test and reset pins, training port, scan chains
set pins {clk_scan scan_mode rst_n train_rate_hi ""}
lappend pins train_start train_busy train_done train_error "" scan_en
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pins "" ring_rst_n
spread $pins M4 [expr { [um $die_ly] + 2 }] [expr { [um $die_uy] - 2 }] left [um $die_lx]

# top edge, above the ring node left of the SRAM row; a layout in an earlier release's footprint
# keeps that release's ring pins (RING_PINS_RIGHT)
if { [info exists ::env(RING_PINS_RIGHT)] } {
  set row_left [dbu [expr { $::env(RING_PINS_RIGHT) + 2 }]]
} else {
  lassign [sram_row_span] row_left row_right
}
set pins [concat ring_in_valid [bus ring_in_data 0 7] clk_ring [bus ring_out_data 0 7] ring_out_valid]
spread $pins M5 [expr { [um $die_lx] + 2 }] [expr { [um $row_left] - 2 }] top [um $die_uy]

# notch's top face: preset port
set pins [concat preset_valid preset_ready [bus preset_data 0 63]]
spread $pins M5 [expr { [um $notch_x] + 2 }] [expr { [um $die_ux] - 2 }] bottom [um $notch_y]

# every port must have its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    error "port [$bterm getName] has no place"
  }
}
