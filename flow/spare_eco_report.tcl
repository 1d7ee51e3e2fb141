source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# setup and hold through each net that the ECO touched, one mode and one corner a session
set mode $::env(CLE_MODE)
set corner $::env(CORNERS)
set ::clock_tree_built 1
set_mode $mode
read_sdc $::env(CLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set worst_setup {}
set worst_hold {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] "\n"] {
  if { [$block findNet $name] eq "NULL" || [string match spare_c*_lo $name] || [string match spare_c*_hi $name] } {
    continue
  }
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if { $net eq "" } {
    continue
  }
  set line "eco net $name $mode $corner:"
  foreach delay { max min } {
    set path [lindex [find_timing_paths -path_delay $delay -through $net -group_path_count 1] 0]
    if { $path eq "" } {
      append line " $delay untimed"
      continue
    }
    set slack [get_property $path slack]
    append line " $delay [format %.1f $slack] to [get_full_name [get_property $path endpoint]]"
    if { $delay eq "max" && ($worst_setup eq "" || $slack < [lindex $worst_setup 0]) } {
      set worst_setup [list $slack $name]
    }
    if { $delay eq "min" && ($worst_hold eq "" || $slack < [lindex $worst_hold 0]) } {
      set worst_hold [list $slack $name]
    }
  }
  puts $line
}
puts "eco worst $mode $corner: setup [format %.1f [lindex $worst_setup 0]] ps through [lindex $worst_setup 1],\
  hold [format %.1f [lindex $worst_hold 0]] ps through [lindex $worst_hold 1];\
  block setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
