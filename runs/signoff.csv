name,figure,value
gabbro_cle,bench_estimate_cycles,51597
gabbro_cle,cell_area_um2,10725
gabbro_cle,core_area_um2,63049.6
gabbro_cle,die_area_um2,64161.8
gabbro_cle,excepted_endpoints,862
gabbro_cle,exceptions,22
gabbro_cle,hold_slack_ns,0.01148
gabbro_cle,max_delays_ns,14.5998
gabbro_cle,period_ns,0.90353
gabbro_cle,power_mw,120.039
gabbro_cle,setup_slack_ns,0.046523
gabbro_cle,synth_cells,58639
gabbro_cle,timed_endpoints,89389
gabbro_cle,wire_length_um,477461
