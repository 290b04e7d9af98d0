name,figure,value
quail_acq,bench_cycles_per_transform,941
quail_acq,bench_record_end_ns,548484
quail_acq,bench_record_start_ns,148174
quail_acq,bench_search_end_ns,2.75545e+06
quail_acq,bench_search_start_ns,550458
quail_acq,cell_area_um2,761681
quail_acq,core_area_um2,7.81649e+06
quail_acq,die_area_um2,7.93765e+06
quail_acq,excepted_endpoints,2678
quail_acq,exceptions,10
quail_acq,hold_slack_ns,0.083902
quail_acq,max_delays_ns,72.2189
quail_acq,period_ns,12.2189
quail_acq,power_mw,173.828
quail_acq,setup_slack_ns,0.679653
quail_acq,synth_cells,36064
quail_acq,timed_endpoints,78508
quail_acq,wire_length_um,2.88502e+06
