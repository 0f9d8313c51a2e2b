name,figure,value
pdp_slice,bench_parse_latency_cycles,9
pdp_slice,cell_area_um2,11669.4
pdp_slice,core_area_um2,20133
pdp_slice,die_area_um2,20788
pdp_slice,excepted_endpoints,0
pdp_slice,exceptions,2
pdp_slice,hold_slack_ns,0.005008
pdp_slice,period_ns,1
pdp_slice,power_mw,100.799
pdp_slice,setup_slack_ns,0.006192
pdp_slice,synth_cells,61378
pdp_slice,timed_endpoints,65368
pdp_slice,wire_length_um,610864
pdp_top,bench_line_rate_pct,100
pdp_top,bench_max_lane_wait_cycles,2
pdp_top,bench_offered_gbps,400.09
pdp_top,bench_traffic_end_ns,3829.5
pdp_top,bench_traffic_start_ns,1230.5
pdp_top,cell_area_um2,3917.75
pdp_top,core_area_um2,255768
pdp_top,die_area_um2,258341
pdp_top,excepted_endpoints,276
pdp_top,exceptions,10
pdp_top,hold_slack_ns,-0.042332
pdp_top,max_delays_ns,11
pdp_top,period_ns,1
pdp_top,power_mw,824.151
pdp_top,setup_slack_ns,-0.380802
pdp_top,synth_cells,23084
pdp_top,timed_endpoints,35672
pdp_top,wire_length_um,1.93241e+06
