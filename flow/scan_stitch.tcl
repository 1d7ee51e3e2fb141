source [file dirname [info script]]/scan_domains.tcl
source [file dirname [info script]]/outline.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc add_buffer { master name input output location } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# first stage of a synchronizer: D straight from another domain or from an asynchronous input, through
# the cells that SCAN_SYNC_PASS_CELLS names (buffers by default)
proc first_stage { inst domains } {
  set pass "^([join [expr { [info exists ::env(SCAN_SYNC_PASS_CELLS)] ? $::env(SCAN_SYNC_PASS_CELLS) : {BUF HB} }] |])"
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      return 0
    }
    lassign $driver kind object
    if { $kind eq "port" } {
      return [expr { $object in $::env(SCAN_ASYNC_INPUTS) }]
    }
    set source [$object getInst]
    if { [regexp $pass [[$source getMaster] getName]] } {
      set net [[$source findITerm A] getNet]
      continue
    }
    return [expr { [dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst] }]
  }
  return 0
}

# scan flops by domain
set domains [register_domains]
set flops {}
dict for { inst clock } $domains {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    dict lappend flops $clock $inst
  }
}
set total 0
dict for { clock members } $flops {
  incr total [llength $members]
}
if { $total == 0 } {
  error "no scan flops to stitch"
}

# chains by share of the flops, one at least for each domain
set share {}
dict for { clock members } $flops {
  dict set share $clock [expr { max(1, round(double($chain_count) * [llength $members] / $total)) }]
}
proc longest { flops share } {
  set best ""
  dict for { clock members } $flops {
    set length [expr { double([llength $members]) / [dict get $share $clock] }]
    if { $best eq "" || $length > $best_length } {
      set best $clock
      set best_length $length
    }
  }
  return $best
}
proc shortest { flops share } {
  set best ""
  dict for { clock members } $flops {
    if { [dict get $share $clock] < 2 } {
      continue
    }
    set length [expr { double([llength $members]) / ([dict get $share $clock] - 1) }]
    if { $best eq "" || $length < $best_length } {
      set best $clock
      set best_length $length
    }
  }
  return $best
}
while { [tcl::mathop::+ {*}[dict values $share]] < $chain_count } {
  dict incr share [longest $flops $share]
}
while { [tcl::mathop::+ {*}[dict values $share]] > $chain_count } {
  dict incr share [shortest $flops $share] -1
}

# the clock gate (or clock root) whose output clocks a flop, before the tree is built
proc clock_branch { inst } {
  set net [[clock_pin $inst] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      return ""
    }
    lassign $driver kind object
    if { $kind eq "port" } {
      return $object
    }
    set source [$object getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]] } {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Flops of one clock gate follow each other, so that a shift step rarely crosses from one gate's
# branch to another's: across branches, skew took most steps below the hold margin. Branches come
# in the order of their mean position along the half, and flops by position within a branch.
proc branch_order { entries decreasing } {
  set sums {}
  foreach entry $entries {
    lassign $entry inst x y branch
    dict lappend sums $branch $x
  }
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y branch
    set xs [dict get $sums $branch]
    set mean [expr { round(double([tcl::mathop::+ {*}$xs]) / [llength $xs]) }]
    if { $decreasing } {
      lappend keyed [list $inst [expr { -$mean }] [expr { -$x }]]
    } else {
      lappend keyed [list $inst $mean $x]
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
}

# each chain is a band across the die: out along its lower half, back along its upper half,
# so that both ends lie near the scan pins on the left edge
set chains {}
dict for { clock members } $flops {
  set members [lsort -integer -index 2 [lmap inst $members { list $inst {*}[center $inst] [clock_branch $inst] }]]
  set count [dict get $share $clock]
  set size [llength $members]
  for { set band 0 } { $band < $count } { incr band } {
    set first [expr { $band * $size / $count }]
    set last [expr { ($band + 1) * $size / $count - 1 }]
    set strip [lrange $members $first $last]
    set half [expr { [llength $strip] / 2 }]
    set out [branch_order [lrange $strip 0 [expr { $half - 1 }]] 0]
    set back [branch_order [lrange $strip $half end] 1]
    set chain [lmap entry [concat $out $back] { lindex $entry 0 }]

    # no chain may end on a synchronizer's first stage
    for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![first_stage [lindex $chain $index] $domains] } {
        break
      }
    }
    if { $index < 0 } {
      error "chain of $clock holds only first stages of synchronizers"
    }
    set tail [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $tail]]
    lappend chains [list $clock $chain [expr { ([lindex $strip 0 2] + [lindex $strip end 2]) / 2 }]]
  }
}

# chains bottom to top, as the scan pins stand on the left edge
set chains [lsort -integer -index 2 $chains]

# the ring's chain takes the last scan port, which the constraints time against clk_ring
set core_chains [lsearch -all -inline -not -index 0 $chains clk_ring]
set ring_chains [lsearch -all -inline -index 0 $chains clk_ring]
set chains [concat $core_chains $ring_chains]

# stitch: SI from the port or the previous QN; the last QN drives the scan output through a buffer
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN "scan_net_${index}_$position"]
    incr position
  }
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [regexp {^TIE} [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
  }
  add_buffer $buffer "scan_out_buffer_$index" $previous $out_net [center [lindex $chain end]]
  incr index
}

# scan_en on a buffer tree: groups of nearby sinks, each behind a buffer at its centre
proc split_groups { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set tall [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide >= $tall ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set enable_net [port_net scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks [list $iterm {*}[center [$iterm getInst]]]
}
set level 0
set fanouts { 24 12 8 }
set masters { BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R }
while { [llength $sinks] > 8 } {
  set limit [lindex $fanouts [expr { min($level, 2) }]]
  set master [$db findMaster [lindex $masters [expr { min($level, 2) }]]]
  set next {}
  set group_index 0
  foreach group [split_groups $sinks $limit] {
    set name "scan_en_${level}_$group_index"
    set net [odb::dbNet_create $block "${name}_net"]
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set location [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
    set inst [add_buffer $master "${name}_buffer" $enable_net $net $location]
    lappend next [list [$inst findITerm A] {*}$location]
    incr group_index
  }
  set sinks $next
  incr level
}
global_connect

# chain file for the checks and the scan simulation
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain, scan input, scan output, clock, length; then each flop from the input on, with its centre in um."
puts $file "# Every stage is an SDFH with QN only, so the data inverts at each flop."
set index 0
foreach entry $chains {
  lassign $entry clock chain
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $chain]"
  foreach inst $chain {
    lassign [center $inst] x y
    puts $file "  [plain_name [$inst getName]] [um $x] [um $y]"
  }
  incr index
}
close $file

foreach entry $chains {
  lassign $entry clock chain
  lappend lengths "$clock:[llength $chain]"
}
puts "scan chains stitched: $lengths"
