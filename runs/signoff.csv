name,figure,value
nadir_emt,bench_insert_cycles,44
nadir_emt,bench_lookups_lost,0
nadir_emt,bench_steady_end_ns,45847.1
nadir_emt,bench_steady_start_ns,26550.1
nadir_emt,cell_area_um2,4413.18
nadir_emt,core_area_um2,30737
nadir_emt,die_area_um2,31503.1
nadir_emt,excepted_endpoints,244
nadir_emt,exceptions,13
nadir_emt,hold_slack_ns,0.00954
nadir_emt,max_delays_ns,1.111
nadir_emt,period_ns,1.111
nadir_emt,power_mw,37.1298
nadir_emt,setup_slack_ns,0.031926
nadir_emt,synth_cells,25813
nadir_emt,timed_endpoints,27927
nadir_emt,wire_length_um,370171
nadir_emt_1ghz,bench_insert_cycles,46
nadir_emt_1ghz,bench_lookups_lost,0
nadir_emt_1ghz,bench_steady_end_ns,41827.5
nadir_emt_1ghz,bench_steady_start_ns,23746.5
nadir_emt_1ghz,cell_area_um2,4492.42
nadir_emt_1ghz,core_area_um2,30737
nadir_emt_1ghz,die_area_um2,31503.1
nadir_emt_1ghz,excepted_endpoints,244
nadir_emt_1ghz,exceptions,13
nadir_emt_1ghz,hold_slack_ns,0.007243
nadir_emt_1ghz,max_delays_ns,1
nadir_emt_1ghz,period_ns,1
nadir_emt_1ghz,power_mw,40.9976
nadir_emt_1ghz,setup_slack_ns,0.017127
nadir_emt_1ghz,synth_cells,26033
nadir_emt_1ghz,timed_endpoints,27927
nadir_emt_1ghz,wire_length_um,361013
nadir_emt_eco1,bench_insert_cycles,44
nadir_emt_eco1,bench_lookups_lost,0
nadir_emt_eco1,bench_steady_end_ns,45847.1
nadir_emt_eco1,bench_steady_start_ns,26550.1
nadir_emt_eco1,cell_area_um2,4413.53
nadir_emt_eco1,core_area_um2,30737
nadir_emt_eco1,die_area_um2,31503.1
nadir_emt_eco1,excepted_endpoints,244
nadir_emt_eco1,exceptions,13
nadir_emt_eco1,hold_slack_ns,0.009536
nadir_emt_eco1,max_delays_ns,1.111
nadir_emt_eco1,period_ns,1.111
nadir_emt_eco1,power_mw,37.1397
nadir_emt_eco1,setup_slack_ns,0.031925
nadir_emt_eco1,synth_cells,26033
nadir_emt_eco1,timed_endpoints,27927
nadir_emt_eco1,wire_length_um,370143
nadir_emt_eco2,bench_insert_cycles,46
nadir_emt_eco2,bench_lookups_lost,0
nadir_emt_eco2,bench_steady_end_ns,41827.5
nadir_emt_eco2,bench_steady_start_ns,23746.5
nadir_emt_eco2,cell_area_um2,4492.42
nadir_emt_eco2,core_area_um2,30737
nadir_emt_eco2,die_area_um2,31503.1
nadir_emt_eco2,excepted_endpoints,244
nadir_emt_eco2,exceptions,13
nadir_emt_eco2,hold_slack_ns,0.007251
nadir_emt_eco2,max_delays_ns,1
nadir_emt_eco2,period_ns,1
nadir_emt_eco2,power_mw,41.0153
nadir_emt_eco2,setup_slack_ns,0.015912
nadir_emt_eco2,synth_cells,25903
nadir_emt_eco2,timed_endpoints,27927
nadir_emt_eco2,wire_length_um,361774
nadir_emt_eco2_900,bench_insert_cycles,44
nadir_emt_eco2_900,bench_lookups_lost,0
nadir_emt_eco2_900,bench_steady_end_ns,45847.1
nadir_emt_eco2_900,bench_steady_start_ns,26550.1
nadir_emt_eco2_900,cell_area_um2,4492.42
nadir_emt_eco2_900,core_area_um2,30737
nadir_emt_eco2_900,die_area_um2,31503.1
nadir_emt_eco2_900,excepted_endpoints,244
nadir_emt_eco2_900,exceptions,13
nadir_emt_eco2_900,hold_slack_ns,0.007251
nadir_emt_eco2_900,max_delays_ns,1.111
nadir_emt_eco2_900,period_ns,1.111
nadir_emt_eco2_900,power_mw,37.0379
nadir_emt_eco2_900,setup_slack_ns,0.126912
nadir_emt_eco2_900,synth_cells,25903
nadir_emt_eco2_900,timed_endpoints,27927
nadir_emt_eco2_900,wire_length_um,361774
nadir_emt_eco3,bench_insert_cycles,46
nadir_emt_eco3,bench_lookups_lost,0
nadir_emt_eco3,bench_steady_end_ns,41827.5
nadir_emt_eco3,bench_steady_start_ns,23746.5
nadir_emt_eco3,cell_area_um2,4847.63
nadir_emt_eco3,core_area_um2,30737
nadir_emt_eco3,die_area_um2,31503.1
nadir_emt_eco3,excepted_endpoints,244
nadir_emt_eco3,exceptions,13
nadir_emt_eco3,hold_slack_ns,0.004373
nadir_emt_eco3,max_delays_ns,1
nadir_emt_eco3,period_ns,1
nadir_emt_eco3,power_mw,29.4902
nadir_emt_eco3,setup_slack_ns,0.015622
nadir_emt_eco3,synth_cells,27426
nadir_emt_eco3,timed_endpoints,28000
nadir_emt_eco3,wire_length_um,396784
nadir_emt_eco3_900,bench_insert_cycles,44
nadir_emt_eco3_900,bench_lookups_lost,0
nadir_emt_eco3_900,bench_steady_end_ns,45847.1
nadir_emt_eco3_900,bench_steady_start_ns,26550.1
nadir_emt_eco3_900,cell_area_um2,4847.63
nadir_emt_eco3_900,core_area_um2,30737
nadir_emt_eco3_900,die_area_um2,31503.1
nadir_emt_eco3_900,excepted_endpoints,244
nadir_emt_eco3_900,exceptions,13
nadir_emt_eco3_900,hold_slack_ns,0.004373
nadir_emt_eco3_900,max_delays_ns,1.111
nadir_emt_eco3_900,period_ns,1.111
nadir_emt_eco3_900,power_mw,26.6129
nadir_emt_eco3_900,setup_slack_ns,0.126622
nadir_emt_eco3_900,synth_cells,27426
nadir_emt_eco3_900,timed_endpoints,28000
nadir_emt_eco3_900,wire_length_um,396784
nadir_emt_r2,bench_insert_cycles,46
nadir_emt_r2,bench_lookups_lost,0
nadir_emt_r2,bench_steady_end_ns,41827.5
nadir_emt_r2,bench_steady_start_ns,23746.5
nadir_emt_r2,cell_area_um2,4847.63
nadir_emt_r2,core_area_um2,30737
nadir_emt_r2,die_area_um2,31503.1
nadir_emt_r2,excepted_endpoints,244
nadir_emt_r2,exceptions,13
nadir_emt_r2,hold_slack_ns,0.004373
nadir_emt_r2,max_delays_ns,1
nadir_emt_r2,period_ns,1
nadir_emt_r2,power_mw,29.4902
nadir_emt_r2,setup_slack_ns,0.015624
nadir_emt_r2,synth_cells,27709
nadir_emt_r2,timed_endpoints,28000
nadir_emt_r2,wire_length_um,396770
nadir_emt_r2_900,bench_insert_cycles,44
nadir_emt_r2_900,bench_lookups_lost,0
nadir_emt_r2_900,bench_steady_end_ns,45847.1
nadir_emt_r2_900,bench_steady_start_ns,26550.1
nadir_emt_r2_900,cell_area_um2,4847.63
nadir_emt_r2_900,core_area_um2,30737
nadir_emt_r2_900,die_area_um2,31503.1
nadir_emt_r2_900,excepted_endpoints,244
nadir_emt_r2_900,exceptions,13
nadir_emt_r2_900,hold_slack_ns,0.004373
nadir_emt_r2_900,max_delays_ns,1.111
nadir_emt_r2_900,period_ns,1.111
nadir_emt_r2_900,power_mw,26.6129
nadir_emt_r2_900,setup_slack_ns,0.126624
nadir_emt_r2_900,synth_cells,27709
nadir_emt_r2_900,timed_endpoints,28000
nadir_emt_r2_900,wire_length_um,396770
