# times in ps, loads in fF

# mode: func_hi (default), func_lo or scan_shift
set cle_mode func_hi
if {[info exists ::env(CLE_MODE)]} {
  set cle_mode $::env(CLE_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set cle_mode $::env(SIGNOFF_MODE)
}

set period_hi 903.53
set period_lo 1861.82
set period_scan 10000.0
set period_ring 10000.0

# clock path cells inside cle_clock_mux
set mux_out_pin u_clock_mux/u_scan_mux/Y
set hi_gate_enable_pin u_clock_mux/u_gate_hi_and/B
set lo_gate_enable_pin u_clock_mux/u_gate_lo_and/B

# port clocks
create_clock -name clk_hi -period $period_hi [get_ports clk_hi]
create_clock -name clk_lo -period $period_lo [get_ports clk_lo]
create_clock -name clk_scan -period $period_scan [get_ports clk_scan]
create_clock -name clk_ring -period $period_ring [get_ports clk_ring]

# core clock and its master by mode
# Each mode holds the mux still by case analysis, so one generated clock stands on the mux output.
if {$cle_mode eq "func_hi"} {
  # test mux on the functional clock
  set_case_analysis 0 [get_ports scan_mode]
  # scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
  # low-rate chain closed, so only clk_hi reaches the core
  set_case_analysis 0 [get_pins $lo_gate_enable_pin]
  create_generated_clock -name clk_core -source [get_ports clk_hi] -master_clock clk_hi -divide_by 1 -combinational [get_pins $mux_out_pin]
  set core_period $period_hi
  set core_setup_uncertainty 27
} elseif {$cle_mode eq "func_lo"} {
  # test mux on the functional clock
  set_case_analysis 0 [get_ports scan_mode]
  # scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
  # high-rate chain closed, so only clk_lo reaches the core
  set_case_analysis 0 [get_pins $hi_gate_enable_pin]
  create_generated_clock -name clk_core -source [get_ports clk_lo] -master_clock clk_lo -divide_by 1 -combinational [get_pins $mux_out_pin]
  set core_period $period_lo
  set core_setup_uncertainty 37
} else {
  # test mux on clk_scan
  set_case_analysis 1 [get_ports scan_mode]
  # scan flops shift
  set_case_analysis 1 [get_ports scan_en]
  create_generated_clock -name clk_core -source [get_ports clk_scan] -master_clock clk_scan -divide_by 1 -combinational [get_pins $mux_out_pin]
  set core_period $period_scan
  set core_setup_uncertainty 300
}

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks clk_hi]
set_clock_uncertainty -setup 37 [get_clocks clk_lo]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks {clk_hi clk_lo clk_scan clk_ring clk_core}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# sample bus, against the word clock at the pin
set sample_inputs [get_ports {adc_data[*] adc_valid}]
if {$cle_mode eq "func_hi"} {
  set_input_delay -clock clk_hi -max 407 $sample_inputs
  set_input_delay -clock clk_hi -min 250 $sample_inputs
} elseif {$cle_mode eq "func_lo"} {
  set_input_delay -clock clk_lo -max 838 $sample_inputs
  set_input_delay -clock clk_lo -min 250 $sample_inputs
}

# core-clock ports, against the mean arrival at the registers
set core_outside [at_mean_arrival clk_core]
if {$cle_mode ne "scan_shift"} {
  set preset_budget [expr {0.40 * $core_period}]
  set_input_delay {*}$core_outside -max $preset_budget [get_ports preset_ready]
  set_input_delay {*}$core_outside -min 0 [get_ports preset_ready]
  set_output_delay {*}$core_outside -max $preset_budget [get_ports {preset_data[*] preset_valid}]
  set_output_delay {*}$core_outside -min 0 [get_ports {preset_data[*] preset_valid}]

  set train_budget [expr {0.50 * $core_period}]
  set_input_delay {*}$core_outside -max $train_budget [get_ports train_start]
  set_input_delay {*}$core_outside -min 0 [get_ports train_start]
  set_output_delay {*}$core_outside -max $train_budget [get_ports {train_busy train_done train_error}]
  set_output_delay {*}$core_outside -min 0 [get_ports {train_busy train_done train_error}]
} else {
  set shift_budget [expr {0.50 * $period_scan}]
  set shift_inputs [get_ports {adc_data[*] adc_valid preset_ready train_start}]
  set shift_outputs [get_ports {preset_data[*] preset_valid train_busy train_done train_error}]
  set_input_delay {*}$core_outside -max $shift_budget $shift_inputs
  set_input_delay {*}$core_outside -min 0 $shift_inputs
  set_output_delay {*}$core_outside -max $shift_budget $shift_outputs
  set_output_delay {*}$core_outside -min 0 $shift_outputs
}

# rate select, synchronized into clk_lo
set lo_outside [at_mean_arrival clk_lo]
set rate_budget [expr {0.50 * $period_lo}]
set_input_delay {*}$lo_outside -max $rate_budget [get_ports train_rate_hi]
set_input_delay {*}$lo_outside -min 0 [get_ports train_rate_hi]

# register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan ports, against the clock of the chain's flops; the last chain holds the ring's flops
set scan_budget [expr {0.50 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en scan_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set ring_scan_budget [expr {0.50 * $period_ring}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# resets, asynchronous and synchronized in every domain
# rst_n also feeds the mux controller's synchronizer on clk_lo, whose first stage needs an arrival to be timed at all.
set reset_arrival 0
if {$cle_mode eq "scan_shift"} {
  set reset_arrival [expr {0.50 * $period_lo}]
}
set_input_delay {*}$lo_outside -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$lo_outside -min 0 [get_ports rst_n]
# Each reset is bounded to one core period after its arrival, so it reaches every synchronizer within a cycle.
set_max_delay -ignore_clock_latency [expr {$reset_arrival + $period_hi}] -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between asynchronous clocks
# Every crossing ends on a synchronizer or on data held stable by one, so it keeps a bound of the
# receiving clock's period and no hold check.
proc cle_bound_crossing {from to bound} {
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
cle_bound_crossing clk_ring clk_core $core_period
cle_bound_crossing clk_core clk_ring $period_ring
cle_bound_crossing clk_hi clk_lo $period_lo
cle_bound_crossing clk_lo clk_hi $period_hi
if {$cle_mode ne "func_lo"} {
  cle_bound_crossing clk_lo clk_core $core_period
  cle_bound_crossing clk_core clk_lo $period_lo
}
