name,figure,value
pdp_slice,bench_parse_latency_cycles,8
pdp_slice,cell_area_um2,11623.3
pdp_slice,core_area_um2,19744.8
pdp_slice,die_area_um2,20393.3
pdp_slice,excepted_endpoints,0
pdp_slice,exceptions,2
pdp_slice,hold_slack_ns,-0.001543
pdp_slice,period_ns,1
pdp_slice,power_mw,101.466
pdp_slice,setup_slack_ns,-0.01788
pdp_slice,synth_cells,61317
pdp_slice,timed_endpoints,65392
pdp_slice,wire_length_um,612065
