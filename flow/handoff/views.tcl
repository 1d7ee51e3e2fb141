foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set mode $::env(CLE_MODE)
set corner $::env(HANDOFF_CORNER)

# the parasitics come first, so that the mean clock arrival is taken on extracted wires, and
# again after the constraints, because a load set after them is timed wrongly until then
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The resets are asynchronous and bounded by set_max_delay in the released constraints, which a model
# would turn into setup against a clock, so the model carries no arc for them.
set_false_path -from [get_ports {rst_n ring_rst_n}]

# timing model
set model $::env(HANDOFF_WORK)/model.lib
write_timing_model -library_name [string map { . _ } [file rootname [file tail $::env(HANDOFF_LIB)]]] $model

# flat timing of every port, worst path a clock
proc report_ports { flat } {
  set macro_arcs {}
  close [open $flat w]
  foreach direction { input output } {
    set ports [expr { $direction eq "input" ? [all_inputs -no_clocks] : [all_outputs] }]
    foreach port $ports {
      set name [get_full_name $port]
      foreach edge { rise fall } {
        foreach delay { max min } {
          set where [expr { $direction eq "input" ? "-${edge}_from" : "-${edge}_to" }]
          set file [open $flat a]
          puts $file "query $direction $name $edge $delay"
          close $file
          report_checks $where $port -path_delay $delay -group_path_count 8 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 4 >> $flat
          foreach end [find_timing_paths $where $port -path_delay $delay -group_path_count 8 -endpoint_path_count 1] {
            foreach point [get_property $end points] {
              set pin [get_property $point pin]
              if { ![$pin is_top_level_port] && [get_property [$pin instance] is_macro] } {
                dict set macro_arcs "$name $delay" 1
                break
              }
            }
          }
        }
      }
    }
  }
  return $macro_arcs
}

# for the views check, from the same constraints as the model
set macro_arcs [report_ports $::env(HANDOFF_WORK)/flat.rpt]

# leakage, and internal energy for each cycle of the core clock's master
set master [dict get { func_hi clk_hi func_lo clk_lo scan_shift clk_scan } $mode]
set period [get_property [get_clocks $master] period]
set power [open $::env(HANDOFF_WORK)/power.rpt w]
with_output_to_variable text { report_power -digits 4 }
puts $power $text
close $power
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage
regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro_leakage
set energy [expr { ($internal + $switching) * $period * 1e-12 }]

# the model with its power, and the notes on what rests on the typical SRAM views
set file [open $model]
set text [read $file]
close $file
set arcs [lsort [dict keys $macro_arcs]]
set note "/* Mode $mode, corner $corner, from [file tail $::env(HANDOFF_DB)] with [file tail $::env(HANDOFF_SPEF)].\n"
append note "   Estimates: the SRAM macros have typical views only. Leakage ([format %.1f [expr { $leakage * 1e6 }]] uW, of which\n"
append note "   [format %.1f [expr { $macro_leakage * 1e6 }]] uW in the macros) and the internal energy on $master rest on them,\n"
append note "   and the energy is the timer's default activity at the period of $master.\n"
append note "   Clock-to-output arcs carry no derate, so that the top's set_timing_derate applies to them;\n"
append note "   setup and hold arcs already hold the block's own derates.\n"
append note "   rst_n and ring_rst_n have no arc: they are asynchronous, bounded in the released constraints.\n"
if { [llength $arcs] } {
  append note "   Arcs through macro pins, so resting on their typical view: [join $arcs {, }]. */\n"
} else {
  append note "   No port arc passes a macro pin. */\n"
}
set power_groups "    cell_leakage_power : [format %.1f [expr { $leakage * 1e12 }]];\n"
set at [string first "cell (\"[[ord::get_db_block] getName]\") \{\n" $text]
if { $at < 0 } {
  error "no cell group in $model"
}
set at [expr { [string first "\n" $text $at] + 1 }]
set text "[string range $text 0 [expr { $at - 1 }]]$power_groups[string range $text $at end]"
set at [string first "library (" $text]
set text "[string range $text 0 [expr { $at - 1 }]]$note[string range $text $at end]"

# energy on the master clock pin, half on each edge, in fJ (the model's fF and V)
set pin_at [string first "pin(\"$master\") \{\n" $text]
if { $pin_at < 0 } {
  error "no pin $master in $model"
}
set pin_at [expr { [string first "\n" $text $pin_at] + 1 }]
set half [format %.4f [expr { $energy / 2 * 1e15 }]]
set group "      internal_power() {\n        rise_power(scalar) {\n          values(\"$half\");\n        }\n"
append group "        fall_power(scalar) {\n          values(\"$half\");\n        }\n      }\n"
set text "[string range $text 0 [expr { $pin_at - 1 }]]$group[string range $text $pin_at end]"

set out [open $::env(HANDOFF_LIB) w]
puts -nonewline $out $text
close $out
puts "view $mode $corner: leakage [format %.3f [expr { $leakage * 1e3 }]] mW, internal energy [format %.3f [expr { $energy * 1e12 }]] pJ a cycle of $master, [llength $arcs] arcs through macros"

# Flat timing again with the constraints' input drivers, which the model leaves to the top, so that
# it compares with the sign-off's own port slack on the same layout.
read_sdc $::env(HANDOFF_DRIVERS_SDC)
read_spef $::env(HANDOFF_SPEF)
report_ports $::env(HANDOFF_WORK)/flat_driven.rpt
