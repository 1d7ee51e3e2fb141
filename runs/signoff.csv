name,figure,value
gabbro_cle,bench_estimate_cycles,51597
gabbro_cle,cell_area_um2,10519.9
gabbro_cle,core_area_um2,63049.6
gabbro_cle,die_area_um2,64161.8
gabbro_cle,excepted_endpoints,862
gabbro_cle,exceptions,22
gabbro_cle,hold_slack_ns,0.01131
gabbro_cle,max_delays_ns,14.5998
gabbro_cle,period_ns,0.90353
gabbro_cle,power_mw,119.547
gabbro_cle,setup_slack_ns,0.062138
gabbro_cle,synth_cells,58838
gabbro_cle,timed_endpoints,89398
gabbro_cle,wire_length_um,488579
gabbro_cle_112g,bench_estimate_cycles,51597
gabbro_cle_112g,cell_area_um2,10564.4
gabbro_cle_112g,core_area_um2,63049.6
gabbro_cle_112g,die_area_um2,64161.8
gabbro_cle_112g,excepted_endpoints,862
gabbro_cle_112g,exceptions,22
gabbro_cle_112g,hold_slack_ns,0.012228
gabbro_cle_112g,max_delays_ns,14.507
gabbro_cle_112g,period_ns,0.857142
gabbro_cle_112g,power_mw,125.996
gabbro_cle_112g,setup_slack_ns,0.036904
gabbro_cle_112g,synth_cells,59345
gabbro_cle_112g,timed_endpoints,89398
gabbro_cle_112g,wire_length_um,498370
gabbro_cle_clamp_flags,bench_estimate_cycles,51597
gabbro_cle_clamp_flags,cell_area_um2,10719.6
gabbro_cle_clamp_flags,core_area_um2,63049.6
gabbro_cle_clamp_flags,die_area_um2,64161.8
gabbro_cle_clamp_flags,excepted_endpoints,862
gabbro_cle_clamp_flags,exceptions,22
gabbro_cle_clamp_flags,hold_slack_ns,0.010621
gabbro_cle_clamp_flags,max_delays_ns,14.5998
gabbro_cle_clamp_flags,period_ns,0.90353
gabbro_cle_clamp_flags,power_mw,119.333
gabbro_cle_clamp_flags,setup_slack_ns,0.0441
gabbro_cle_clamp_flags,synth_cells,60866
gabbro_cle_clamp_flags,timed_endpoints,89443
gabbro_cle_clamp_flags,wire_length_um,485920
gabbro_cle_low_power,bench_estimate_cycles,51597
gabbro_cle_low_power,cell_area_um2,10630.9
gabbro_cle_low_power,core_area_um2,63049.6
gabbro_cle_low_power,die_area_um2,64161.8
gabbro_cle_low_power,excepted_endpoints,862
gabbro_cle_low_power,exceptions,22
gabbro_cle_low_power,hold_slack_ns,0.004254
gabbro_cle_low_power,max_delays_ns,14.5998
gabbro_cle_low_power,period_ns,0.90353
gabbro_cle_low_power,power_mw,106.087
gabbro_cle_low_power,setup_slack_ns,0.047941
gabbro_cle_low_power,synth_cells,58603
gabbro_cle_low_power,timed_endpoints,88513
gabbro_cle_low_power,wire_length_um,508158
gabbro_cle_reset_1.2,bench_estimate_cycles,51597
gabbro_cle_reset_1.2,cell_area_um2,10564
gabbro_cle_reset_1.2,core_area_um2,63049.6
gabbro_cle_reset_1.2,die_area_um2,64161.8
gabbro_cle_reset_1.2,excepted_endpoints,862
gabbro_cle_reset_1.2,exceptions,22
gabbro_cle_reset_1.2,hold_slack_ns,0.011597
gabbro_cle_reset_1.2,max_delays_ns,14.507
gabbro_cle_reset_1.2,period_ns,0.857142
gabbro_cle_reset_1.2,power_mw,126.112
gabbro_cle_reset_1.2,setup_slack_ns,0.04052
gabbro_cle_reset_1.2,synth_cells,59314
gabbro_cle_reset_1.2,timed_endpoints,89401
gabbro_cle_reset_1.2,wire_length_um,494986
gabbro_cle_reset_1.4,bench_estimate_cycles,51597
gabbro_cle_reset_1.4,cell_area_um2,10747.1
gabbro_cle_reset_1.4,core_area_um2,63049.6
gabbro_cle_reset_1.4,die_area_um2,64161.8
gabbro_cle_reset_1.4,excepted_endpoints,862
gabbro_cle_reset_1.4,exceptions,22
gabbro_cle_reset_1.4,hold_slack_ns,0.013051
gabbro_cle_reset_1.4,max_delays_ns,14.5998
gabbro_cle_reset_1.4,period_ns,0.90353
gabbro_cle_reset_1.4,power_mw,119.62
gabbro_cle_reset_1.4,setup_slack_ns,0.058247
gabbro_cle_reset_1.4,synth_cells,58991
gabbro_cle_reset_1.4,timed_endpoints,89431
gabbro_cle_reset_1.4,wire_length_um,488260
gabbro_cle_reset_1.6,bench_estimate_cycles,51597
gabbro_cle_reset_1.6,cell_area_um2,10716.3
gabbro_cle_reset_1.6,core_area_um2,63049.6
gabbro_cle_reset_1.6,die_area_um2,64161.8
gabbro_cle_reset_1.6,excepted_endpoints,862
gabbro_cle_reset_1.6,exceptions,22
gabbro_cle_reset_1.6,hold_slack_ns,0.011834
gabbro_cle_reset_1.6,max_delays_ns,14.5998
gabbro_cle_reset_1.6,period_ns,0.90353
gabbro_cle_reset_1.6,power_mw,106.309
gabbro_cle_reset_1.6,setup_slack_ns,0.063298
gabbro_cle_reset_1.6,synth_cells,59125
gabbro_cle_reset_1.6,timed_endpoints,88516
gabbro_cle_reset_1.6,wire_length_um,508657
gabbro_cle_seed_clamp,bench_estimate_cycles,51597
gabbro_cle_seed_clamp,cell_area_um2,10519.8
gabbro_cle_seed_clamp,core_area_um2,63049.6
gabbro_cle_seed_clamp,die_area_um2,64161.8
gabbro_cle_seed_clamp,excepted_endpoints,862
gabbro_cle_seed_clamp,exceptions,22
gabbro_cle_seed_clamp,hold_slack_ns,0.01131
gabbro_cle_seed_clamp,max_delays_ns,14.5998
gabbro_cle_seed_clamp,period_ns,0.90353
gabbro_cle_seed_clamp,power_mw,119.547
gabbro_cle_seed_clamp,setup_slack_ns,0.062142
gabbro_cle_seed_clamp,synth_cells,59004
gabbro_cle_seed_clamp,timed_endpoints,89398
gabbro_cle_seed_clamp,wire_length_um,489151
gabbro_cle_spares,bench_estimate_cycles,51597
gabbro_cle_spares,cell_area_um2,10719.6
gabbro_cle_spares,core_area_um2,63049.6
gabbro_cle_spares,die_area_um2,64161.8
gabbro_cle_spares,excepted_endpoints,862
gabbro_cle_spares,exceptions,22
gabbro_cle_spares,hold_slack_ns,0.010621
gabbro_cle_spares,max_delays_ns,14.5998
gabbro_cle_spares,period_ns,0.90353
gabbro_cle_spares,power_mw,119.426
gabbro_cle_spares,setup_slack_ns,0.0441
gabbro_cle_spares,synth_cells,59004
gabbro_cle_spares,timed_endpoints,89398
gabbro_cle_spares,wire_length_um,485516
gabbro_cle_wide_sram,bench_estimate_cycles,51597
gabbro_cle_wide_sram,cell_area_um2,10735.3
gabbro_cle_wide_sram,core_area_um2,63049.6
gabbro_cle_wide_sram,die_area_um2,64161.8
gabbro_cle_wide_sram,excepted_endpoints,862
gabbro_cle_wide_sram,exceptions,22
gabbro_cle_wide_sram,hold_slack_ns,0.010753
gabbro_cle_wide_sram,max_delays_ns,14.5998
gabbro_cle_wide_sram,period_ns,0.90353
gabbro_cle_wide_sram,power_mw,108.894
gabbro_cle_wide_sram,setup_slack_ns,0.048703
gabbro_cle_wide_sram,synth_cells,59065
gabbro_cle_wide_sram,timed_endpoints,88501
gabbro_cle_wide_sram,wire_length_um,522913
