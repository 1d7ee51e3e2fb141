source [file dirname [info script]]/outline.tcl

set block [ord::get_db_block]
set failures {}

# constraints: every endpoint timed, every clock pin clocked
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set findings {}
foreach line [split [read $file] "\n"] {
  if { [regexp {^Warning: There (is|are) [0-9]+ } $line] || ([llength $findings] && [string match "  *" $line]) } {
    lappend findings $line
  }
}
close $file
if { [llength $findings] } {
  lappend failures "constraints, see $report:\n[join $findings \n]"
}

# macros: placed and fixed, R0 or MY, on the site and row grid, inside the core, clear of each other
set outline [outline]
dict with outline {}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED FIXED } } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni { R0 MY } } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if { ([$box xMin] - $core_lx) % $site_width || ([$box yMin] - $core_ly) % $row_height } {
    lappend failures "macro $name at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
  }
  if { [$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy
       || ([$box xMax] > $notch_x - $margin && [$box yMin] < $notch_y + $margin) } {
    lappend failures "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if { [string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}
set expected [expr { 2 * [lindex [sram_row_masters] 1] + 1 }]
if { [llength $macros] != $expected } {
  lappend failures "[llength $macros] macros, $expected expected"
}

# supplies: each supply pin on its net, each net's grid in one piece (cells are not on rows yet)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/3_3_grid_$net.rpt } message] } {
    lappend failures "grid $net: $message"
  }
}

if { [llength $failures] } {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
