read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set stock $::env(HANDOFF_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $stock

# rectangles of a rectilinear region, by vertical slabs between the x values given; intervals
# of y inside the region come in pairs from the horizontal edges that cross each slab
proc slab_rects { xs spans_of } {
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [{*}$spans_of [expr { ($left + $right) / 2.0 }]]
    set next {}
    foreach span $spans {
      if { [dict exists $open $span] } {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $left
      }
    }
    dict for { span start } $open {
      if { ![dict exists $next $span] } {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for { span start } $open {
    lappend rects [list $start [lindex $span 0] [lindex $xs end] [lindex $span 1]]
  }
  return $rects
}

# die outline
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach a $points b [concat [lrange $points 1 end] [list [lindex $points 0]]] {
  lassign $a ax ay
  lassign $b bx by
  if { $ay == $by && $ax != $bx } {
    lappend edges [list [expr { min($ax, $bx) }] [expr { max($ax, $bx) }] $ay]
  }
}
proc die_spans { x } {
  set ys {}
  foreach edge $::edges {
    lassign $edge x0 x1 y
    if { $x0 < $x && $x < $x1 } {
      lappend ys $y
    }
  }
  set spans {}
  foreach { y0 y1 } [lsort -integer $ys] {
    lappend spans [list $y0 $y1]
  }
  return $spans
}
set die_xs [lmap point $points { lindex $point 0 }]
set outline [slab_rects $die_xs die_spans]

# pin shapes by layer, grown by the layer's spacing
set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list \
        [expr { [$box xMin] - $space }] [expr { [$box yMin] - $space }] \
        [expr { [$box xMax] + $space }] [expr { [$box yMax] + $space }]]
    }
  }
}

# obstruction of one layer: the outline less its pin holes
proc layer_spans { rect layer_holes x } {
  lassign $rect x0 y0 x1 y1
  set cuts {}
  foreach hole $layer_holes {
    lassign $hole hx0 hy0 hx1 hy1
    if { $hx0 < $x && $x < $hx1 && $hy1 > $y0 && $hy0 < $y1 } {
      lappend cuts [list [expr { max($hy0, $y0) }] [expr { min($hy1, $y1) }]]
    }
  }
  set spans {}
  set from $y0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if { $c0 > $from } {
      lappend spans [list $from $c0]
    }
    set from [expr { max($from, $c1) }]
  }
  if { $from < $y1 } {
    lappend spans [list $from $y1]
  }
  return $spans
}

set obstruction {}
foreach level { 1 2 3 4 5 6 7 } {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  set layer_holes {}
  if { [dict exists $holes $name] } {
    set layer_holes [dict get $holes $name]
  }
  set rects {}
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    set xs [list $x0 $x1]
    foreach hole $layer_holes {
      lassign $hole hx0 hy0 hx1 hy1
      if { $hx1 > $x0 && $hx0 < $x1 && $hy1 > $y0 && $hy0 < $y1 } {
        lappend xs [expr { max($hx0, $x0) }] [expr { min($hx1, $x1) }]
      }
    }
    lappend rects {*}[slab_rects $xs [list layer_spans $rect $layer_holes]]
  }
  dict set obstruction $name $rects
}

# the stock abstract's pins, then the outline's obstructions in place of its own
proc microns { value } {
  string trimright [string trimright [format %.4f [expr { double($value) / $::units }]] 0] .
}
set file [open $stock]
set text [read $file]
close $file
set cut [string first "\n  OBS\n" $text]
if { $cut < 0 } {
  error "no obstruction section in $stock"
}
set size_line [lindex [regexp -inline -line {^  SIZE .*$} $text] 0]
set notch {}
foreach rect [slab_rects $die_xs [list layer_spans [list 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]] $outline]] {
  lappend notch "[microns [lindex $rect 0]] [microns [lindex $rect 1]] [microns [lindex $rect 2]] [microns [lindex $rect 3]]"
}
set note "  # SIZE is the bounding box of the L-shaped die. The notch ([join $notch {, }]) has no pin and\n"
append note "  # no obstruction on any layer, and the L is obstructed on M1 to M7 less a spacing around each pin.\n"
set text [string map [list "$size_line\n" "$size_line\n$note"] [string range $text 0 $cut]]

set out [open $::env(HANDOFF_LEF) w]
puts -nonewline $out $text
puts $out "  OBS"
dict for { name rects } $obstruction {
  puts $out "    LAYER $name ;"
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    puts $out "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
  }
}
puts $out "  END\nEND [$block getName]\n\nEND LIBRARY"
close $out
puts "abstract: [llength $outline] outline rectangles, [dict size $holes] pin layers"
