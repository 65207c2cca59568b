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
