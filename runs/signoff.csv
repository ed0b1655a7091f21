name,figure,value
smw_band,bench_latency_cycles,8
smw_band,bench_overruns,0
smw_band,bench_segment_cycles,130
smw_band,cell_area_um2,3561.97
smw_band,core_area_um2,30441.6
smw_band,die_area_um2,31462.9
smw_band,excepted_endpoints,0
smw_band,exceptions,1
smw_band,hold_slack_ns,0.01012
smw_band,period_ns,1
smw_band,power_mw,27.8201
smw_band,setup_slack_ns,0.011549
smw_band,synth_cells,15370
smw_band,timed_endpoints,45513
smw_band,wire_length_um,368214
smw_top,bench_latency_cycles,8
smw_top,bench_overruns,0
smw_top,bench_segment_cycles,130
smw_top,cell_area_um2,14203.8
smw_top,core_area_um2,141001
smw_top,die_area_um2,484741
smw_top,excepted_endpoints,1144
smw_top,exceptions,11
smw_top,hold_slack_ns,0.011451
smw_top,max_delays_ns,3
smw_top,period_ns,1
smw_top,power_mw,243.968
smw_top,setup_slack_ns,0.018127
smw_top,synth_cells,48921
smw_top,timed_endpoints,153627
smw_top,wire_length_um,2.76447e+06
