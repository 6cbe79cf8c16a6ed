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
