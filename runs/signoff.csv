name,figure,value
sawfish_tr,bench_symbols_per_cycle,2
sawfish_tr,cell_area_um2,6947.94
sawfish_tr,core_area_um2,18812.9
sawfish_tr,die_area_um2,20016.6
sawfish_tr,excepted_endpoints,1036
sawfish_tr,exceptions,16
sawfish_tr,hold_slack_ns,0.010742
sawfish_tr,max_delays_ns,12.806
sawfish_tr,period_ns,0.889
sawfish_tr,power_mw,49.1618
sawfish_tr,setup_slack_ns,0.02522
sawfish_tr,synth_cells,39829
sawfish_tr,timed_endpoints,29211
sawfish_tr,wire_length_um,336318
sawfish_tr_1200,bench_symbols_per_cycle,2
sawfish_tr_1200,cell_area_um2,6983.13
sawfish_tr_1200,core_area_um2,18812.9
sawfish_tr_1200,die_area_um2,20016.6
sawfish_tr_1200,excepted_endpoints,1038
sawfish_tr_1200,exceptions,16
sawfish_tr_1200,hold_slack_ns,0.013931
sawfish_tr_1200,max_delays_ns,12.708
sawfish_tr_1200,period_ns,0.833
sawfish_tr_1200,power_mw,52.3787
sawfish_tr_1200,setup_slack_ns,0.022986
sawfish_tr_1200,synth_cells,40584
sawfish_tr_1200,timed_endpoints,29227
sawfish_tr_1200,wire_length_um,327546
sawfish_tr_1200_compact,bench_symbols_per_cycle,2
sawfish_tr_1200_compact,cell_area_um2,7039.62
sawfish_tr_1200_compact,core_area_um2,15425.6
sawfish_tr_1200_compact,die_area_um2,16517.4
sawfish_tr_1200_compact,excepted_endpoints,1042
sawfish_tr_1200_compact,exceptions,16
sawfish_tr_1200_compact,hold_slack_ns,0.01319
sawfish_tr_1200_compact,max_delays_ns,12.708
sawfish_tr_1200_compact,period_ns,0.833
sawfish_tr_1200_compact,power_mw,52.6053
sawfish_tr_1200_compact,setup_slack_ns,0.013448
sawfish_tr_1200_compact,synth_cells,40389
sawfish_tr_1200_compact,timed_endpoints,29543
sawfish_tr_1200_compact,wire_length_um,309856
sawfish_tr_1200_gated,bench_symbols_per_cycle,2
sawfish_tr_1200_gated,cell_area_um2,7012.89
sawfish_tr_1200_gated,core_area_um2,15425.6
sawfish_tr_1200_gated,die_area_um2,16517.4
sawfish_tr_1200_gated,excepted_endpoints,1042
sawfish_tr_1200_gated,exceptions,16
sawfish_tr_1200_gated,hold_slack_ns,0.011031
sawfish_tr_1200_gated,max_delays_ns,12.708
sawfish_tr_1200_gated,period_ns,0.833
sawfish_tr_1200_gated,power_mw,39.7584
sawfish_tr_1200_gated,setup_slack_ns,0.01755
sawfish_tr_1200_gated,synth_cells,39809
sawfish_tr_1200_gated,timed_endpoints,29711
sawfish_tr_1200_gated,wire_length_um,306246
sawfish_tr_1200_insert_eco,bench_symbols_per_cycle,2
sawfish_tr_1200_insert_eco,cell_area_um2,7111.76
sawfish_tr_1200_insert_eco,core_area_um2,18812.9
sawfish_tr_1200_insert_eco,die_area_um2,20016.6
sawfish_tr_1200_insert_eco,excepted_endpoints,1042
sawfish_tr_1200_insert_eco,exceptions,16
sawfish_tr_1200_insert_eco,hold_slack_ns,0.011089
sawfish_tr_1200_insert_eco,max_delays_ns,12.708
sawfish_tr_1200_insert_eco,period_ns,0.833
sawfish_tr_1200_insert_eco,power_mw,52.6435
sawfish_tr_1200_insert_eco,setup_slack_ns,0.022029
sawfish_tr_1200_insert_eco,synth_cells,40389
sawfish_tr_1200_insert_eco,timed_endpoints,29489
sawfish_tr_1200_insert_eco,wire_length_um,331140
sawfish_tr_1200_spare,bench_symbols_per_cycle,2
sawfish_tr_1200_spare,cell_area_um2,7111.76
sawfish_tr_1200_spare,core_area_um2,18812.9
sawfish_tr_1200_spare,die_area_um2,20016.6
sawfish_tr_1200_spare,excepted_endpoints,1038
sawfish_tr_1200_spare,exceptions,16
sawfish_tr_1200_spare,hold_slack_ns,0.011081
sawfish_tr_1200_spare,max_delays_ns,12.708
sawfish_tr_1200_spare,period_ns,0.833
sawfish_tr_1200_spare,power_mw,52.6429
sawfish_tr_1200_spare,setup_slack_ns,0.022029
sawfish_tr_1200_spare,synth_cells,46122
sawfish_tr_1200_spare,timed_endpoints,29485
sawfish_tr_1200_spare,wire_length_um,330696
sawfish_tr_1200_two_clock,bench_symbols_per_cycle,2
sawfish_tr_1200_two_clock,cell_area_um2,7165.52
sawfish_tr_1200_two_clock,core_area_um2,15425.6
sawfish_tr_1200_two_clock,die_area_um2,16517.4
sawfish_tr_1200_two_clock,excepted_endpoints,1024
sawfish_tr_1200_two_clock,exceptions,16
sawfish_tr_1200_two_clock,hold_slack_ns,0.011709
sawfish_tr_1200_two_clock,max_delays_ns,12.708
sawfish_tr_1200_two_clock,period_ns,0.833
sawfish_tr_1200_two_clock,power_mw,39.2359
sawfish_tr_1200_two_clock,setup_slack_ns,0.017998
sawfish_tr_1200_two_clock,synth_cells,40593
sawfish_tr_1200_two_clock,timed_endpoints,29731
sawfish_tr_1200_two_clock,wire_length_um,323092
sawfish_tr_1333,bench_symbols_per_cycle,2
sawfish_tr_1333,cell_area_um2,7106.41
sawfish_tr_1333,core_area_um2,15425.6
sawfish_tr_1333,die_area_um2,16517.4
sawfish_tr_1333,excepted_endpoints,1170
sawfish_tr_1333,exceptions,16
sawfish_tr_1333,hold_slack_ns,0.010294
sawfish_tr_1333,max_delays_ns,12.563
sawfish_tr_1333,period_ns,0.75
sawfish_tr_1333,power_mw,42.0004
sawfish_tr_1333,setup_slack_ns,0.011625
sawfish_tr_1333,synth_cells,40255
sawfish_tr_1333,timed_endpoints,29199
sawfish_tr_1333,wire_length_um,314875
sawfish_tr_capture_eco,bench_symbols_per_cycle,2
sawfish_tr_capture_eco,cell_area_um2,6987.87
sawfish_tr_capture_eco,core_area_um2,18812.9
sawfish_tr_capture_eco,die_area_um2,20016.6
sawfish_tr_capture_eco,excepted_endpoints,1038
sawfish_tr_capture_eco,exceptions,16
sawfish_tr_capture_eco,hold_slack_ns,0.011008
sawfish_tr_capture_eco,max_delays_ns,12.806
sawfish_tr_capture_eco,period_ns,0.889
sawfish_tr_capture_eco,power_mw,49.1736
sawfish_tr_capture_eco,setup_slack_ns,0.020745
sawfish_tr_capture_eco,synth_cells,40205
sawfish_tr_capture_eco,timed_endpoints,29227
sawfish_tr_capture_eco,wire_length_um,350451
