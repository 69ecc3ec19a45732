name,figure,value
ssv_head,bench_alarm_latency_cycles,8
ssv_head,bench_span_rate,0.4793
ssv_head,cell_area_um2,979716
ssv_head,core_area_um2,2.179e+06
ssv_head,die_area_um2,2.24355e+06
ssv_head,excepted_endpoints,0
ssv_head,exceptions,7
ssv_head,hold_slack_ns,0.037238
ssv_head,period_ns,8.51
ssv_head,power_mw,48.9891
ssv_head,setup_slack_ns,0.156161
ssv_head,synth_cells,32311
ssv_head,timed_endpoints,89282
ssv_head,wire_length_um,3.27056e+06
ssv_top,bench_alarm_latency_cycles,8
ssv_top,bench_span_rate,0.4793
ssv_top,cell_area_um2,431062
ssv_top,core_area_um2,1.08913e+07
ssv_top,die_area_um2,1.20818e+07
ssv_top,excepted_endpoints,2187
ssv_top,exceptions,24
ssv_top,hold_slack_ns,0.098363
ssv_top,max_delays_ns,8.51
ssv_top,period_ns,8.51
ssv_top,power_mw,228.426
ssv_top,setup_slack_ns,0.763163
ssv_top,synth_cells,13397
ssv_top,timed_endpoints,33656
ssv_top,wire_length_um,2.78818e+06
