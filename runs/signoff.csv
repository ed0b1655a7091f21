name,figure,value
smw_band,bench_latency_cycles,8
smw_band,bench_overruns,0
smw_band,bench_segment_cycles,130
smw_band,cell_area_um2,3526.96
smw_band,core_area_um2,29605.3
smw_band,die_area_um2,30608
smw_band,excepted_endpoints,0
smw_band,exceptions,1
smw_band,hold_slack_ns,0.010519
smw_band,period_ns,1
smw_band,power_mw,27.9364
smw_band,setup_slack_ns,0.007594
smw_band,synth_cells,15655
smw_band,timed_endpoints,45513
smw_band,wire_length_um,371641
