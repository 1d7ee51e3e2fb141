# settings come from the environment, as tools/flow.mk sets it
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set_thread_count [setting NUM_CORES 8]

# libraries: slow corner, RVT and LVT, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIB_FILES] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEF_FILES]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# flat names keep their levels apart by '/', as the constraints name them
set_flatten_separator /

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}[setting SYNTH_RTL_FILES]
set sdc_folders {}
foreach folder [setting SYNTH_SDC_DIRS] {
  lappend sdc_folders -read_dir $folder
}
read_sdc {*}$sdc_folders [setting SYNTH_SDC]

synthesize -stages [setting SYNTH_STAGES]

set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_design_area > $reports/area.rpt
write_netlist [setting SYNTH_NETLIST]
