# every mode of the constraints in one session, each at both corners; func_hi stays the mode of commands
proc load_modes { } {
  set ::clock_tree_built 1
  set sdc $::env(CLE_SDC)
  set_mode func_hi
  set ::env(CLE_MODE) func_hi
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach mode { func_lo scan_shift } {
    set ::env(CLE_MODE) $mode
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  set_mode func_hi
  set ::env(CLE_MODE) func_hi
}

proc report_modes { } {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts "scene $name setup [format %.1f [sta::worst_slack -max -scene $name]] hold [format %.1f [sta::worst_slack -min -scene $name]]"
  }
}
