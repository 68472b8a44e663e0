name,figure,value
inquiline_aq,bench_decision_cycles,570
inquiline_aq,bench_frame_cycles,16384
inquiline_aq,cell_area_um2,8157.15
inquiline_aq,core_area_um2,21359.3
inquiline_aq,die_area_um2,22677.8
inquiline_aq,excepted_endpoints,12648
inquiline_aq,exceptions,16
inquiline_aq,hold_slack_ns,0.004866
inquiline_aq,max_delays_ns,7.88889
inquiline_aq,period_ns,0.88889
inquiline_aq,power_mw,43.7524
inquiline_aq,setup_slack_ns,0.036242
inquiline_aq,synth_cells,48869
inquiline_aq,timed_endpoints,37454
inquiline_aq,wire_length_um,322787
inquiline_aq_eco,bench_decision_cycles,570
inquiline_aq_eco,bench_frame_cycles,16384
inquiline_aq_eco,cell_area_um2,8157.15
inquiline_aq_eco,core_area_um2,21359.3
inquiline_aq_eco,die_area_um2,22677.8
inquiline_aq_eco,excepted_endpoints,12650
inquiline_aq_eco,exceptions,16
inquiline_aq_eco,hold_slack_ns,0.004871
inquiline_aq_eco,max_delays_ns,7.88889
inquiline_aq_eco,period_ns,0.88889
inquiline_aq_eco,power_mw,43.7529
inquiline_aq_eco,setup_slack_ns,0.036242
inquiline_aq_eco,synth_cells,49119
inquiline_aq_eco,timed_endpoints,37458
inquiline_aq_eco,wire_length_um,323060
