source [file dirname [info script]]/outline.tcl

set block [ord::get_db_block]
set outline [outline]
dict with outline {}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc on_grid { value origin step } {
  return [expr { $origin + ($value - $origin) / $step * $step }]
}

# highest row at or below y on which the master's M4 pins also sit on M4 tracks
proc pin_row { y master core_ly row_height } {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $origin }]
  set offset ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] eq "M4" } {
          set offset [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          break
        }
      }
      break
    }
    if { $offset ne "" } {
      break
    }
  }
  set y [on_grid $y $core_ly $row_height]
  for { set tries 0 } { $tries < 32 } { incr tries } {
    if { ($y + $offset - $origin) % $step == 0 } {
      return $y
    }
    set y [expr { $y - $row_height }]
  }
  error "no row puts the pins of [$master getName] on M4 tracks"
}

# averager SRAMs by instance name: set A mirrored, set B as drawn
lassign [sram_row_masters] sram_master pairs
set sram_a {}
set sram_b {}
set fft_ram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq [$sram_master getName] && [regexp {avg_ram_([ab])([0-9]+)\M} $name -> set slice] } {
    dict set sram_$set $slice $inst
  } elseif { $master eq "fakeregfile_64x64" && [string match *fft_ram* $name] } {
    lappend fft_ram $inst
  }
}
if { [dict size $sram_a] != $pairs || [dict size $sram_b] != $pairs || [llength $fft_ram] != 1 } {
  error "expected averager SRAMs a0-a[expr { $pairs - 1 }], b0-b[expr { $pairs - 1 }] and one FFT memory, found\
    [dict keys $sram_a] / [dict keys $sram_b] / [llength $fft_ram]"
}

# one row along the top edge: pair g is a_g (MY), the channel, b_g (R0), then the gap to pair g+1
set sram_width [[[dict get $sram_a 0] getMaster] getWidth]
set sram_height [[[dict get $sram_a 0] getMaster] getHeight]
set channel [dbu $::env(SRAM_CHANNEL)]
set back_gap [dbu $::env(SRAM_BACK_GAP)]
lassign [sram_row_span] row_left row_right
set y [pin_row [expr { $core_uy - $sram_height }] [[dict get $sram_a 0] getMaster] $core_ly $row_height]
set x [on_grid $row_left $core_lx $site_width]
for { set slice 0 } { $slice < $pairs } { incr slice } {
  place_macro -macro_name [[dict get $sram_a $slice] getName] -location [list [um $x] [um $y]] -orientation MY -exact
  set x_b [on_grid [expr { $x + $sram_width + $channel }] $core_lx $site_width]
  place_macro -macro_name [[dict get $sram_b $slice] getName] -location [list [um $x_b] [um $y]] -orientation R0 -exact
  set x [expr { $x_b + $sram_width + $back_gap }]
  set x [expr { $core_lx + ($x - $core_lx + $site_width - 1) / $site_width * $site_width }]
}

# FFT memory in the left arm's upper right, pins facing left, beside the notch's left face
set fft_ram [lindex $fft_ram 0]
set halo [dbu 2.0]
set fft_width [[$fft_ram getMaster] getWidth]
set fft_height [[$fft_ram getMaster] getHeight]
set x [on_grid [expr { $notch_x - $margin - $halo - $fft_width }] $core_lx $site_width]
set y [pin_row [expr { $notch_y - $fft_height }] [$fft_ram getMaster] $core_ly $row_height]
place_macro -macro_name [$fft_ram getName] -location [list [um $x] [um $y]] -orientation R0 -exact

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
