name,figure,value
lodm_slice,bench_cycles,33830
lodm_slice,bench_measure_from_ns,27583
lodm_slice,bench_measure_to_ns,29605
lodm_slice,bench_out_gbps,446.3
lodm_slice,cell_area_um2,1754.11
lodm_slice,core_area_um2,2772.21
lodm_slice,die_area_um2,3015.87
lodm_slice,excepted_endpoints,1504
lodm_slice,exceptions,14
lodm_slice,hold_slack_ns,0.009089
lodm_slice,max_delays_ns,0.8889
lodm_slice,period_ns,0.8889
lodm_slice,power_mw,2.12419
lodm_slice,setup_slack_ns,0.113364
lodm_slice,synth_cells,6627
lodm_slice,timed_endpoints,14390
lodm_slice,wire_length_um,53780.3
