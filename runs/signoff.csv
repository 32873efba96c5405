name,figure,value
lodm_slice,bench_cycles,33830
lodm_slice,bench_measure_from_ns,27564
lodm_slice,bench_measure_to_ns,29605
lodm_slice,bench_out_gbps,446.1
lodm_slice,cell_area_um2,1698
lodm_slice,core_area_um2,2687.33
lodm_slice,die_area_um2,2926.21
lodm_slice,excepted_endpoints,1692
lodm_slice,exceptions,14
lodm_slice,hold_slack_ns,0.007288
lodm_slice,max_delays_ns,0.8889
lodm_slice,period_ns,0.8889
lodm_slice,power_mw,2.1774
lodm_slice,setup_slack_ns,0.114987
lodm_slice,synth_cells,6817
lodm_slice,timed_endpoints,13522
lodm_slice,wire_length_um,47757.3
lodm_slice_compact,bench_cycles,33830
lodm_slice_compact,bench_measure_from_ns,27564
lodm_slice_compact,bench_measure_to_ns,29605
lodm_slice_compact,bench_out_gbps,446.1
lodm_slice_compact,cell_area_um2,1705.67
lodm_slice_compact,core_area_um2,2291.89
lodm_slice_compact,die_area_um2,2508.49
lodm_slice_compact,excepted_endpoints,1692
lodm_slice_compact,exceptions,14
lodm_slice_compact,hold_slack_ns,0.008616
lodm_slice_compact,max_delays_ns,0.8889
lodm_slice_compact,period_ns,0.8889
lodm_slice_compact,power_mw,2.16043
lodm_slice_compact,setup_slack_ns,0.122235
lodm_slice_compact,synth_cells,6817
lodm_slice_compact,timed_endpoints,13522
lodm_slice_compact,wire_length_um,45874.6
lodm_slice_g1200,bench_cycles,36091
lodm_slice_g1200,bench_measure_from_ns,27558
lodm_slice_g1200,bench_measure_to_ns,29605
lodm_slice_g1200,bench_out_gbps,446.4
lodm_slice_g1200,cell_area_um2,1707.74
lodm_slice_g1200,core_area_um2,2687.33
lodm_slice_g1200,die_area_um2,2926.21
lodm_slice_g1200,excepted_endpoints,1692
lodm_slice_g1200,exceptions,14
lodm_slice_g1200,hold_slack_ns,0.006501
lodm_slice_g1200,max_delays_ns,0.8333
lodm_slice_g1200,period_ns,0.8333
lodm_slice_g1200,power_mw,2.31721
lodm_slice_g1200,setup_slack_ns,0.080745
lodm_slice_g1200,synth_cells,6792
lodm_slice_g1200,timed_endpoints,13522
lodm_slice_g1200,wire_length_um,47740.6
lodm_slice_lp,bench_cycles,33830
lodm_slice_lp,bench_measure_from_ns,27564
lodm_slice_lp,bench_measure_to_ns,29605
lodm_slice_lp,bench_out_gbps,446.1
lodm_slice_lp,cell_area_um2,1707.55
lodm_slice_lp,core_area_um2,2291.89
lodm_slice_lp,die_area_um2,2508.49
lodm_slice_lp,excepted_endpoints,1692
lodm_slice_lp,exceptions,14
lodm_slice_lp,hold_slack_ns,0.00982
lodm_slice_lp,max_delays_ns,0.8889
lodm_slice_lp,period_ns,0.8889
lodm_slice_lp,power_mw,1.93067
lodm_slice_lp,setup_slack_ns,0.11492
lodm_slice_lp,synth_cells,6822
lodm_slice_lp,timed_endpoints,13538
lodm_slice_lp,wire_length_um,44121.5
lodm_top,bench_cycles,33830
lodm_top,bench_measure_from_ns,27543
lodm_top,bench_measure_to_ns,29605
lodm_top,bench_out_gbps,446.2
lodm_top,cell_area_um2,12223
lodm_top,core_area_um2,42106.5
lodm_top,die_area_um2,42998.7
lodm_top,excepted_endpoints,372
lodm_top,exceptions,16
lodm_top,hold_slack_ns,0.005328
lodm_top,max_delays_ns,0.8889
lodm_top,period_ns,0.8889
lodm_top,power_mw,182.079
lodm_top,setup_slack_ns,0.030737
lodm_top,synth_cells,54754
lodm_top,timed_endpoints,73976
lodm_top,wire_length_um,789349
lodm_top_compact,bench_cycles,33830
lodm_top_compact,bench_measure_from_ns,27564
lodm_top_compact,bench_measure_to_ns,29605
lodm_top_compact,bench_out_gbps,446.1
lodm_top_compact,cell_area_um2,11458.6
lodm_top_compact,core_area_um2,36263.1
lodm_top_compact,die_area_um2,37091.5
lodm_top_compact,excepted_endpoints,372
lodm_top_compact,exceptions,16
lodm_top_compact,hold_slack_ns,0.006824
lodm_top_compact,max_delays_ns,0.8889
lodm_top_compact,period_ns,0.8889
lodm_top_compact,power_mw,180.939
lodm_top_compact,setup_slack_ns,0.036717
lodm_top_compact,synth_cells,50294
lodm_top_compact,timed_endpoints,71520
lodm_top_compact,wire_length_um,705666
lodm_top_eco1,bench_cycles,33830
lodm_top_eco1,bench_measure_from_ns,27564
lodm_top_eco1,bench_measure_to_ns,29605
lodm_top_eco1,bench_out_gbps,446.1
lodm_top_eco1,cell_area_um2,11537
lodm_top_eco1,core_area_um2,42106.5
lodm_top_eco1,die_area_um2,42998.7
lodm_top_eco1,excepted_endpoints,372
lodm_top_eco1,exceptions,16
lodm_top_eco1,hold_slack_ns,0.009443
lodm_top_eco1,max_delays_ns,0.8889
lodm_top_eco1,period_ns,0.8889
lodm_top_eco1,power_mw,180.734
lodm_top_eco1,setup_slack_ns,0.030259
lodm_top_eco1,synth_cells,50321
lodm_top_eco1,timed_endpoints,71520
lodm_top_eco1,wire_length_um,741103
lodm_top_g1200,bench_cycles,36091
lodm_top_g1200,bench_measure_from_ns,27538
lodm_top_g1200,bench_measure_to_ns,29605
lodm_top_g1200,bench_out_gbps,446.4
lodm_top_g1200,cell_area_um2,12281.1
lodm_top_g1200,core_area_um2,42106.5
lodm_top_g1200,die_area_um2,42998.7
lodm_top_g1200,excepted_endpoints,372
lodm_top_g1200,exceptions,16
lodm_top_g1200,hold_slack_ns,0.005852
lodm_top_g1200,max_delays_ns,0.8333
lodm_top_g1200,period_ns,0.8333
lodm_top_g1200,power_mw,195.412
lodm_top_g1200,setup_slack_ns,0.029561
lodm_top_g1200,synth_cells,55206
lodm_top_g1200,timed_endpoints,73976
lodm_top_g1200,wire_length_um,791483
lodm_top_g1200_eco1,bench_cycles,36091
lodm_top_g1200_eco1,bench_measure_from_ns,27558
lodm_top_g1200_eco1,bench_measure_to_ns,29605
lodm_top_g1200_eco1,bench_out_gbps,446.4
lodm_top_g1200_eco1,cell_area_um2,11490.9
lodm_top_g1200_eco1,core_area_um2,42106.5
lodm_top_g1200_eco1,die_area_um2,42998.7
lodm_top_g1200_eco1,excepted_endpoints,372
lodm_top_g1200_eco1,exceptions,16
lodm_top_g1200_eco1,hold_slack_ns,0.00189
lodm_top_g1200_eco1,max_delays_ns,0.8333
lodm_top_g1200_eco1,period_ns,0.8333
lodm_top_g1200_eco1,power_mw,192.9
lodm_top_g1200_eco1,setup_slack_ns,0.035369
lodm_top_g1200_eco1,synth_cells,50508
lodm_top_g1200_eco1,timed_endpoints,71520
lodm_top_g1200_eco1,wire_length_um,762373
lodm_top_lp,bench_cycles,33830
lodm_top_lp,bench_measure_from_ns,27564
lodm_top_lp,bench_measure_to_ns,29605
lodm_top_lp,bench_out_gbps,446.1
lodm_top_lp,cell_area_um2,11586.3
lodm_top_lp,cell_power_mw,6.02765
lodm_top_lp,core_area_um2,36263.1
lodm_top_lp,die_area_um2,37091.5
lodm_top_lp,excepted_endpoints,372
lodm_top_lp,exceptions,16
lodm_top_lp,hold_slack_ns,0.004432
lodm_top_lp,max_delays_ns,0.8889
lodm_top_lp,period_ns,0.8889
lodm_top_lp,power_mw,68.607
lodm_top_lp,setup_slack_ns,0.02984
lodm_top_lp,synth_cells,51262
lodm_top_lp,timed_endpoints,71752
lodm_top_lp,wire_length_um,711568
