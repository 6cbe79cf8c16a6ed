name,figure,value
mtf,bench_cycles,195650
mtf,bench_half_end_ns,1.51898e+06
mtf,bench_half_start_ns,922425
mtf,bench_idle_end_ns,21065
mtf,bench_idle_start_ns,1065
mtf,bench_load_end_ns,938035
mtf,bench_load_start_ns,781275
mtf,bench_tile_cycles,17359
mtf,cell_area_um2,624429
mtf,core_area_um2,7.17438e+06
mtf,die_area_um2,7.29528e+06
mtf,excepted_endpoints,4
mtf,exceptions,9
mtf,hold_slack_ns,0.0205
mtf,max_delays_ns,10
mtf,period_ns,10
mtf,power_mw,31.9311
mtf,setup_slack_ns,0.012878
mtf,synth_cells,30327
mtf,timed_endpoints,24493
mtf,wire_length_um,3.07494e+06
mtf_eco,bench_cycles,195650
mtf_eco,bench_half_end_ns,1.51898e+06
mtf_eco,bench_half_start_ns,922425
mtf_eco,bench_idle_end_ns,21065
mtf_eco,bench_idle_start_ns,1065
mtf_eco,bench_load_end_ns,938035
mtf_eco,bench_load_start_ns,781275
mtf_eco,bench_tile_cycles,17359
mtf_eco,cell_area_um2,626924
mtf_eco,core_area_um2,7.17438e+06
mtf_eco,die_area_um2,7.29528e+06
mtf_eco,excepted_endpoints,4
mtf_eco,exceptions,9
mtf_eco,hold_slack_ns,0.01933
mtf_eco,max_delays_ns,10
mtf_eco,period_ns,10
mtf_eco,power_mw,31.9468
mtf_eco,setup_slack_ns,0.011029
mtf_eco,synth_cells,29451
mtf_eco,timed_endpoints,24568
mtf_eco,wire_length_um,3.09394e+06
mtf_metal,bench_cycles,195650
mtf_metal,bench_half_end_ns,1.51898e+06
mtf_metal,bench_half_start_ns,922425
mtf_metal,bench_idle_end_ns,21065
mtf_metal,bench_idle_start_ns,1065
mtf_metal,bench_load_end_ns,938035
mtf_metal,bench_load_start_ns,781275
mtf_metal,bench_tile_cycles,17359
mtf_metal,cell_area_um2,634189
mtf_metal,core_area_um2,7.17438e+06
mtf_metal,die_area_um2,7.29528e+06
mtf_metal,excepted_endpoints,4
mtf_metal,exceptions,9
mtf_metal,hold_slack_ns,0.016778
mtf_metal,max_delays_ns,10
mtf_metal,period_ns,10
mtf_metal,power_mw,31.9626
mtf_metal,setup_slack_ns,0.011018
mtf_metal,synth_cells,29518
mtf_metal,timed_endpoints,24577
mtf_metal,wire_length_um,3.11074e+06
mtf_power,bench_cycles,195650
mtf_power,bench_half_end_ns,1.51898e+06
mtf_power,bench_half_start_ns,922425
mtf_power,bench_idle_end_ns,21065
mtf_power,bench_idle_start_ns,1065
mtf_power,bench_load_end_ns,938035
mtf_power,bench_load_start_ns,781275
mtf_power,bench_tile_cycles,17359
mtf_power,cell_area_um2,621428
mtf_power,core_area_um2,7.17438e+06
mtf_power,die_area_um2,7.29528e+06
mtf_power,excepted_endpoints,4
mtf_power,exceptions,7
mtf_power,hold_slack_ns,0.002939
mtf_power,max_delays_ns,10
mtf_power,period_ns,10
mtf_power,power_mw,25.953
mtf_power,setup_slack_ns,0.26213
mtf_power,synth_cells,29359
mtf_power,timed_endpoints,25240
mtf_power,wire_length_um,2.98939e+06
mtf_spare,bench_cycles,195650
mtf_spare,bench_half_end_ns,1.51898e+06
mtf_spare,bench_half_start_ns,922425
mtf_spare,bench_idle_end_ns,21065
mtf_spare,bench_idle_start_ns,1065
mtf_spare,bench_load_end_ns,938035
mtf_spare,bench_load_start_ns,781275
mtf_spare,bench_tile_cycles,17359
mtf_spare,cell_area_um2,634189
mtf_spare,core_area_um2,7.17438e+06
mtf_spare,die_area_um2,7.29528e+06
mtf_spare,excepted_endpoints,4
mtf_spare,exceptions,9
mtf_spare,hold_slack_ns,0.016778
mtf_spare,max_delays_ns,10
mtf_spare,period_ns,10
mtf_spare,power_mw,31.95
mtf_spare,setup_slack_ns,0.011018
mtf_spare,synth_cells,29451
mtf_spare,timed_endpoints,24568
mtf_spare,wire_length_um,3.10023e+06
