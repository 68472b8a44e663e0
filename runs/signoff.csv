name,figure,value
inquiline_aq,bench_decision_cycles,570
inquiline_aq,bench_frame_cycles,16384
inquiline_aq,cell_area_um2,8156.12
inquiline_aq,core_area_um2,21359.3
inquiline_aq,die_area_um2,22677.8
inquiline_aq,excepted_endpoints,12648
inquiline_aq,exceptions,16
inquiline_aq,hold_slack_ns,0.002256
inquiline_aq,max_delays_ns,7.88889
inquiline_aq,period_ns,0.88889
inquiline_aq,power_mw,43.7469
inquiline_aq,setup_slack_ns,0.035706
inquiline_aq,synth_cells,48869
inquiline_aq,timed_endpoints,37454
inquiline_aq,wire_length_um,322752
