set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]

# the plan: kinds, tie cells and cluster anchors
set kinds {}
set ties {}
set high_pins {}
set clusters {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] "\n"] {
  switch -- [lindex $line 0] {
    kind { lappend kinds [lrange $line 1 3] }
    tie { dict set ties [lindex $line 1] [lindex $line 2] }
    high_pins { set high_pins [lrange $line 1 end] }
    cluster { lappend clusters [lrange $line 1 3] }
  }
}
close $plan
if { [llength $clusters] == 0 || [llength $kinds] == 0 } {
  error "spare plan $::env(SPARE_PLAN) names no cluster or no kind"
}

proc spare_inst { master_name name x y } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Each cluster's cells stand in four rows centred on its anchor, for the legalizer to settle.
# Inputs go to the cluster's own tie cells and outputs stay open, so a metal-only ECO only rewires.
set cluster_width 0
foreach master_name [dict values $ties] {
  incr cluster_width [[$db findMaster $master_name] getWidth]
}
foreach kind $kinds {
  lassign $kind kind_name master_name kind_count
  incr cluster_width [expr { $kind_count * [[$db findMaster $master_name] getWidth] }]
}
set row_length [expr { $cluster_width / 4 }]
set count 0
foreach cluster $clusters {
  lassign $cluster name anchor_x anchor_y
  set x0 [expr { [$core xMin] + (int($anchor_x * $units) - $row_length / 2 - [$core xMin]) / $site_width * $site_width }]
  set y0 [expr { [$core yMin] + (int($anchor_y * $units) - 2 * $row_height - [$core yMin]) / $row_height * $row_height }]
  set x $x0
  set y $y0
  set nets {}
  foreach level { lo hi } pin { L H } {
    set net [odb::dbNet_create $block spare_${name}_$level]
    $net setSigType SIGNAL
    dict set nets $level $net
    set tie [spare_inst [dict get $ties $level] spare_${name}_tie$level $x $y]
    [$tie findITerm $pin] connect $net
    set x [expr { $x + [[$tie getMaster] getWidth] }]
  }
  foreach kind $kinds {
    lassign $kind kind_name master_name kind_count
    for { set index 0 } { $index < $kind_count } { incr index } {
      set inst [spare_inst $master_name spare_${name}_${kind_name}_$index $x $y]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set level [expr { [[$iterm getMTerm] getName] in $high_pins ? "hi" : "lo" }]
          $iterm connect [dict get $nets $level]
        }
      }
      set x [expr { $x + [[$inst getMaster] getWidth] }]
      if { $x - $x0 >= $row_length } {
        set x $x0
        set y [expr { $y + $row_height }]
      }
      incr count
    }
  }
}
global_connect

# dont_touch only once every pin is connected, since a dont_touch cell takes no new connection
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts "spares: $count cells in [llength $clusters] clusters, [expr { 2 * [llength $clusters] }] tie cells"
