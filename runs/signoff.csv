name,figure,value
edu_quad,bench_cycles,28722
edu_quad,bench_events_per_kcycle,1000
edu_quad,bench_max_event_lag,0
edu_quad,bench_random_events_per_kcycle,999.5
edu_quad,bench_steady_end_ns,209313
edu_quad,bench_steady_start_ns,47166
edu_quad,cell_area_um2,359213
edu_quad,core_area_um2,1.06984e+06
edu_quad,die_area_um2,1.75374e+06
edu_quad,excepted_endpoints,0
edu_quad,exceptions,4
edu_quad,hold_slack_ns,0.07158
edu_quad,period_ns,8.333
edu_quad,power_mw,18.6485
edu_quad,setup_slack_ns,0.761984
edu_quad,synth_cells,15391
edu_quad,timed_endpoints,15012
edu_quad,wire_length_um,1.0984e+06
edu_quad_compact,bench_cycles,28722
edu_quad_compact,bench_events_per_kcycle,1000
edu_quad_compact,bench_max_event_lag,0
edu_quad_compact,bench_random_events_per_kcycle,999.5
edu_quad_compact,bench_steady_end_ns,209313
edu_quad_compact,bench_steady_start_ns,47166
edu_quad_compact,cell_area_um2,363032
edu_quad_compact,core_area_um2,1.41268e+06
edu_quad_compact,die_area_um2,1.4276e+06
edu_quad_compact,excepted_endpoints,0
edu_quad_compact,exceptions,4
edu_quad_compact,hold_slack_ns,0.094557
edu_quad_compact,period_ns,8.333
edu_quad_compact,power_mw,19.248
edu_quad_compact,setup_slack_ns,0.773619
edu_quad_compact,synth_cells,15391
edu_quad_compact,timed_endpoints,15088
edu_quad_compact,wire_length_um,1.17117e+06
edu_quad_dense,bench_cycles,28723
edu_quad_dense,bench_events_per_kcycle,1000
edu_quad_dense,bench_max_event_lag,0
edu_quad_dense,bench_random_events_per_kcycle,999.5
edu_quad_dense,bench_steady_end_ns,186063
edu_quad_dense,bench_steady_start_ns,41933
edu_quad_dense,cell_area_um2,363350
edu_quad_dense,core_area_um2,1.25288e+06
edu_quad_dense,die_area_um2,1.2669e+06
edu_quad_dense,excepted_endpoints,0
edu_quad_dense,exceptions,4
edu_quad_dense,hold_slack_ns,0.112434
edu_quad_dense,period_ns,7.407
edu_quad_dense,power_mw,19.5033
edu_quad_dense,setup_slack_ns,0.296048
edu_quad_dense,synth_cells,15630
edu_quad_dense,timed_endpoints,15256
edu_quad_dense,wire_length_um,1.18126e+06
edu_quad_hs,bench_cycles,28723
edu_quad_hs,bench_events_per_kcycle,1000
edu_quad_hs,bench_max_event_lag,0
edu_quad_hs,bench_random_events_per_kcycle,999.5
edu_quad_hs,bench_steady_end_ns,186063
edu_quad_hs,bench_steady_start_ns,41933
edu_quad_hs,cell_area_um2,362985
edu_quad_hs,core_area_um2,1.41268e+06
edu_quad_hs,die_area_um2,1.4276e+06
edu_quad_hs,excepted_endpoints,0
edu_quad_hs,exceptions,4
edu_quad_hs,hold_slack_ns,0.098645
edu_quad_hs,period_ns,7.407
edu_quad_hs,power_mw,19.6582
edu_quad_hs,setup_slack_ns,0.294446
edu_quad_hs,synth_cells,15630
edu_quad_hs,timed_endpoints,15256
edu_quad_hs,wire_length_um,1.19634e+06
edu_quad_lp,bench_cycles,28722
edu_quad_lp,bench_events_per_kcycle,1000
edu_quad_lp,bench_max_event_lag,0
edu_quad_lp,bench_random_events_per_kcycle,999.5
edu_quad_lp,bench_steady_end_ns,209313
edu_quad_lp,bench_steady_start_ns,47166
edu_quad_lp,cell_area_um2,361646
edu_quad_lp,core_area_um2,1.41268e+06
edu_quad_lp,die_area_um2,1.4276e+06
edu_quad_lp,excepted_endpoints,0
edu_quad_lp,exceptions,4
edu_quad_lp,hold_slack_ns,0.064942
edu_quad_lp,period_ns,8.333
edu_quad_lp,power_mw,16.9311
edu_quad_lp,setup_slack_ns,0.701598
edu_quad_lp,synth_cells,15481
edu_quad_lp,timed_endpoints,15256
edu_quad_lp,wire_length_um,1.18438e+06
edu_top,bench_cycles,28722
edu_top,bench_events_per_kcycle,1000
edu_top,bench_max_event_lag,0
edu_top,bench_random_events_per_kcycle,999.5
edu_top,bench_steady_end_ns,209313
edu_top,bench_steady_start_ns,47166
edu_top,cell_area_um2,567951
edu_top,core_area_um2,8.3515e+06
edu_top,die_area_um2,8.38862e+06
edu_top,excepted_endpoints,383
edu_top,exceptions,14
edu_top,hold_slack_ns,0.112504
edu_top,max_delays_ns,8.333
edu_top,period_ns,8.333
edu_top,power_mw,108.155
edu_top,setup_slack_ns,0.380571
edu_top,synth_cells,17801
edu_top,timed_endpoints,30789
edu_top,wire_length_um,2.26477e+06
edu_top_compact,bench_cycles,28722
edu_top_compact,bench_events_per_kcycle,1000
edu_top_compact,bench_max_event_lag,0
edu_top_compact,bench_random_events_per_kcycle,999.5
edu_top_compact,bench_steady_end_ns,209313
edu_top_compact,bench_steady_start_ns,47166
edu_top_compact,cell_area_um2,583134
edu_top_compact,core_area_um2,6.96895e+06
edu_top_compact,die_area_um2,7.00287e+06
edu_top_compact,excepted_endpoints,383
edu_top_compact,exceptions,14
edu_top_compact,hold_slack_ns,0.096981
edu_top_compact,max_delays_ns,8.333
edu_top_compact,period_ns,8.333
edu_top_compact,power_mw,111.414
edu_top_compact,setup_slack_ns,0.460331
edu_top_compact,synth_cells,17765
edu_top_compact,timed_endpoints,30963
edu_top_compact,wire_length_um,2.24682e+06
edu_top_compact_eco2,bench_cycles,28722
edu_top_compact_eco2,bench_events_per_kcycle,1000
edu_top_compact_eco2,bench_max_event_lag,0
edu_top_compact_eco2,bench_random_events_per_kcycle,999.5
edu_top_compact_eco2,bench_steady_end_ns,209313
edu_top_compact_eco2,bench_steady_start_ns,47166
edu_top_compact_eco2,cell_area_um2,583134
edu_top_compact_eco2,core_area_um2,6.96895e+06
edu_top_compact_eco2,die_area_um2,7.00287e+06
edu_top_compact_eco2,excepted_endpoints,383
edu_top_compact_eco2,exceptions,14
edu_top_compact_eco2,hold_slack_ns,0.096981
edu_top_compact_eco2,max_delays_ns,8.333
edu_top_compact_eco2,period_ns,8.333
edu_top_compact_eco2,power_mw,111.414
edu_top_compact_eco2,setup_slack_ns,0.460347
edu_top_compact_eco2,synth_cells,17742
edu_top_compact_eco2,timed_endpoints,30967
edu_top_compact_eco2,wire_length_um,2.24791e+06
edu_top_dense,bench_cycles,28723
edu_top_dense,bench_events_per_kcycle,1000
edu_top_dense,bench_max_event_lag,0
edu_top_dense,bench_random_events_per_kcycle,999.5
edu_top_dense,bench_steady_end_ns,186063
edu_top_dense,bench_steady_start_ns,41933
edu_top_dense,cell_area_um2,594321
edu_top_dense,core_area_um2,6.25939e+06
edu_top_dense,die_area_um2,6.29153e+06
edu_top_dense,excepted_endpoints,383
edu_top_dense,exceptions,14
edu_top_dense,hold_slack_ns,0.048006
edu_top_dense,max_delays_ns,7.407
edu_top_dense,period_ns,7.407
edu_top_dense,power_mw,101.234
edu_top_dense,setup_slack_ns,0.169075
edu_top_dense,synth_cells,15500
edu_top_dense,timed_endpoints,33189
edu_top_dense,wire_length_um,2.20993e+06
edu_top_eco1,bench_cycles,28722
edu_top_eco1,bench_events_per_kcycle,1000
edu_top_eco1,bench_max_event_lag,0
edu_top_eco1,bench_random_events_per_kcycle,999.5
edu_top_eco1,bench_steady_end_ns,209313
edu_top_eco1,bench_steady_start_ns,47166
edu_top_eco1,cell_area_um2,568199
edu_top_eco1,core_area_um2,8.3515e+06
edu_top_eco1,die_area_um2,8.38862e+06
edu_top_eco1,excepted_endpoints,383
edu_top_eco1,exceptions,14
edu_top_eco1,hold_slack_ns,0.112495
edu_top_eco1,max_delays_ns,8.333
edu_top_eco1,period_ns,8.333
edu_top_eco1,power_mw,108.167
edu_top_eco1,setup_slack_ns,0.380734
edu_top_eco1,synth_cells,17765
edu_top_eco1,timed_endpoints,30795
edu_top_eco1,wire_length_um,2.26592e+06
edu_top_hs,bench_cycles,28723
edu_top_hs,bench_events_per_kcycle,1000
edu_top_hs,bench_max_event_lag,0
edu_top_hs,bench_random_events_per_kcycle,999.5
edu_top_hs,bench_steady_end_ns,186063
edu_top_hs,bench_steady_start_ns,41933
edu_top_hs,cell_area_um2,577562
edu_top_hs,core_area_um2,6.96895e+06
edu_top_hs,die_area_um2,7.00287e+06
edu_top_hs,excepted_endpoints,383
edu_top_hs,exceptions,14
edu_top_hs,hold_slack_ns,0.041785
edu_top_hs,max_delays_ns,7.407
edu_top_hs,period_ns,7.407
edu_top_hs,power_mw,101.637
edu_top_hs,setup_slack_ns,0.112432
edu_top_hs,synth_cells,14865
edu_top_hs,timed_endpoints,32855
edu_top_hs,wire_length_um,2.24857e+06
edu_top_lp,bench_cycles,28722
edu_top_lp,bench_events_per_kcycle,1000
edu_top_lp,bench_max_event_lag,0
edu_top_lp,bench_random_events_per_kcycle,999.5
edu_top_lp,bench_steady_end_ns,209313
edu_top_lp,bench_steady_start_ns,47166
edu_top_lp,cell_area_um2,569070
edu_top_lp,core_area_um2,6.96895e+06
edu_top_lp,die_area_um2,7.00287e+06
edu_top_lp,excepted_endpoints,383
edu_top_lp,exceptions,14
edu_top_lp,hold_slack_ns,0.095917
edu_top_lp,max_delays_ns,8.333
edu_top_lp,period_ns,8.333
edu_top_lp,power_mw,87.9666
edu_top_lp,setup_slack_ns,0.48315
edu_top_lp,synth_cells,14818
edu_top_lp,timed_endpoints,32855
edu_top_lp,wire_length_um,2.22258e+06
