name,figure,value
ssv_head,bench_alarm_latency_cycles,8
ssv_head,bench_span_rate,0.4793
ssv_head,cell_area_um2,971290
ssv_head,core_area_um2,2.179e+06
ssv_head,die_area_um2,2.24355e+06
ssv_head,excepted_endpoints,0
ssv_head,exceptions,7
ssv_head,hold_slack_ns,0.074695
ssv_head,period_ns,8.51
ssv_head,power_mw,46.5274
ssv_head,setup_slack_ns,0.346955
ssv_head,synth_cells,32080
ssv_head,timed_endpoints,89271
ssv_head,wire_length_um,3.07379e+06
ssv_top,bench_alarm_latency_cycles,8
ssv_top,bench_span_rate,0.4793
ssv_top,cell_area_um2,421465
ssv_top,core_area_um2,1.08913e+07
ssv_top,die_area_um2,1.20818e+07
ssv_top,excepted_endpoints,2149
ssv_top,exceptions,24
ssv_top,hold_slack_ns,0.094964
ssv_top,max_delays_ns,8.51
ssv_top,period_ns,8.51
ssv_top,power_mw,218.085
ssv_top,setup_slack_ns,0.28698
ssv_top,synth_cells,13395
ssv_top,timed_endpoints,33647
ssv_top,wire_length_um,2.77081e+06
