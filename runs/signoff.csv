name,figure,value
pdp_slice,bench_parse_latency_cycles,9
pdp_slice,cell_area_um2,12187.7
pdp_slice,core_area_um2,20133
pdp_slice,die_area_um2,20788
pdp_slice,excepted_endpoints,0
pdp_slice,exceptions,2
pdp_slice,hold_slack_ns,0.004826
pdp_slice,period_ns,1
pdp_slice,power_mw,102.348
pdp_slice,setup_slack_ns,0.014854
pdp_slice,synth_cells,63599
pdp_slice,timed_endpoints,67906
pdp_slice,wire_length_um,610811
pdp_slice_eco,bench_parse_latency_cycles,9
pdp_slice_eco,cell_area_um2,12449.8
pdp_slice_eco,core_area_um2,20133
pdp_slice_eco,die_area_um2,20788
pdp_slice_eco,excepted_endpoints,0
pdp_slice_eco,exceptions,2
pdp_slice_eco,hold_slack_ns,0.00013
pdp_slice_eco,period_ns,1
pdp_slice_eco,power_mw,103.349
pdp_slice_eco,setup_slack_ns,-0.000417
pdp_slice_eco,synth_cells,63651
pdp_slice_eco,timed_endpoints,67906
pdp_slice_eco,wire_length_um,613925
pdp_top,bench_line_rate_pct,100
pdp_top,bench_line_rate_pct_1518,99.94
pdp_top,bench_line_rate_pct_192,99.94
pdp_top,bench_line_rate_pct_193,99.94
pdp_top,bench_line_rate_pct_225,100
pdp_top,bench_line_rate_pct_229,99.93
pdp_top,bench_line_rate_pct_256,99.94
pdp_top,bench_line_rate_pct_257,99.94
pdp_top,bench_line_rate_pct_512,100
pdp_top,bench_line_rate_pct_9216,99.96
pdp_top,bench_line_rate_pct_mix,99.98
pdp_top,bench_max_lane_wait_cycles,2
pdp_top,bench_offered_gbps,400.09
pdp_top,bench_traffic_end_ns,3829.5
pdp_top,bench_traffic_start_ns,1230.5
pdp_top,cell_area_um2,9024.61
pdp_top,core_area_um2,255768
pdp_top,die_area_um2,258341
pdp_top,excepted_endpoints,276
pdp_top,exceptions,10
pdp_top,hold_slack_ns,-0.002724
pdp_top,max_delays_ns,11
pdp_top,period_ns,1
pdp_top,power_mw,829.511
pdp_top,setup_slack_ns,0.01434
pdp_top,synth_cells,31604
pdp_top,timed_endpoints,53672
pdp_top,wire_length_um,1.81883e+06
pdp_top_eco,bench_line_rate_pct,100
pdp_top_eco,bench_line_rate_pct_1518,99.94
pdp_top_eco,bench_line_rate_pct_192,99.94
pdp_top_eco,bench_line_rate_pct_193,100
pdp_top_eco,bench_line_rate_pct_225,100
pdp_top_eco,bench_line_rate_pct_229,99.93
pdp_top_eco,bench_line_rate_pct_256,99.94
pdp_top_eco,bench_line_rate_pct_257,99.94
pdp_top_eco,bench_line_rate_pct_512,100
pdp_top_eco,bench_line_rate_pct_9216,99.96
pdp_top_eco,bench_line_rate_pct_mix,99.98
pdp_top_eco,bench_max_lane_wait_cycles,2
pdp_top_eco,bench_offered_gbps,400.09
pdp_top_eco,bench_region1_frames_lost,0
pdp_top_eco,bench_traffic_end_ns,3829.5
pdp_top_eco,bench_traffic_start_ns,1230.5
pdp_top_eco,cell_area_um2,9721.01
pdp_top_eco,core_area_um2,255768
pdp_top_eco,die_area_um2,258341
pdp_top_eco,excepted_endpoints,276
pdp_top_eco,exceptions,10
pdp_top_eco,hold_slack_ns,0.012002
pdp_top_eco,max_delays_ns,11
pdp_top_eco,period_ns,1
pdp_top_eco,power_mw,852.679
pdp_top_eco,setup_slack_ns,-0.021987
pdp_top_eco,synth_cells,31604
pdp_top_eco,timed_endpoints,53672
pdp_top_eco,wire_length_um,1.87165e+06
